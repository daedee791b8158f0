#!/usr/bin/env python3
# ============================================================================
# eco_splice.py : splice an ECO's routed nets into the start DEF
# ============================================================================

import re
import sys

CHANGED_LAYERS = {"M1", "M2", "M3", "M4", "V1", "V2", "V3"}
VIA_LAYERS = {
    "VIA12": ("M1", "V1", "M2"),
    "VIA23": ("M2", "V2", "M3"),
    "VIA34": ("M3", "V3", "M4"),
    "VIA45": ("M4", "V4", "M5"),
    "VIA56": ("M5", "V5", "M6"),
    "VIA67": ("M6", "V6", "M7"),
    "VIA78": ("M7", "V7", "M8"),
    "VIA89": ("M8", "V8", "M9"),
}


def fail(message):
    print(f"SPLICE FAIL: {message}")
    sys.exit(1)


def section(text, name):
    start = re.search(rf"^{name} (\d+) ;\s*$", text, re.M)
    end = re.search(rf"^END {name}\s*$", text, re.M)
    if not start or not end:
        fail(f"no {name} section")
    return start, end


def net_entries(text):
    start, end = section(text, "NETS")
    body = text[start.end():end.start()]
    entries = {}
    for match in re.finditer(r"^    - (\S+) .*?;[ \t]*$", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
    if len(entries) != int(start.group(1)):
        fail(f"NETS holds {len(entries)} nets, its header says {start.group(1)}")
    return entries


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def statements(entry):
    if "+ ROUTED" not in entry:
        return []
    routing = entry[entry.index("+ ROUTED") + len("+ ROUTED"):]
    routing = re.split(r"\s\+ (?!ROUTED)", routing)[0]
    parts = re.split(r"\bNEW\b", routing)
    return [" ".join(part.split()).rstrip(" ;") for part in parts if part.strip()]


def layers(statement):
    words = statement.split()
    found = {words[0]}
    for word in words:
        if word in VIA_LAYERS:
            found.update(VIA_LAYERS[word])
        elif word.startswith("VIA"):
            fail(f"via {word} has no known layers")
    return found


def length(statement):
    points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement)
    total = 0
    last = None
    for x, y in points:
        if last is not None:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            total += abs(x - last[0]) + abs(y - last[1])
        else:
            x, y = int(x), int(y)
        last = (x, y)
    return total


def main():
    if len(sys.argv) != 7:
        fail("usage: eco_splice.py START_DEF SCRATCH_DEF SPLICE_LIST SPARES_CSV OUT_DEF RECORD")
    start_def, scratch_def, splice_list, spares_csv, out_def, record_file = sys.argv[1:]
    start_text = open(start_def).read()
    scratch_text = open(scratch_def).read()
    start_nets = net_entries(start_text)
    scratch_nets = net_entries(scratch_text)
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", start_text, re.M).group(1))

    kinds = {}
    for line in open(splice_list):
        words = line.split()
        if words:
            kinds[words[1]] = words[0]
    if not kinds:
        fail(f"{splice_list} names no net")

    # Expected pins of every touched net, from the start and the list
    rows = [line.strip().split(",") for line in open(spares_csv)][1:]
    rows = [row for row in rows if len(row) == 3]
    moves = {}
    for instance, pin, net in rows:
        key = (instance.replace("[", "\\[").replace("]", "\\]"), pin)
        moves[key] = net
    expected = {}
    for name, entry in start_nets.items():
        for pin in connections(entry):
            target = moves.get(pin, name)
            expected.setdefault(target, []).append(pin)
    # Pins open in the start DEF, such as spare outputs, join their net.
    placed = {p for pins in expected.values() for p in pins}
    for pin, net in moves.items():
        if pin not in placed:
            expected.setdefault(net, []).append(pin)

    record = open(record_file, "w")
    record.write("# net  kind  pins  statements kept/added/removed  wire um before/after  layers changed\n")
    changed = set()
    text = start_text
    added_entries = []
    for name, kind in kinds.items():
        if name not in scratch_nets:
            fail(f"{name} is not in the scratch DEF")
        new_entry = scratch_nets[name]
        if connections(new_entry) != sorted(expected.get(name, [])):
            fail(f"{name} has other pins in the scratch DEF than the start DEF and the list give")
        old_entry = start_nets.get(name, "")
        old = statements(old_entry)
        new = statements(new_entry)
        kept = [s for s in old if s in new]
        gone = [s for s in old if s not in new]
        added = [s for s in new if s not in old]
        if kind == "extended" and name.startswith("clknet_") and gone:
            fail(f"clock net {name} lost {len(gone)} of its wiring statements; it must keep them")
        net_layers = set()
        for statement in gone + added:
            net_layers |= layers(statement)
        changed |= net_layers
        wire_before = sum(length(s) for s in old) / dbu
        wire_after = sum(length(s) for s in new) / dbu
        record.write(f"{name}  {kind}  {len(connections(new_entry))}  {len(kept)}/{len(added)}/{len(gone)}  "
                     f"{wire_before:.2f}/{wire_after:.2f}  {','.join(sorted(net_layers))}\n")
        if old_entry:
            text = text.replace(old_entry, new_entry, 1)
        else:
            added_entries.append(new_entry)

    # The untouched nets must come through as they were.
    untouched = [n for n in start_nets if n not in kinds]
    if added_entries:
        start, end = section(text, "NETS")
        count = int(start.group(1)) + len(added_entries)
        text = text[:end.start()] + "".join(entry + "\n" for entry in added_entries) + text[end.start():]
        text = text.replace(start.group(0), f"NETS {count} ;", 1)
    out_nets = net_entries(text)
    for name in untouched:
        if out_nets[name] != start_nets[name]:
            fail(f"untouched net {name} changed in the splice")

    # Only the vias of the LEF or of the start DEF may be used.
    known = set(VIA_LAYERS)
    vias_start, vias_end = (re.search(r"^VIAS \d+ ;", start_text, re.M), re.search(r"^END VIAS", start_text, re.M))
    if vias_start and vias_end:
        known |= set(re.findall(r"^    - (\S+)", start_text[vias_start.end():vias_end.start()], re.M))
    for name in kinds:
        for statement in statements(out_nets[name]):
            for word in statement.split():
                if word.startswith("VIA") and word not in known:
                    fail(f"{name} uses via {word}, which the start DEF does not define")

    outside = changed - CHANGED_LAYERS
    record.write(f"# layers changed: {','.join(sorted(changed))}\n")
    record.close()
    if outside:
        fail(f"layers {','.join(sorted(outside))} changed, outside {','.join(sorted(CHANGED_LAYERS))}")
    open(out_def, "w").write(text)

    # For the picture, the layout with only the touched nets
    start, end = section(text, "NETS")
    picture = text[:start.start()] + f"NETS {len(kinds)} ;\n" \
        + "".join(out_nets[name] + "\n" for name in kinds) + text[end.start():]
    special_start, special_end = section(picture, "SPECIALNETS")
    picture = picture[:special_start.start()] + picture[special_end.end() + 1:]
    open(out_def.replace(".def", "_touched.def"), "w").write(picture)
    print(f"SPLICE PASS: {len(kinds)} nets spliced, layers changed {','.join(sorted(changed))}")


if __name__ == "__main__":
    main()
