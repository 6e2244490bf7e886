#!/usr/bin/env python3
# Per-layer digests of a GDS's flattened top cell, and their comparison
#
# Usage: gds_digests.py write [--threads N] --source TEXT --command TEXT GDS DIGESTS
#        gds_digests.py compare [--threads N] [--name PART] DIGESTS GDS
# compare exits 1 on any difference and 2 on an input that can't be read.

import argparse
import hashlib
import json
import multiprocessing
import os
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

from kit_layer_map import CheckError, read_layer_map


# The GDS being read, shared with the worker processes by fork
source = None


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
    return layout, tops[0]


# Shapes of each layer in the flat top cell: each cell's own shapes times
# the number of times it is placed there
def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for parent in layout.each_cell_top_down():
        times = placements.get(parent, 0)
        if not times:
            continue
        for instance in layout.cell(parent).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + times * instance.size()
    counts = {}
    for index in layout.layer_indexes():
        counts[index] = sum(times * layout.cell(cell).shapes(index).size() for cell, times in placements.items())
    return counts


def layer_digest(job):
    index, expected = job
    layout, top = source

    # Polygons, boxes and paths
    # The region turns every box and path into a polygon and writes each one
    # from its lowest-left point, clockwise, in database units, so the text
    # of a shape does not depend on its type, cell or placement. The routing
    # carries net names as GDS properties, which are no geometry and are
    # left out.
    shapes = top.begin_shapes_rec(index)
    shapes.remove_properties()
    region = db.Region(shapes)
    text = region.to_s(expected + 1)
    if text.endswith("..."):
        info = layout.get_info(index)
        raise CheckError(f"layer {info.layer}/{info.datatype}: more polygons than the {expected} shapes counted")
    items = text[1:-1].split(");(") if text else []
    del text
    polygons = len(items)

    # Labels, with their strings and places
    labels = top.begin_shapes_rec(index)
    labels.shape_flags = db.Shapes.STexts
    while not labels.at_end():
        label = labels.shape().text.transformed(labels.trans())
        items.append(f"text {json.dumps(label.string)} {label.x},{label.y}")
        labels.next()

    items.sort()
    digest = hashlib.sha256()
    for start in range(0, len(items), 100000):
        digest.update(("\n".join(items[start:start + 100000]) + "\n").encode())
    return index, polygons, len(items), digest.hexdigest()


def gds_digests(path, threads):
    global source
    source = read_gds(path)
    layout, top = source
    counts = flat_counts(layout, top)

    # Largest layers first, so that the workers finish together
    jobs = sorted(counts.items(), key=lambda job: -job[1])
    # A worker that dies breaks the pool, so a killed run stops instead of
    # waiting for its layer.
    if threads > 1:
        with ProcessPoolExecutor(threads, mp_context=multiprocessing.get_context("fork")) as pool:
            results = list(pool.map(layer_digest, jobs))
    else:
        results = [layer_digest(job) for job in jobs]

    layers = {}
    for index, polygons, shapes, digest in results:
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        # A shape that is neither a polygon nor a label would be missing
        # from the digest, so it stops the run.
        if shapes != counts[index]:
            raise CheckError(f"{path}: layer {key[0]}/{key[1]} holds {counts[index]} shapes, of which the digest "
                             f"reads only {shapes} ({polygons} polygons and {shapes - polygons} labels)")
        if key in layers:
            raise CheckError(f"{path}: layer {key[0]}/{key[1]} appears twice")
        layers[key] = (shapes, digest)

    # The die is the top cell's bounding box
    die = top.dbbox().to_s().replace(" ", "")
    return f"top {top.name} die {die} dbu {layout.dbu:g}", macro_line(layout, top), layers


# Cells without a single shape, by name and place. These are the SRAM
# macros, which the chip's GDS merge fills in by name; their instances have
# no geometry, so no layer digest would see one moved, turned or swapped.
def macro_line(layout, top):
    empty = [cell.cell_index() for cell in layout.each_cell() if cell.bbox().empty()]
    places = []
    if empty:
        instances = top.begin_instances_rec()
        instances.targets = empty
        while not instances.at_end():
            place = instances.trans() * instances.inst_trans()
            places.append(f"{instances.inst_cell().name} {place}")
            instances.next()
    places.sort()
    digest = hashlib.sha256("".join(place + "\n" for place in places).encode()).hexdigest()
    return f"macros {len(places)} {digest}"


def layer_text(key):
    return f"{key[0]}/{key[1]}"


def shapes_text(count):
    return f"{count} shape" if count == 1 else f"{count} shapes"


# Digest file
TOP_LINE = re.compile(r"top \S+ die \S+ dbu \S+")
MACRO_LINE = re.compile(r"macros \d+ [0-9a-f]{64}")
LAYER_LINE = re.compile(r"(\d+)/(\d+) (\d+) ([0-9a-f]{64})(?: (.+))?")


