#!/usr/bin/env python3
# LEF pins and obstructions against a reference

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

MACRO_STATEMENTS = ("SIZE", "CLASS", "ORIGIN", "FOREIGN", "SYMMETRY")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE")
SKIPPED_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SITE")


class LefError(Exception):
    pass


class Tokens:
    """Words of a LEF file with comments taken out and every ';' a word of its own."""

    def __init__(self, path, text):
        self.path = path
        self.words = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0].replace(";", " ; ")
            self.words += [(word, number) for word in line.split()]
        self.index = 0

    def more(self):
        return self.index < len(self.words)

    def next(self):
        if not self.more():
            raise LefError(f"{self.path}: the file ends inside a block")
        word = self.words[self.index]
        self.index += 1
        return word[0]

    def statement(self):
        """The words up to the next ';'."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def fail(self, text):
        line = self.words[min(self.index, len(self.words)) - 1][1] if self.words else 0
        raise LefError(f"{self.path}:{line}: {text}")


def number(tokens, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        tokens.fail(f"'{word}' is not a number")


def plain(words):
    """Words of a statement with its numbers in one form, so that 40.0 and 40 agree."""
    text = []
    for word in words:
        try:
            text.append(format(Decimal(word).normalize(), "f"))
        except InvalidOperation:
            text.append(word)
    return " ".join(text)


def geometry(tokens):
    """Shapes of a PORT or OBS up to its END, each (layer, kind, coordinates), where the layer
    keeps any spacing or width option given with it."""
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        words = [word] + tokens.statement()
        kind = words[0]
        if kind == "LAYER":
            layer = plain(words[1:])
            continue
        if kind in ("WIDTH", "CLASS"):
            continue
        if layer is None and kind != "VIA":
            tokens.fail(f"{kind} before any LAYER")
        values = words[1:]
        mask = ""
        if values[:1] == ["MASK"]:
            mask, values = f"MASK {values[1]} ", values[2:]
        if kind == "RECT":
            if len(values) != 4:
                tokens.fail(f"RECT with {len(values)} coordinates")
            x1, y1, x2, y2 = (number(tokens, value) for value in values)
            coordinates = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        elif kind in ("POLYGON", "PATH"):
            coordinates = tuple(number(tokens, value) for value in values)
        elif kind == "VIA":
            coordinates = tuple(number(tokens, value) for value in values[:2]) + tuple(values[2:])
        else:
            tokens.fail(f"unknown shape {kind}")
        shapes.append((layer or "", mask + kind, coordinates))


def read_pin(tokens, name):
    pin = {"statements": {}, "ports": []}
    while True:
        word = tokens.next()
        if word == "END":
            end = tokens.next()
            if end != name:
                tokens.fail(f"END {end} inside pin {name}")
            return pin
        if word == "PORT":
            pin["ports"].append(geometry(tokens))
            continue
        words = [word] + tokens.statement()
        if word in PIN_STATEMENTS:
            pin["statements"][word] = plain(words[1:])


def read_macro(tokens, name):
    macro = {"statements": {}, "pins": {}, "obstructions": []}
    while True:
        word = tokens.next()
        if word == "END":
            end = tokens.next()
            if end != name:
                tokens.fail(f"END {end} inside macro {name}")
            return macro
        if word == "PIN":
            pin = tokens.next()
            if pin in macro["pins"]:
                tokens.fail(f"pin {pin} given twice in macro {name}")
            macro["pins"][pin] = read_pin(tokens, pin)
        elif word == "OBS":
            macro["obstructions"] += geometry(tokens)
        else:
            words = [word] + tokens.statement()
            if word in MACRO_STATEMENTS:
                macro["statements"][word] = plain(words[1:])


def read_lef(path):
    """{macro: {statements, pins, obstructions}} of a LEF file."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error}")
    tokens = Tokens(path, text)
    macros = {}
    while tokens.more():
        word = tokens.next()
        if word == "MACRO":
            name = tokens.next()
            if name in macros:
                tokens.fail(f"macro {name} given twice")
            macros[name] = read_macro(tokens, name)
        elif word in SKIPPED_BLOCKS:
            name = tokens.next() if word == "SITE" else word
            while not (tokens.next() == "END" and tokens.next() == name):
                pass
        elif word == "END":
            if tokens.next() == "LIBRARY":
                break
        else:
            tokens.statement()
    if not macros:
        raise LefError(f"{path} holds no macro")
    return macros


def shape_text(shape):
    layer, kind, coordinates = shape
    return f"{layer} {kind} {' '.join(str(value) for value in coordinates)}"


