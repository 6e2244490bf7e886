#!/usr/bin/env python3
# The final GDS: the merged GDS with the kit's layers only
#
# The GDS merge reads the DEF with the placement regions turned on, and draws
# each region's outline in the top cell on a layer that the kit's layer map
# does not name (31/0). We leave those outlines out here. Anything else on a
# layer outside the map stops the step, so nothing but the regions can go.

import argparse
import os
import shutil
import sys

import klayout.db as db

from kit_layer_map import CheckError, read_layer_map


# Placement regions of the DEF, as rectangles in DEF units
def read_regions(path):
    units = None
    text = []
    inside = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "REGIONS":
                inside = True
            elif words[:2] == ["END", "REGIONS"]:
                break
            elif inside:
                text.append(line)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                break
    if units is None:
        raise CheckError(f"{path} has no UNITS line")

    regions = []
    for statement in " ".join(text).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 6:
            raise CheckError(f"can't read the region '{statement.strip()}' in {path}")
        name = words[1]
        numbers = []
        for word in words[2:]:
            if word == "+":
                break
            numbers.append(int(word))
        if len(numbers) % 4:
            raise CheckError(f"region {name} in {path} has an odd point")
        for at in range(0, len(numbers), 4):
            x1, y1, x2, y2 = numbers[at:at + 4]
            regions.append((name, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    return units, regions


def main():
    parser = argparse.ArgumentParser(description="Write the final GDS with the kit's layers only")
    parser.add_argument("merged", help="GDS from the merge")
    parser.add_argument("final", help="GDS written")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the merge read")
    options = parser.parse_args()

    try:
        names = read_layer_map()
        units, regions = read_regions(options.def_file)

        layout = db.Layout()
        layout.read(options.merged)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{options.merged} has {len(tops)} top cells, not one")
        top = tops[0]

        # Region rectangles in database units
        scale = 1.0 / (units * layout.dbu)
        outlines = {}
        for name, box in regions:
            outlines[tuple(round(value * scale) for value in box)] = name

        dropped = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            if key in names:
                continue
            for cell in layout.each_cell():
                if cell.cell_index() != top.cell_index() and not cell.shapes(index).is_empty():
                    raise CheckError(f"cell {cell.name} has shapes on {key[0]}/{key[1]}, which the kit's layer map does not name")
            for shape in top.shapes(index).each():
                box = shape.bbox()
                rectangle = (box.left, box.bottom, box.right, box.top)
                if not (shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())) or rectangle not in outlines:
                    raise CheckError(f"{shape} on {key[0]}/{key[1]} in {top.name} is no placement region of {options.def_file}")
                dropped.append((key, outlines[rectangle]))
            layout.delete_layer(index)

        # Write beside the target and rename, so that a failed step leaves no final GDS
        partial = os.path.splitext(options.final)[0] + ".partial.gds"
        if dropped:
            layout.write(partial)
        else:
            shutil.copyfile(options.merged, partial)
        os.replace(partial, options.final)
    except (CheckError, RuntimeError, OSError) as error:
        print(f"FAIL final_gds: {error}")
        return 1

    layers = sorted({f"{key[0]}/{key[1]}" for key, _ in dropped})
    if dropped:
        print(f"PASS final_gds: {options.final}: left out {len(dropped)} placement-region outlines on "
              f"{', '.join(layers)} ({', '.join(sorted(name for _, name in dropped))})")
    else:
        print(f"PASS final_gds: {options.final}: the merged GDS holds the kit's layers only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
