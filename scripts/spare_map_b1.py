#!/usr/bin/env python3
# Spare-cell map of respin B1: every spare of the layout, with the function
# that B0's or B1's ECO gave it and the respin that used it
#
# Usage: spare_map_b1.py LAYOUT_MAP.csv B0_ECO_MAP.csv B1_ECO_MAP.csv OUT.csv [--reference A0_MAP.csv]
# The maps are read as spare_map_b0.py reads them. B1 starts from B0's
# layout, so B0's spares keep their function and B1 may use only spares
# that B0 left free.

import argparse
import csv
import sys

from spare_map_b0 import ECO_COLUMNS, LAYOUT_COLUMNS, CheckError, moved, read_rows


def eco_faults(spares, used, respin):
    faults = []
    for name, entry in used.items():
        spare = spares.get(name)
        if spare is None:
            faults.append(f"{name} ({respin}) is no spare of the layout")
        elif spare["cell"] != entry["cell"]:
            faults.append(f"{name} is {spare['cell']} in the layout and {entry['cell']} in {respin}'s ECO map")
        elif moved(spare, entry):
            faults.append(f"{name} stands at ({spare['x']:.3f}, {spare['y']:.3f}) um, {respin}'s ECO map says "
                          f"({entry['x']:.3f}, {entry['y']:.3f})")
        if not entry["function"]:
            faults.append(f"{name} has no function in {respin}'s ECO map")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Spare-cell map of B1 with the functions that B0's and B1's ECOs used")
    parser.add_argument("layout_map")
    parser.add_argument("b0_map")
    parser.add_argument("b1_map")
    parser.add_argument("out")
    parser.add_argument("--reference", help="A0's spare-cell map: B1 must hold the same spares at the same places")
    options = parser.parse_args()

    try:
        spares = read_rows(options.layout_map, LAYOUT_COLUMNS)
        used = {"B0": read_rows(options.b0_map, ECO_COLUMNS), "B1": read_rows(options.b1_map, ECO_COLUMNS)}

        faults = eco_faults(spares, used["B0"], "B0") + eco_faults(spares, used["B1"], "B1")

        # A spare that B0 wired is no longer free for B1
        for name in sorted(set(used["B0"]) & set(used["B1"])):
            faults.append(f"{name} is used by both ECOs ({used['B0'][name]['function']}; {used['B1'][name]['function']})")

        if options.reference:
            reference = read_rows(options.reference, LAYOUT_COLUMNS)
            for name in sorted(set(reference) ^ set(spares)):
                faults.append(f"{name} is a spare in {'A0' if name in reference else 'B1'} only")
            for name in sorted(set(reference) & set(spares)):
                if reference[name]["cell"] != spares[name]["cell"] or moved(reference[name], spares[name]):
                    faults.append(f"{name} differs from A0 in cell or place")

        if faults:
            raise CheckError("; ".join(faults))

        with open(options.out, "w", newline="") as file:
            writer = csv.writer(file, lineterminator="\n")
            writer.writerow(["instance", "cell", "x_um", "y_um", "function", "nets", "respin"])
            for name, spare in spares.items():
                respin = next((respin for respin in used if name in used[respin]), "")
                entry = used[respin][name] if respin else {}
                writer.writerow([name, spare["cell"], f"{spare['x']:.3f}", f"{spare['y']:.3f}",
                                 entry.get("function", ""), entry.get("nets", ""), respin])
    except CheckError as error:
        print(f"FAIL spare map: {error}")
        return 1

    print(f"PASS spare map: {len(spares)} spares, {len(used['B0'])} used by B0 and {len(used['B1'])} by B1"
          f"{', same spares and places as A0' if options.reference else ''}; written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
