#!/usr/bin/env python3
# ============================================================================
# check_top_floorplan.py : top's macro channels and port sides
# ============================================================================

import re
import sys

CHANNEL_LIMIT_UM = 12.0

# Port sides of the floorplan, by name prefix
SIDES = [
    ("reg_", "west"), ("csr_", "west"),
    ("ds_", "west"), ("dsin_", "west"),
    ("us_", "west"), ("usin_", "west"),
    ("bf_", "east"), ("rp_", "east"),
    ("core_", "south"), ("scan_", "south"),
]


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes


def read_def(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    macros = []
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", components):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = float(x) / units, float(y) / units
        macros.append((name, x0, y0, x0 + width, y0 + height))

    pins = []
    block = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)
    for entry in block.split("\n    - ")[1:]:
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        name = entry.split()[0]
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        if not placed:
            pins.append((name, None, None))
            continue
        pins.append((name, float(placed.group(1)) / units, float(placed.group(2)) / units))
    return die, macros, pins


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 0


def channels(macros):
    """Gaps between facing macros with no other macro between them."""
    found = []
    for a in macros:
        for b in macros:
            if a is b:
                continue
            # b east of a
            if b[1] >= a[3] and overlap(a[2], a[4], b[2], b[4]):
                between = [m for m in macros if m not in (a, b)
                           and m[1] >= a[3] and m[3] <= b[1] and overlap(a[2], a[4], m[2], m[4])]
                if not between:
                    found.append((a[0], b[0], b[1] - a[3]))
            # b north of a
            if b[2] >= a[4] and overlap(a[1], a[3], b[1], b[3]):
                between = [m for m in macros if m not in (a, b)
                           and m[2] >= a[4] and m[4] <= b[2] and overlap(a[1], a[3], m[1], m[3])]
                if not between:
                    found.append((a[0], b[0], b[2] - a[4]))
    return found


def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    if len(sys.argv) < 3:
        print("usage: check_top_floorplan.py TOP.def MACRO.lef...", file=sys.stderr)
        return 2
    sizes = read_sizes(sys.argv[2:])
    die, macros, pins = read_def(sys.argv[1], sizes)
    failures = 0

    # Macro channels
    if not macros:
        print("FAIL  no macro of the given LEFs is placed")
        failures += 1
    widest = 0.0
    for first, second, gap in channels(macros):
        widest = max(widest, gap)
        if gap > CHANNEL_LIMIT_UM:
            print(f"FAIL  channel {first} to {second} is {gap:.2f} um")
            failures += 1
    print(f"{'ok  ' if widest <= CHANNEL_LIMIT_UM else 'FAIL'}  widest macro channel {widest:.2f} um "
          f"(limit {CHANNEL_LIMIT_UM:.0f}), {len(macros)} macros")

    # Port sides
    wrong = 0
    for name, x, y in pins:
        expected = next((side for prefix, side in SIDES if name.startswith(prefix)), None)
        if expected is None:
            print(f"FAIL  port {name} has no planned side")
            wrong += 1
            continue
        if x is None:
            print(f"FAIL  port {name} is not placed")
            wrong += 1
            continue
        side = side_of(x, y, die)
        if side != expected:
            print(f"FAIL  port {name} on the {side} edge, planned {expected}")
            wrong += 1
    if not pins:
        print("FAIL  no signal port found")
        wrong += 1
    print(f"{'ok  ' if wrong == 0 else 'FAIL'}  {len(pins) - wrong} of {len(pins)} ports on their planned sides")
    failures += wrong

    print(f"FIGURE top_widest_channel_um {widest:.2f}")
    print("TOP FLOORPLAN PASS" if failures == 0 else f"TOP FLOORPLAN FAIL ({failures})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
