#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_lef.py    Footprint and pins of two block abstracts compared
# ------------------------------------------------------------------------------
"""Compares two abstract LEF files of the same block. The macro's name, class
and SIZE, its pins with their direction and use, and every pin shape (layer
and geometry) must be equal. Obstructions are counted, not compared. With
--supplies-by-name the supply pins' shapes are counted, not compared, for
two outlines whose straps differ.

usage: compare_lef.py [--supplies-by-name] FIRST.lef SECOND.lef
"""

import sys
from collections import Counter


class Failure(Exception):
    pass


# ==============================================================================
# Reader
# ==============================================================================

def tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    words = []
    for line in text.splitlines():
        line = line.split("#", 1)[0].replace(";", " ; ")
        words.extend(line.split())
    return words


def statement(words, index):
    """Words of the statement at index, up to its ';', and the next index."""
    end = index
    while end < len(words) and words[end] != ";":
        end += 1
    if end == len(words):
        raise Failure(f"statement '{' '.join(words[index:index + 6])}' has no ';'")
    return words[index:end], end + 1


def geometry(words, index, layer, shapes, where):
    """Appends a RECT, POLYGON or VIA statement to shapes, in units of 1 / SCALE um."""
    fields, index = statement(words, index)
    kind, values = fields[0], fields[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if kind == "VIA":
        shape = (kind, to_units(values[:2], where), values[2])
    else:
        points = to_units(values, where)
        if kind == "RECT":
            if len(points) != 4:
                raise Failure(f"{where}: RECT with {len(points)} numbers")
            x0, y0, x1, y1 = points
            points = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        shape = (kind, points)
    if layer is None and kind != "VIA":
        raise Failure(f"{where}: {kind} before any LAYER")
    shapes.append((layer,) + shape)
    return index


# Coordinates are compared in units of 0.1 nm, finer than any database unit
SCALE = 10000


def to_units(values, where):
    try:
        return tuple(round(float(value) * SCALE) for value in values)
    except ValueError:
        raise Failure(f"{where}: unparsed coordinates {' '.join(values)}")


def read_lef(path):
    words = tokens(path)
    macros = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("UNITS", "PROPERTYDEFINITIONS"):
            while words[index:index + 2] != ["END", word]:
                index += 1
                if index >= len(words):
                    raise Failure(f"{path}: {word} has no END")
            index += 2
        elif word == "MACRO":
            name = words[index + 1]
            macros[name], index = read_macro(words, index + 2, name, path)
        elif words[index:index + 2] == ["END", "LIBRARY"]:
            break
        else:
            _, index = statement(words, index)
    if len(macros) != 1:
        raise Failure(f"{path} holds {len(macros)} macros, one expected")
    return macros.popitem()


def read_macro(words, index, name, path):
    macro = {"class": None, "size": None, "pins": {}, "obs": []}
    while words[index:index + 2] != ["END", name]:
        word = words[index]
        if word == "PIN":
            pin = words[index + 1]
            if pin in macro["pins"]:
                raise Failure(f"{path}: pin {pin} given twice")
            macro["pins"][pin], index = read_pin(words, index + 2, pin, f"{path}: pin {pin}")
        elif word == "OBS":
            index = read_shapes(words, index + 1, macro["obs"], f"{path}: OBS")
        else:
            fields, index = statement(words, index)
            if word == "CLASS":
                macro["class"] = " ".join(fields[1:])
            elif word == "SIZE":
                if len(fields) != 4 or fields[2] != "BY":
                    raise Failure(f"{path}: unparsed '{' '.join(fields)}'")
                macro["size"] = to_units([fields[1], fields[3]], path)
        if index >= len(words):
            raise Failure(f"{path}: macro {name} has no END")
    if macro["size"] is None:
        raise Failure(f"{path}: macro {name} has no SIZE")
    return macro, index + 2


def read_pin(words, index, pin, where):
    found = {"direction": None, "use": None, "shapes": []}
    while words[index:index + 2] != ["END", pin]:
        word = words[index]
        if word == "PORT":
            index = read_shapes(words, index + 1, found["shapes"], where)
        else:
            fields, index = statement(words, index)
            if word in ("DIRECTION", "USE"):
                found[word.lower()] = " ".join(fields[1:])
        if index >= len(words):
            raise Failure(f"{where} has no END")
    return found, index + 2


def read_shapes(words, index, shapes, where):
    """Geometry of a PORT or OBS up to its END; the index after it."""
    layer = None
    while words[index] != "END":
        word = words[index]
        if word == "LAYER":
            fields, index = statement(words, index)
            layer = fields[1]
        elif word in ("RECT", "POLYGON", "VIA"):
            index = geometry(words, index, layer, shapes, where)
        else:
            _, index = statement(words, index)
        if index >= len(words):
            raise Failure(f"{where} has no END")
    return index + 1


# ==============================================================================
# Comparison
# ==============================================================================

def pins(count):
    return f"{count} pin" if count == 1 else f"{count} pins"


def text(shape):
    layer, kind, values = shape[0], shape[1], shape[2]
    numbers = " ".join(f"{value / SCALE:.3f}" for value in values)
    return f"{layer} {kind} {numbers}" + (f" {shape[3]}" if len(shape) > 3 else "")


def compare(first_path, second_path, supplies_by_name=False):
    first_name, first = read_lef(first_path)
    second_name, second = read_lef(second_path)
    reasons = []

    if first_name != second_name:
        reasons.append(f"macro {first_name} against {second_name}")
    if first["class"] != second["class"]:
        reasons.append(f"CLASS {first['class']} against {second['class']}")
    width, height = (value / SCALE for value in first["size"])
    if first["size"] != second["size"]:
        other = " BY ".join(f"{value / SCALE:.3f}" for value in second["size"])
        reasons.append(f"SIZE {width:.3f} BY {height:.3f} against {other}")
    print(f"macro       {first_name}, SIZE {width:.3f} BY {height:.3f} in the first")

    first_pins, second_pins = set(first["pins"]), set(second["pins"])
    for label, missing in (("first", sorted(second_pins - first_pins)), ("second", sorted(first_pins - second_pins))):
        if missing:
            reasons.append(f"{pins(len(missing))} missing in the {label} ({' '.join(missing[:5])})")
    supplies = sum(1 for pin in first["pins"].values() if pin["use"] in ("POWER", "GROUND"))
    print(f"pins        {len(first_pins)} and {len(second_pins)}, {len(first_pins & second_pins)} in both; "
          f"{supplies} supply pins in the first")

    kinds, moved, compared = [], [], 0
    for pin in sorted(first_pins & second_pins):
        one, other = first["pins"][pin], second["pins"][pin]
        if (one["direction"], one["use"]) != (other["direction"], other["use"]):
            kinds.append(pin)
            print(f"DIFF pin {pin}: {one['direction']} {one['use']} against {other['direction']} {other['use']}")
        if supplies_by_name and one["use"] in ("POWER", "GROUND"):
            print(f"pin {pin}: {len(one['shapes'])} and {len(other['shapes'])} shapes (not compared)")
            continue
        compared += len(one["shapes"])
        only_first = Counter(one["shapes"]) - Counter(other["shapes"])
        only_second = Counter(other["shapes"]) - Counter(one["shapes"])
        if only_first or only_second:
            moved.append(pin)
            for label, shapes in (("first", only_first), ("second", only_second)):
                for shape in sorted(shapes.elements())[:4]:
                    print(f"DIFF pin {pin}: {text(shape)} only in the {label}")
    if kinds:
        reasons.append(f"{pins(len(kinds))} with another direction or use ({' '.join(kinds[:5])})")
    if moved:
        reasons.append(f"{pins(len(moved))} with other shapes ({' '.join(moved[:5])})")
    print(f"pin shapes  {compared} of the first compared, {pins(len(moved))} with other shapes")

    for label, macro in (("first", first), ("second", second)):
        layers = Counter(shape[0] for shape in macro["obs"])
        print(f"OBS         {len(macro['obs'])} shapes on {len(layers)} layers in the {label} (not compared)")
    return reasons


def main():
    arguments = sys.argv[1:]
    supplies_by_name = "--supplies-by-name" in arguments
    arguments = [argument for argument in arguments if argument != "--supplies-by-name"]
    if len(arguments) != 2:
        print("usage: compare_lef.py [--supplies-by-name] FIRST.lef SECOND.lef", file=sys.stderr)
        sys.exit(2)
    print(f"first       {arguments[0]}")
    print(f"second      {arguments[1]}")
    try:
        reasons = compare(arguments[0], arguments[1], supplies_by_name)
    except Failure as error:
        reasons = [str(error)]
    except (IndexError, ValueError) as error:
        reasons = [f"unparsed LEF ({error})"]
    if reasons:
        print(f"LEF COMPARE FAIL {'; '.join(reasons)}")
        sys.exit(1)
    print("LEF COMPARE PASS")


if __name__ == "__main__":
    main()