def write_digests(options, names):
    if "/" in options.source:
        raise CheckError("--source names the part and release, never a path")
    top, macros, layers = gds_digests(options.gds, options.threads)
    lines = [f"# Written by scripts/gds_digests.py from {options.source}. Write it again with: {options.command}",
             top, macros]
    for key in sorted(layers):
        shapes, digest = layers[key]
        lines.append(f"{layer_text(key)} {shapes} {digest} {names.get(key, '')}".rstrip())
    partial = options.digests + ".partial"
    with open(partial, "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(partial, options.digests)
    return len(layers), sum(shapes for shapes, _ in layers.values())


def read_digests(path):
    if not os.path.isfile(path):
        raise CheckError(f"no digest file {path}")
    try:
        with open(path) as file:
            text = file.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"can't read {path}: {error}")
    if not text or not text[0].startswith("# "):
        raise CheckError(f"{path} does not begin with its comment line")
    release = re.search(r"\brelease (\S+?)[,.;]?(?:\s|$)", text[0])
    top = None
    macros = None
    layers = {}
    for number, line in enumerate(text[1:], 2):
        if line.startswith("#"):
            continue
        layer = LAYER_LINE.fullmatch(line)
        if TOP_LINE.fullmatch(line) and top is None:
            top = line
        elif MACRO_LINE.fullmatch(line) and macros is None:
            macros = line
        elif layer:
            key = (int(layer.group(1)), int(layer.group(2)))
            if key in layers:
                raise CheckError(f"{path}:{number}: layer {layer_text(key)} appears twice")
            layers[key] = (int(layer.group(3)), layer.group(4), layer.group(5) or "")
        else:
            raise CheckError(f"{path}:{number}: can't read '{line}'")
    if top is None:
        raise CheckError(f"{path} has no line for the top cell")
    if macros is None:
        raise CheckError(f"{path} has no line for the macros")
    if not layers:
        raise CheckError(f"{path} has no layer")
    return (release.group(1) if release else None), top, macros, layers


def compare_digests(options, names):
    release, reference_top, reference_macros, reference = read_digests(options.digests)
    against = f"release {release}" if release else os.path.basename(options.digests)
    top, macros, built = gds_digests(options.gds, options.threads)

    print(f"{options.name}: {options.gds} against the digests of {against}")
    changes = []
    if top == reference_top:
        print(f"{top}: equal")
    else:
        print(f"top cell or die changed: {against} has '{reference_top}', the GDS has '{top}'")
        changes.append("top cell or die")
    if macros == reference_macros:
        print(f"{macros}: equal")
    else:
        print(f"macros changed: {against} has '{reference_macros}', the GDS has '{macros}'")
        changes.append("macros")

    for key in sorted(set(reference) | set(built)):
        name = names.get(key) or (reference[key][2] if key in reference else "") or "unnamed"
        label = f"{layer_text(key)} {name}"
        if key not in built:
            shapes = reference[key][0]
            print(f"{label}: removed, {against} has {shapes_text(shapes)} there")
            changes.append(f"{label} (removed)")
        elif key not in reference:
            print(f"{label}: added, {shapes_text(built[key][0])} that {against} does not have")
            changes.append(f"{label} (added)")
        elif built[key] == reference[key][:2]:
            print(f"{label}: equal")
        else:
            (old_count, old_digest), (new_count, new_digest) = reference[key][:2], built[key]
            if old_count != new_count:
                print(f"{label}: changed, {shapes_text(old_count)} in {against} and {new_count} in the GDS")
                changes.append(f"{label} ({old_count} to {new_count} shapes)")
            else:
                print(f"{label}: changed, {shapes_text(new_count)} in both, digest {old_digest[:16]} in {against} "
                      f"and {new_digest[:16]} in the GDS")
                changes.append(f"{label} (digest)")
    return against, len(set(reference) | set(built)), changes


def main():
    parser = argparse.ArgumentParser(description="Per-layer digests of a GDS, and their comparison")
    modes = parser.add_subparsers(dest="mode", required=True)
    write = modes.add_parser("write", help="write the digests of a GDS")
    write.add_argument("gds")
    write.add_argument("digests")
    write.add_argument("--source", required=True, help="the part and release that the GDS is of")
    write.add_argument("--command", required=True, help="how to write the file again")
    compare = modes.add_parser("compare", help="compare a GDS with a digest file")
    compare.add_argument("digests")
    compare.add_argument("gds")
    compare.add_argument("--name", default="GDS", help="the part, for the verdict")
    for mode in (write, compare):
        mode.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()

    start = time.time()
    try:
        names = read_layer_map()
        if options.mode == "write":
            layers, shapes = write_digests(options, names)
            print(f"PASS gds_digests: {options.digests}: {layers} layers, {shapes} shapes, "
                  f"{time.time() - start:.0f} s")
            return 0
        against, layers, changes = compare_digests(options, names)
    # A crash must not read as a difference, which exits 1
    except Exception as error:
        if not isinstance(error, (CheckError, RuntimeError, OSError)):
            error = f"{type(error).__name__}: {error}"
        if options.mode == "write":
            print(f"FAIL gds_digests: {error}")
        else:
            print(f"FAIL release_gds: {options.name}: {error}")
        return 2

    took = f"{time.time() - start:.0f} s"
    if changes:
        others = [change for change in changes if change in ("top cell or die", "macros")]
        layer_changes = [change for change in changes if change not in others]
        where = [f"in the {change}" for change in others]
        if layer_changes:
            where.append(f"on {len(layer_changes)} of {layers} layers: {', '.join(layer_changes)}")
        print(f"FAIL release_gds: {options.name} differs from {against} {' and '.join(where)} ({took})")
        return 1
    print(f"PASS release_gds: {options.name} equals {against}: top cell, die, macros and all {layers} layers ({took})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
