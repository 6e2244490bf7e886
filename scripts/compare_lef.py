#!/usr/bin/env python3
# A block's LEF abstract against a reference abstract, shape for shape
#
# Usage: compare_lef.py [--reference-name A0] [--name grade] REFERENCE.lef LEF

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


class CheckError(Exception):
    pass


# Header statements that change how a name or a coordinate reads
HEADER_KEYS = ("BUSBITCHARS", "DIVIDERCHAR")

# Library blocks outside the macros, skipped up to "END NAME" or "END KEY"
NAMED_BLOCKS = ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE")
KEYED_BLOCKS = ("PROPERTYDEFINITIONS", "SPACING", "BEGINEXT", "UNITS")

WORD = re.compile(r'"[^"]*"|;|[^\s";]+')

# Shown in a detail line before "and N more"
SHOWN = 4


def words_of(text):
    found = []
    for line in text.splitlines():
        quoted = False
        for at, char in enumerate(line):
            if char == '"':
                quoted = not quoted
            elif char == "#" and not quoted:
                line = line[:at]
                break
        found.extend(WORD.findall(line))
    return found


def number(word):
    try:
        return Decimal(word)
    except InvalidOperation:
        return None


def plain(value):
    if isinstance(value, Decimal):
        text = format(value.normalize(), "f")
        return "0" if text in ("-0", "0") else text
    return value


def show(statement):
    return " ".join(plain(value) for value in statement)


