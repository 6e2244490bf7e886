#!/usr/bin/env python3
# Spare-cell map of respin B0: every spare of the layout, with the function
# that the ECO gave it
#
# Usage: spare_map_b0.py LAYOUT_MAP.csv ECO_MAP.csv OUT.csv [--reference A0_MAP.csv]
# LAYOUT_MAP is the map that the spare check writes from B0's layout
# (instance, cell, x_um, y_um). ECO_MAP has one row for each spare that the
# ECO used (instance, cell, x, y, function, nets).

import argparse
import csv
import sys


class CheckError(Exception):
    pass


# Locations agree to the map's own rounding (1 nm).
TOLERANCE_UM = 0.0015


def read_rows(path, columns):
    try:
        with open(path, newline="") as file:
            reader = csv.DictReader(file, skipinitialspace=True)
            fields = [field.strip() for field in (reader.fieldnames or [])]
            rows = [{key.strip(): (value or "").strip() for key, value in row.items() if key} for row in reader]
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    found = {}
    for column, spellings in columns.items():
        spelling = next((name for name in spellings if name in fields), None)
        if spelling is None:
            raise CheckError(f"{path} has no column {' or '.join(spellings)} (it has {', '.join(fields)})")
        found[column] = spelling
    result = {}
    for number, row in enumerate(rows, start=2):
        entry = {column: row[spelling] for column, spelling in found.items()}
        if not entry["instance"]:
            raise CheckError(f"{path} line {number} names no instance")
        if entry["instance"] in result:
            raise CheckError(f"{path} lists {entry['instance']} twice")
        for axis in ("x", "y"):
            try:
                entry[axis] = float(entry[axis])
            except ValueError:
                raise CheckError(f"{path} line {number}: {axis} is not a number ({entry[axis]!r})")
        result[entry["instance"]] = entry
    if not result:
        raise CheckError(f"{path} has no rows")
    return result


LAYOUT_COLUMNS = {"instance": ["instance"], "cell": ["cell"], "x": ["x_um", "x"], "y": ["y_um", "y"]}
ECO_COLUMNS = dict(LAYOUT_COLUMNS, function=["function"], nets=["nets"])


def moved(one, other):
    return abs(one["x"] - other["x"]) > TOLERANCE_UM or abs(one["y"] - other["y"]) > TOLERANCE_UM


def main():
    parser = argparse.ArgumentParser(description="Spare-cell map of B0 with the functions that the ECO used")
    parser.add_argument("layout_map")
    parser.add_argument("eco_map")
    parser.add_argument("out")
    parser.add_argument("--reference", help="A0's spare-cell map: B0 must hold the same spares at the same places")
    options = parser.parse_args()

    try:
        spares = read_rows(options.layout_map, LAYOUT_COLUMNS)
        used = read_rows(options.eco_map, ECO_COLUMNS)

        # The ECO may use spares only, as placed
        faults = []
        for name, entry in used.items():
            spare = spares.get(name)
            if spare is None:
                faults.append(f"{name} is no spare of the layout")
            elif spare["cell"] != entry["cell"]:
                faults.append(f"{name} is {spare['cell']} in the layout and {entry['cell']} in the ECO map")
            elif moved(spare, entry):
                faults.append(f"{name} stands at ({spare['x']:.3f}, {spare['y']:.3f}) um, the ECO map says "
                              f"({entry['x']:.3f}, {entry['y']:.3f})")
            if not entry["function"]:
                faults.append(f"{name} has no function in the ECO map")

        # B0 holds A0's spares unchanged
        if options.reference:
            reference = read_rows(options.reference, LAYOUT_COLUMNS)
            for name in sorted(set(reference) ^ set(spares)):
                faults.append(f"{name} is a spare in {'A0' if name in reference else 'B0'} only")
            for name in sorted(set(reference) & set(spares)):
                if reference[name]["cell"] != spares[name]["cell"] or moved(reference[name], spares[name]):
                    faults.append(f"{name} differs from A0 in cell or place")

        if faults:
            raise CheckError("; ".join(faults))

        with open(options.out, "w", newline="") as file:
            writer = csv.writer(file, lineterminator="\n")
            writer.writerow(["instance", "cell", "x_um", "y_um", "function", "nets"])
            for name, spare in spares.items():
                entry = used.get(name, {})
                writer.writerow([name, spare["cell"], f"{spare['x']:.3f}", f"{spare['y']:.3f}",
                                 entry.get("function", ""), entry.get("nets", "")])
    except CheckError as error:
        print(f"FAIL spare map: {error}")
        return 1

    print(f"PASS spare map: {len(spares)} spares, {len(used)} used by the ECO"
          f"{', same spares and places as A0' if options.reference else ''}; written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
