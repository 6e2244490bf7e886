#!/usr/bin/env python3
# Layer-by-layer XOR of two revisions' GDS
#
# Usage: xor_layers.py [--threads N] [--tile UM] [--report FILE] [--removed-layer L/D]
#                      REFERENCE.gds REVISION.gds
# The two files may also come from XOR_REFERENCE and XOR_REVISION. Any change
# on a layer under M1 fails the check, and so does any shape, changed or not,
# on a layer that the kit's layer map does not name. Changes from M1 up are
# listed with their area.

import argparse
import os
import re
import sys
import threading

import klayout.db as db

from kit_layer_map import CheckError, parse_layer, read_layer_map


# M1 and every metal and via above it belong to the routing stack. Everything
# else that the map names (wells, fins, gates, diffusion, local interconnect,
# V0, implants, Vt and boundary layers) must stay exactly as it is.
def is_routing(name):
    match = re.match(r"(M|V)(\d+)\b", name)
    return bool(match) and int(match.group(2)) >= 1


def read_gds(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"can't read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, not one")
    top = tops[0]
    if top.bbox().empty() or not any(not top.begin_shapes_rec(index).at_end() for index in layout.layer_indexes()):
        raise CheckError(f"top cell {top.name} of {path} is empty")
    return layout, top


def layer_indexes(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return found


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.box = db.Box()
        self.lock = threading.Lock()

    def put(self, ix, iy, tile, region, dbu, clip):
        with self.lock:
            self.area += region.area()
            self.box += region.bbox()


# Tiled XOR
# Each tile reads the flattened shapes of both top cells, so memory stays with
# the tile and not with the whole flat layout.
def xor_areas(reference, revision, layers, threads, tile_um):
    layout_a, top_a = reference
    layout_b, top_b = revision
    index_a = layer_indexes(layout_a)
    index_b = layer_indexes(layout_b)

    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.frame = (top_a.dbbox() + top_b.dbbox())

    empty = layout_a.layer()
    receivers = {}
    script = []
    for number, key in enumerate(layers):
        processor.input(f"a{number}", layout_a, top_a.cell_index(), index_a.get(key, empty))
        if key in index_b:
            processor.input(f"b{number}", layout_b, top_b.cell_index(), index_b[key])
        else:
            processor.input(f"b{number}", layout_a, top_a.cell_index(), empty)
        receivers[key] = AreaSum()
        processor.output(f"o{number}", receivers[key])
        script.append(f"_output(o{number}, (a{number} ^ b{number}) & _tile, false)")
    processor.queue("; ".join(script))
    processor.execute("XOR")

    return {key: (receiver.area * processor.dbu * processor.dbu, receiver.box) for key, receiver in receivers.items()}


def texts(layout, top, index):
    found = set()
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def count_shapes(layout, top, index):
    if index is None:
        return 0
    shapes = top.begin_shapes_rec(index)
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of two GDS files")
    parser.add_argument("reference", nargs="?", default=os.environ.get("XOR_REFERENCE", ""))
    parser.add_argument("revision", nargs="?", default=os.environ.get("XOR_REVISION", ""))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("XOR_THREADS", "2")))
    parser.add_argument("--tile", type=float, default=40.0, help="tile edge in um")
    parser.add_argument("--report", default=os.environ.get("XOR_REPORT", ""))
    parser.add_argument("--removed-layer", action="append", default=[], metavar="LAYER/DATATYPE",
                        help="a layer outside the kit's layer map that the reference may hold and the revision "
                             "must not, for a revision whose GDS no longer writes it")
    options = parser.parse_args()

    lines = []
    try:
        if not options.reference or not options.revision:
            raise CheckError("give the reference and the revision GDS, by argument or XOR_REFERENCE and XOR_REVISION")
        names = read_layer_map()
        removed = sorted({parse_layer(text) for text in options.removed_layer})
        for key in removed:
            if key in names:
                raise CheckError(f"--removed-layer {key[0]}/{key[1]} is the kit's {names[key]}; "
                                 "only a layer outside the layer map can be removed")
        reference = read_gds(options.reference)
        revision = read_gds(options.revision)
        if abs(reference[0].dbu - revision[0].dbu) > 1e-12:
            raise CheckError(f"database units differ: {reference[0].dbu} and {revision[0].dbu} um")
        if reference[1].name != revision[1].name:
            raise CheckError(f"top cells differ: {reference[1].name} and {revision[1].name}")

        index_a = layer_indexes(reference[0])
        index_b = layer_indexes(revision[0])
        layers = sorted(set(index_a) | set(index_b) | set(removed))
        areas = xor_areas(reference, revision, layers, options.threads, options.tile)

        # Table
        rows = []
        for key in layers:
            name = names.get(key, "")
            area, box = areas[key]
            labels = len(texts(*reference, index_a.get(key)) ^ texts(*revision, index_b.get(key)))
            if name:
                kind = "routing" if is_routing(name) else "front-end"
                shapes = None
            else:
                kind = "removed" if key in removed else "unnamed"
                shapes = (count_shapes(*reference, index_a.get(key)), count_shapes(*revision, index_b.get(key)))
            rows.append((kind != "routing", key, name, kind, area, labels, box, shapes))
        rows.sort(key=lambda row: row[:2])

        lines.append(f"XOR of {options.reference} (reference) and {options.revision}, top cell {reference[1].name}")
        if removed:
            lines.append(f"Mode --removed-layer {', '.join(f'{key[0]}/{key[1]}' for key in removed)}: the reference may "
                         "hold these layers, which the kit's layer map does not name; the revision must hold nothing on them")
        lines.append(f"{'layer':>9}  {'name':<17} {'class':<10} {'changed um2':>12} {'labels':>7}  changed area within (um)")
        for _, key, name, kind, area, labels, box, _ in rows:
            where = "" if box.empty() else str(box.to_dtype(reference[0].dbu))
            lines.append(f"{key[0]:>5}/{key[1]:<3}  {name:<17} {kind:<10} {area:>12.4f} {labels:>7}  {where}")

        def change(row):
            text = f"{row[2] or 'unnamed'} {row[1][0]}/{row[1][1]} {row[4]:.4f} um2"
            return text + (f" and {row[5]} labels" if row[5] else "")

        def held(row):
            return f"{row[7][0]} shapes in the reference and {row[7][1]} in the revision"

        changed = [row for row in rows if row[4] > 0 or row[5]]
        routing = [change(row) for row in changed if row[3] == "routing"]
        faults = [change(row) for row in changed if row[3] == "front-end"]
        # A hand-off GDS holds the kit's layers only, so a layer outside the
        # map fails even where it is the same in both.
        faults += [f"{row[1][0]}/{row[1][1]} with {held(row)}, a layer that is not in the kit's layer map"
                   for row in rows if row[3] == "unnamed" and sum(row[7])]
        faults += [f"removed layer {row[1][0]}/{row[1][1]} with {held(row)}"
                   for row in rows if row[3] == "removed" and row[7][1]]
        unnamed = sum(row[3] == "unnamed" for row in rows)
        gone = [f"{row[1][0]}/{row[1][1]} ({held(row)})" for row in rows if row[3] == "removed"]
        gone = f"; removed: {', '.join(gone)}" if gone else ""
        summary = (f"{sum(row[3] == 'routing' for row in rows)} layers from M1 up, "
                   f"{sum(row[3] == 'front-end' for row in rows)} under M1"
                   f"{f', {unnamed} unnamed' if unnamed else ''}; "
                   f"changed from M1 up: {', '.join(routing) if routing else 'nothing'}{gone}")
        if faults:
            lines.append(f"FAIL xor: {summary}; under M1 or unnamed: {', '.join(faults)}")
            status = 1
        else:
            lines.append(f"PASS xor: {summary}")
            status = 0
    except (CheckError, RuntimeError) as error:
        lines.append(f"FAIL xor: {error}")
        status = 1

    print("\n".join(lines))
    if options.report:
        with open(options.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
