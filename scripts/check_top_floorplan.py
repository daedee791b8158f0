#!/usr/bin/env python3
# ============================================================================
# check_top_floorplan.py : top's outline, macro channels and pin edges
# ============================================================================

import re
import sys

CHANNEL_LIMIT_UM = 12.0
DIE_TOLERANCE_UM = 0.001
CLOCK_OFFSET_UM  = 5.0
PARTITION_MASTER = "ecr_canceller"
RING_MASTER      = "fakeram7_2048x39"

# Flow settings read, all but DIE_AREA optional
SETTINGS_READ = ("DIE_AREA", "TOP_DIE_AREA_MAX", "TOP_ASPECT_MIN", "TOP_ASPECT_MAX")

# Port sides of the floorplan, by name prefix
SIDES = [
    ("reg_", "west"), ("csr_", "west"),
    ("ds_", "west"), ("dsin_", "west"),
    ("us_", "west"), ("usin_", "west"),
    ("bf_", "east"), ("rp_", "east"),
    ("core_", "south"), ("scan_", "south"),
]


def read_settings(paths):
    settings = {}
    problems = []
    for path in paths:
        with open(path) as config:
            for number, line in enumerate(config, 1):
                plain = re.match(r"export\s+([A-Z][A-Z0-9_]*)\s*=\s*(.*?)\s*$", line)
                if plain:
                    settings[plain.group(1)] = plain.group(2)
                    continue
                # A setting that this check reads, given in another form, would
                # be passed over unseen, so it is refused.
                other = re.match(r"\s*(?:override\s+)?(?:export\s+)?(%s)\s*[:?+!]?=" % "|".join(SETTINGS_READ), line)
                if other:
                    problems.append(f"{path}:{number} sets {other.group(1)} in a form other than export NAME = VALUE")
    return settings, problems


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
        macros.append((name, x0, y0, x0 + width, y0 + height, master))

    pins = []
    block = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)
    for entry in block.split("\n    - ")[1:]:
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        name = entry.split()[0]
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        if not placed:
            pins.append((name, None, None, None))
            continue
        # Shapes count at their largest extent, whatever the pin's orientation.
        extent = max((abs(float(v)) for shape in re.findall(r"LAYER \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
                      for v in shape), default=0.0)
        x, y = float(placed.group(1)) / units, float(placed.group(2)) / units
        pins.append((name, x, y, y + extent / units))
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


def verdict(passed, message):
    print(f"{'ok  ' if passed else 'FAIL'}  {message}")
    return 0 if passed else 1


def numbers(settings, name, count):
    """Values of a setting, None if unset; ValueError if not count numbers."""
    if name not in settings:
        return None
    values = [float(v) for v in settings[name].split()]
    if len(values) != count:
        raise ValueError
    return values


def main():
    # Settings files (.mk) are read in the order given, so a variant's file
    # follows config.mk and overrides it.
    arguments = sys.argv[1:]
    configs = [a for a in arguments[1:] if a.endswith(".mk")]
    lefs = [a for a in arguments[1:] if a.endswith(".lef")]
    if not configs or not lefs or len(configs) + len(lefs) != len(arguments) - 1:
        print("usage: check_top_floorplan.py TOP.def CONFIG.mk [VARIANT.mk] MACRO.lef...", file=sys.stderr)
        return 2
    settings, problems = read_settings(configs)
    sizes = read_sizes(lefs)
    die, macros, pins = read_def(arguments[0], sizes)
    failures = 0
    for problem in problems:
        failures += verdict(False, problem)

    # Die against its settings
    width, height = die[2] - die[0], die[3] - die[1]
    area, aspect = width * height, width / height
    targets = {}
    for name in SETTINGS_READ:
        try:
            targets[name] = numbers(settings, name, 4 if name == "DIE_AREA" else 1)
        except ValueError:
            failures += verdict(False, f"{name} = {settings[name]} is not a number setting")
            targets[name] = None
    planned = targets["DIE_AREA"]
    if planned is None:
        failures += verdict(False, f"no DIE_AREA read from {' '.join(configs)}")
    else:
        matches = all(abs(a - b) <= DIE_TOLERANCE_UM for a, b in zip(die, planned))
        corners = " ".join(f"{v:g}" for v in die)
        if matches:
            verdict(True, f"die {corners} as DIE_AREA ({width:.2f} x {height:.2f} um)")
        else:
            failures += verdict(False, f"die {corners} differs from DIE_AREA {settings['DIE_AREA']}")

    # Outline targets
    area_max = targets["TOP_DIE_AREA_MAX"]
    if "TOP_DIE_AREA_MAX" not in settings:
        print(f"note  die area {area:.0f} um2 not judged, TOP_DIE_AREA_MAX not set")
    elif area_max:
        small = area <= area_max[0]
        failures += verdict(small, f"die area {area:.0f} um2 {'within' if small else 'over'} {area_max[0]:g} "
                                   f"(TOP_DIE_AREA_MAX)")
    aspect_min, aspect_max = targets["TOP_ASPECT_MIN"], targets["TOP_ASPECT_MAX"]
    if "TOP_ASPECT_MIN" not in settings and "TOP_ASPECT_MAX" not in settings:
        print(f"note  aspect {aspect:.3f} not judged, TOP_ASPECT_MIN and TOP_ASPECT_MAX not set")
    elif aspect_min or aspect_max:
        low = aspect_min[0] if aspect_min else 0.0
        high = aspect_max[0] if aspect_max else float("inf")
        if aspect_min and aspect_max:
            bounds = f"{low:g} to {high:g} (TOP_ASPECT_MIN, TOP_ASPECT_MAX)"
        elif aspect_min:
            bounds = f"at least {low:g} (TOP_ASPECT_MIN, no TOP_ASPECT_MAX)"
        else:
            bounds = f"at most {high:g} (TOP_ASPECT_MAX, no TOP_ASPECT_MIN)"
        inside = low <= aspect <= high
        failures += verdict(inside, f"aspect {aspect:.3f} {'within' if inside else 'outside'} {bounds}")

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
    planned_side = {}
    for name, x, y, top in pins:
        expected = next((side for prefix, side in SIDES if name.startswith(prefix)), None)
        planned_side[name] = expected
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

    # East ports under the partitions, west ports under the ring bank
    for side, master, region in (("east", PARTITION_MASTER, "the lowest partition"),
                                 ("west", RING_MASTER, "the ring bank")):
        bottoms = [m[2] for m in macros if m[5] == master]
        if not bottoms:
            failures += verdict(False, f"no {master} placed, so {side} ports cannot be held under {region}")
            continue
        edge = min(bottoms)
        placed = [(name, top) for name, x, y, top in pins if planned_side[name] == side and x is not None]
        above = [(name, top) for name, top in placed if top >= edge]
        for name, top in above:
            failures += verdict(False, f"port {name} reaches {top:.2f} um, above {region} "
                                       f"(south edge {edge:.2f} um)")
        highest = max((top for name, top in placed), default=0.0)
        if not placed:
            failures += verdict(False, f"no placed {side} port")
        elif not above:
            verdict(True, f"{len(placed)} {side} ports under {region}, highest at {highest:.2f} um "
                          f"(south edge {edge:.2f} um)")

    # Clock pin at the middle of the south edge
    clock = next((p for p in pins if p[0] == "core_clk" and p[1] is not None), None)
    if clock is None:
        failures += verdict(False, "core_clk is not placed")
    else:
        offset = abs(clock[1] - (die[0] + die[2]) / 2)
        failures += verdict(offset <= CLOCK_OFFSET_UM, f"core_clk {offset:.2f} um from the middle of the south "
                                                       f"edge (limit {CLOCK_OFFSET_UM:.0f})")

    print(f"FIGURE top_die_width_um {width:.3f}")
    print(f"FIGURE top_die_height_um {height:.3f}")
    print(f"FIGURE top_die_area_um2 {area:.0f}")
    print(f"FIGURE top_aspect {aspect:.3f}")
    print(f"FIGURE top_widest_channel_um {widest:.2f}")
    print("TOP FLOORPLAN PASS" if failures == 0 else f"TOP FLOORPLAN FAIL ({failures})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