class Reader:
    def __init__(self, words, path):
        self.words = words
        self.at = 0
        self.path = path

    def more(self):
        return self.at < len(self.words)

    def next(self):
        if not self.more():
            raise CheckError("%s ends inside a statement or block" % self.path)
        word = self.words[self.at]
        self.at += 1
        return word

    # Words up to the closing semicolon, numbers as exact decimals
    def statement(self, first):
        found = [first]
        while True:
            word = self.next()
            if word == ";":
                return tuple(found)
            value = number(word)
            found.append(word if value is None else value)

    def skip_to_end(self, name):
        while True:
            if self.next() == "END" and self.more() and self.words[self.at] == name:
                self.at += 1
                return

    # Statements as they stand, up to a bare END
    def block(self):
        found = []
        while True:
            word = self.next()
            if word == "END":
                return found
            found.append(self.statement(word))

    # LAYER, RECT, POLYGON and other statements up to a bare END
    def geometry(self):
        shapes = []
        layer = None
        while True:
            word = self.next()
            if word == "END":
                return shapes
            statement = self.statement(word)
            if word == "LAYER":
                layer = show(statement[1:])
                continue
            if word == "RECT":
                values = list(statement[1:])
                mask = ()
                if values and values[0] == "MASK":
                    mask = ("MASK", values[1])
                    values = values[2:]
                if len(values) != 4 or not all(isinstance(value, Decimal) for value in values):
                    raise CheckError("%s: a RECT with other than four numbers: %s" % (self.path, show(statement)))
                x1, y1, x2, y2 = values
                statement = ("RECT",) + mask + (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            shapes.append((layer or "", statement))


def read_lef(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise CheckError("cannot read %s (%s)" % (path, error.strerror))
    reader = Reader(words_of(text), path)
    library = {"header": {}, "macros": {}}

    while reader.more():
        word = reader.next()
        if word == "END":
            if reader.more() and reader.next() == "LIBRARY":
                break
            continue
        if word == "UNITS":
            while True:
                word = reader.next()
                if word == "END":
                    reader.next()
                    break
                statement = reader.statement(word)
                library["header"][show(statement[:2])] = statement
        elif word == "MACRO":
            macro = read_macro(reader)
            library["macros"][macro["name"]] = macro
        elif word in NAMED_BLOCKS:
            reader.skip_to_end(reader.next())
        elif word in KEYED_BLOCKS:
            reader.skip_to_end(word)
        else:
            statement = reader.statement(word)
            if word in HEADER_KEYS:
                library["header"][word] = statement

    if not library["macros"]:
        raise CheckError("%s holds no macro" % path)
    return library


def read_macro(reader):
    name = reader.next()
    macro = {"name": name, "statements": [], "pins": {}, "obstructions": []}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise CheckError("%s: macro %s ends with another name" % (reader.path, name))
            return macro
        if word == "PIN":
            pin = read_pin(reader)
            if pin["name"] in macro["pins"]:
                raise CheckError("%s: pin %s is given twice in macro %s" % (reader.path, pin["name"], name))
            macro["pins"][pin["name"]] = pin
        elif word == "OBS":
            macro["obstructions"].extend(reader.geometry())
        elif word == "DENSITY":
            macro["statements"].append(("DENSITY",) + tuple(show(statement) for statement in reader.block()))
        else:
            macro["statements"].append(reader.statement(word))


def read_pin(reader):
    name = reader.next()
    pin = {"name": name, "statements": [], "ports": []}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise CheckError("%s: pin %s ends with another name" % (reader.path, name))
            return pin
        if word == "PORT":
            pin["ports"].append(reader.geometry())
        else:
            pin["statements"].append(reader.statement(word))


def listed(items):
    items = sorted(items)
    text = ", ".join(items[:SHOWN])
    if len(items) > SHOWN:
        text += " and %d more" % (len(items) - SHOWN)
    return text


def by_key(statements):
    grouped = {}
    for statement in statements:
        grouped.setdefault(statement[0], []).append(show(statement))
    return {key: sorted(values) for key, values in grouped.items()}


def statement_differences(where, reference, revision, names):
    found = []
    old, new = by_key(reference), by_key(revision)
    for key in sorted(set(old) | set(new)):
        if old.get(key) != new.get(key):
            found.append("%s: %s in %s, %s in %s" % (
                where, "; ".join(old.get(key, [])) or "no " + key, names[0],
                "; ".join(new.get(key, [])) or "no " + key, names[1]))
    return found


# Shapes as "LAYER: RECT ..." with their counts, so that a shape given twice counts twice
def shape_counts(shapes):
    return Counter("%s: %s" % (layer, show(statement)) for layer, statement in shapes)


def shape_differences(where, reference, revision, names):
    old, new = shape_counts(reference), shape_counts(revision)
    found = []
    only_old = list((old - new).elements())
    only_new = list((new - old).elements())
    if only_old:
        found.append("%s: only in %s: %s" % (where, names[0], listed(only_old)))
    if only_new:
        found.append("%s: only in %s: %s" % (where, names[1], listed(only_new)))
    return found


def compare(reference, revision, names):
    # Each difference is (item, text); item names a pin, or the part of the abstract
    found = []

    for text in statement_differences("units and characters", reference["header"].values(),
                                      revision["header"].values(), names):
        found.append(("header", text))

    for name in sorted(set(reference["macros"]) - set(revision["macros"])):
        found.append(("macro " + name, "macro %s is in %s only" % (name, names[0])))
    for name in sorted(set(revision["macros"]) - set(reference["macros"])):
        found.append(("macro " + name, "macro %s is in %s only" % (name, names[1])))

    for name in sorted(set(reference["macros"]) & set(revision["macros"])):
        old, new = reference["macros"][name], revision["macros"][name]
        for text in statement_differences("macro " + name, old["statements"], new["statements"], names):
            found.append(("outline", text))

        for pin in sorted(set(old["pins"]) - set(new["pins"])):
            found.append((pin, "pin %s is in %s only" % (pin, names[0])))
        for pin in sorted(set(new["pins"]) - set(old["pins"])):
            found.append((pin, "pin %s is in %s only" % (pin, names[1])))

        for pin in sorted(set(old["pins"]) & set(new["pins"])):
            old_pin, new_pin = old["pins"][pin], new["pins"][pin]
            for text in statement_differences("pin " + pin, old_pin["statements"], new_pin["statements"], names):
                found.append((pin, text))
            old_shapes = [shape for port in old_pin["ports"] for shape in port]
            new_shapes = [shape for port in new_pin["ports"] for shape in port]
            differences = shape_differences("pin " + pin, old_shapes, new_shapes, names)
            for text in differences:
                found.append((pin, text))
            # Equal shapes split into other ports join differently at the chip
            old_ports = sorted(sorted(shape_counts(port).elements()) for port in old_pin["ports"])
            new_ports = sorted(sorted(shape_counts(port).elements()) for port in new_pin["ports"])
            if not differences and old_ports != new_ports:
                found.append((pin, "pin %s: the same shapes in %d ports in %s and %d in %s" % (
                    pin, len(old_ports), names[0], len(new_ports), names[1])))

        # The obstructions tell the chip where it may route and place over
        # the block, so they must match layer for layer and shape for shape.
        old_layers = {layer for layer, _ in old["obstructions"]}
        new_layers = {layer for layer, _ in new["obstructions"]}
        for layer in sorted(old_layers - new_layers):
            found.append(("obstructions", "obstruction layer %s is in %s only" % (layer, names[0])))
        for layer in sorted(new_layers - old_layers):
            found.append(("obstructions", "obstruction layer %s is in %s only" % (layer, names[1])))
        for layer in sorted(old_layers & new_layers):
            for text in shape_differences(
                    "obstructions on " + layer,
                    [shape for shape in old["obstructions"] if shape[0] == layer],
                    [shape for shape in new["obstructions"] if shape[0] == layer], names):
                found.append(("obstructions", text))
    return found


def summary(library):
    pins = sum(len(macro["pins"]) for macro in library["macros"].values())
    shapes = sum(len(port) for macro in library["macros"].values()
                 for pin in macro["pins"].values() for port in pin["ports"])
    layers = len({layer for macro in library["macros"].values() for layer, _ in macro["obstructions"]})
    return pins, shapes, layers


def main():
    parser = argparse.ArgumentParser(description="Compare a LEF abstract with a reference one.")
    parser.add_argument("reference")
    parser.add_argument("lef")
    parser.add_argument("--reference-name", default="reference")
    parser.add_argument("--name", default="revision")
    arguments = parser.parse_args()
    names = (arguments.reference_name, arguments.name)
    files = "%s against %s" % (arguments.lef, arguments.reference)

    try:
        reference = read_lef(arguments.reference)
        revision = read_lef(arguments.lef)
    except CheckError as error:
        print("FAIL lef: %s" % error)
        return 2

    differences = compare(reference, revision, names)
    if differences:
        for _, text in differences:
            print("  " + text)
        items = []
        for item, _ in differences:
            if item not in items:
                items.append(item)
        shown = ", ".join(items[:10]) + (" and %d more" % (len(items) - 10) if len(items) > 10 else "")
        print("FAIL lef: %s differs from %s in %d %s: %s (%s)" % (
            names[1], names[0], len(items), "item" if len(items) == 1 else "items", shown, files))
        return 1

    pins, shapes, layers = summary(revision)
    print("PASS lef: %s equals %s in outline, %d pins with %d shapes, and obstructions on %d layers (%s)" % (
        names[1], names[0], pins, shapes, layers, files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