def shape_differences(where, reference, other, labels):
    """One line for each shape that only one side has, as many times as it is missing."""
    first, second = Counter(reference), Counter(other)
    lines = []
    for shape, count in sorted((first - second).items(), key=lambda item: shape_text(item[0])):
        lines += [f"{where}: {shape_text(shape)} only in {labels[0]}"] * count
    for shape, count in sorted((second - first).items(), key=lambda item: shape_text(item[0])):
        lines += [f"{where}: {shape_text(shape)} only in {labels[1]}"] * count
    return lines


def statement_differences(where, reference, other, labels):
    lines = []
    for key in sorted(set(reference) | set(other)):
        if reference.get(key) != other.get(key):
            lines.append(f"{where}: {key} {reference.get(key, 'not given')} in {labels[0]},"
                         f" {other.get(key, 'not given')} in {labels[1]}")
    return lines


def compare_macro(name, reference, other, labels, counts):
    differences = statement_differences(f"macro {name}", reference["statements"], other["statements"], labels)
    for pin in sorted(set(reference["pins"]) | set(other["pins"])):
        where = f"macro {name} pin {pin}"
        if pin not in other["pins"]:
            differences.append(f"{where}: only in {labels[0]}")
            continue
        if pin not in reference["pins"]:
            differences.append(f"{where}: only in {labels[1]}")
            continue
        first, second = reference["pins"][pin], other["pins"][pin]
        counts["pins"] += 1
        counts["port shapes"] += sum(len(port) for port in first["ports"])
        counts["port layers"].update(shape[0] for port in first["ports"] for shape in port)
        differences += statement_differences(where, first["statements"], second["statements"], labels)
        first_shapes = [shape for port in first["ports"] for shape in port]
        second_shapes = [shape for port in second["ports"] for shape in port]
        found = shape_differences(where, first_shapes, second_shapes, labels)
        differences += found
        if not found and sorted(map(sorted, first["ports"])) != sorted(map(sorted, second["ports"])):
            differences.append(f"{where}: the same shapes in {len(first['ports'])} ports in {labels[0]}"
                               f" and {len(second['ports'])} in {labels[1]}")
    counts["obstruction shapes"] += len(reference["obstructions"])
    counts["obstruction layers"].update(shape[0] for shape in reference["obstructions"])
    differences += shape_differences(f"macro {name} OBS", reference["obstructions"], other["obstructions"], labels)
    return differences


def compare(reference_path, other_path, labels):
    """Every difference of the two files' macros, and what was compared."""
    print(f"reading {labels[0]}: {reference_path}", flush=True)
    reference = read_lef(reference_path)
    print(f"reading {labels[1]}: {other_path}", flush=True)
    other = read_lef(other_path)
    counts = {"macros": 0, "pins": 0, "port shapes": 0, "port layers": Counter(),
              "obstruction shapes": 0, "obstruction layers": Counter()}
    differences = []
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            differences.append(f"macro {name}: only in {labels[0]}")
        elif name not in reference:
            differences.append(f"macro {name}: only in {labels[1]}")
        else:
            counts["macros"] += 1
            statements = reference[name]["statements"]
            print(f"comparing macro {name}: " + ", ".join(f"{key} {value}" for key, value in statements.items()), flush=True)
            differences += compare_macro(name, reference[name], other[name], labels, counts)
    return differences, counts


def main():
    parser = argparse.ArgumentParser(description="Compare the macros, pins and obstructions of two LEF files, and fail on any difference.")
    parser.add_argument("reference", type=Path, help="the LEF to keep to, such as the release's")
    parser.add_argument("other", type=Path, help="the LEF to check")
    parser.add_argument("--labels", nargs=2, default=("reference", "other"), metavar=("REFERENCE", "OTHER"),
                        help="names of the two files in the report")
    args = parser.parse_args()

    try:
        differences, counts = compare(args.reference, args.other, args.labels)
    except LefError as error:
        print(f"FAIL  {error}")
        print("LEF COMPARE FAIL")
        return 1

    layers = ", ".join(f"{layer} {count}" for layer, count in sorted(counts["port layers"].items()))
    obstructions = ", ".join(sorted(counts["obstruction layers"]))
    print(f"compared {counts['macros']} macros: SIZE, CLASS, ORIGIN, FOREIGN and SYMMETRY; {counts['pins']} pins in both"
          f" with their DIRECTION, USE and SHAPE and {counts['port shapes']} port shapes ({layers or 'none'});"
          f" {counts['obstruction shapes']} obstruction shapes on {obstructions or 'no layer'}")
    for line in differences:
        print(f"DIFF  {line}")
    print(f"{len(differences)} differences")
    print("LEF COMPARE FAIL" if differences else "LEF COMPARE PASS")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
