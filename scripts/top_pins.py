#!/usr/bin/env python3
# ============================================================================
# top_pins.py : outline and port shapes of a block's LEF
# ============================================================================

"""Usage:
    top_pins.py table LEF            print the outline and port shapes
    top_pins.py compare LEF TABLE    compare a LEF with a table printed before

A port shape is a rectangle of a signal pin that touches the outline, and
every rectangle of a supply pin. The writer of the abstract also adds the
pieces of routing that overlap a signal pin, which follow the layout and are
counted apart.
"""

import re
import sys


def fail(message):
    print(f"PINS FAIL: {message}")
    sys.exit(1)


def read_lef(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    routing = 0
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        supply = re.search(r"USE\s+(POWER|GROUND)", body) is not None
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    fail(f"pin {name}: a rectangle without a layer")
                box = tuple(round(float(value), 3) for value in words[1:5])
                on_edge = (box[0] <= 0.0 or box[1] <= 0.0 or
                           box[2] >= round(width, 3) or box[3] >= round(height, 3))
                if on_edge or supply:
                    shapes.append((layer,) + box)
                else:
                    routing += 1
        if not shapes:
            fail(f"pin {name} has no shape on the outline")
        pins[name] = (direction.group(1) if direction else "-", sorted(shapes))
    if not pins:
        fail(f"no pins in {path}")
    return (round(width, 3), round(height, 3)), pins, routing


def table_lines(outline, pins):
    lines = [f"outline {outline[0]:.3f} {outline[1]:.3f}"]
    for name in sorted(pins):
        direction, shapes = pins[name]
        for shape in shapes:
            layer, *box = shape
            lines.append(f"pin {name} {direction} {layer} " + " ".join(f"{value:.3f}" for value in box))
    return lines


def main(argv):
    if len(argv) == 3 and argv[1] == "table":
        outline, pins, _ = read_lef(argv[2])
        print("\n".join(table_lines(outline, pins)))
        return 0
    if len(argv) != 4 or argv[1] != "compare":
        print(__doc__, file=sys.stderr)
        return 2

    outline, pins, routing = read_lef(argv[2])
    try:
        with open(argv[3]) as handle:
            expected = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {argv[3]}: {error}")
    if not expected:
        fail(f"no entries in {argv[3]}")
    found = table_lines(outline, pins)

    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    print(f"outline {outline[0]:.3f} x {outline[1]:.3f} um, {len(pins)} pins, "
          f"{len(found) - 1} port shapes, {routing} routing pieces on pins not compared")
    print(f"FIGURE top_pins {len(pins)}")
    for line in missing[:10]:
        print(f"  only in the table: {line}")
    for line in extra[:10]:
        print(f"  only in the LEF:   {line}")
    if missing or extra:
        fail(f"{len(missing)} entries of the table differ from the LEF, {len(extra)} entries of the LEF are new")
    print("PINS PASS: outline, pin names, directions, layers and port shapes equal the table")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
