# ============================================================================
# eco_cone.py : changed logic cone between two synthesized netlists
# ============================================================================

"""Usage: eco_cone.py stub OLD.v NEW.v OUT.v LEF...
       eco_cone.py cone OLD.v NEW.v CHECK.json OUT_TCL OUT_REPORT LEF...

Both netlists are flat and keep their register names. 'stub' writes the old
netlist with a flop for each new register, its data tied low, so that the
equivalence checker can pair every register by name. 'cone' takes the points
that the checker found to differ, and follows each back through the new
netlist to nets that the old one has too. Every net gets a structural
signature: the cell function (drive and threshold aside) and the signatures
of its inputs, down to registers, macros, ports and ties, with buffers
transparent. A new net whose signature the old netlist has is unchanged.
"""

import json
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|SDFH)")
CELL = re.compile(r"^(?P<function>[A-Za-z0-9]+?)(x\d+|xp\d+)(_[A-Za-z0-9]+)?_ASAP7_75t_(R|L|SL)$")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def name_of(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, directions):
    """Instances as {name: (master, {pin: net})}, ports as {name: direction}."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for base in names.split(","):
            base = base.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{base}[{bit}]"] = direction
            else:
                ports[base] = direction

    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*?)\);\s*$", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,\s*\.|\s*$)", connections, re.S):
            value = value.strip()
            if value.startswith("{"):
                bits = [name_of(bit) for bit in value.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif value:
                pins[pin] = name_of(value)
        instances[name_of(name)] = (master, pins)
    return ports, instances


def pin_direction(directions, master, pin):
    table = directions.get(master, {})
    if pin in table:
        return table[pin]
    base = pin.split("[")[0]
    if base in table:
        return table[base]
    for key, value in table.items():
        if key.split("[")[0] == base:
            return value
    raise SystemExit(f"eco_cone: no direction for {master}/{pin}")


def function_of(master):
    match = CELL.match(master)
    return match.group("function") if match else master


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, directions, table):
        self.ports, self.instances = read_netlist(path, directions)
        self.directions = directions
        self.table = table
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin_direction(directions, master, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.signature = {}

    def kind(self, name):
        master = self.instances[name][0]
        if master.startswith(("TIEHI", "TIELO")):
            return "tie"
        if master.startswith("BUF"):
            return "buffer"
        if SEQUENTIAL.match(master) or not CELL.match(master):
            return "state"
        return "gate"

    def inputs(self, name):
        master, pins = self.instances[name]
        return sorted((pin, net) for pin, net in pins.items()
                      if pin_direction(self.directions, master, pin) != "OUTPUT")

    def sign(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            if current not in self.driver:
                key = ("port", current) if self.ports.get(current) == "input" else ("open", current)
                self.signature[current] = self.table.setdefault(key, len(self.table))
                stack.pop()
                continue
            name, pin = self.driver[current]
            kind = self.kind(name)
            master = self.instances[name][0]
            if kind == "state":
                key = ("state", name, pin)
            elif kind == "tie":
                key = ("tie", master[:5])
            else:
                pending = [input_net for _, input_net in self.inputs(name) if input_net not in self.signature]
                if pending:
                    stack.extend(pending)
                    continue
                if kind == "buffer":
                    self.signature[current] = self.signature[self.inputs(name)[0][1]]
                    stack.pop()
                    continue
                function = CELL.match(master).group("function")
                key = ("gate", function, pin, tuple((p, self.signature[n]) for p, n in self.inputs(name)))
            self.signature[current] = self.table.setdefault(key, len(self.table))
            stack.pop()
        return self.signature[net]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def new_registers(old, new):
    return [name for name in sorted(new.instances)
            if new.kind(name) == "state" and name not in old.instances]


def write_stub(old_path, new, names, out_path):
    text = open(old_path).read()
    cells = ["  TIELOx1_ASAP7_75t_R eco_stub_tie (\n    .L(eco_stub_low)\n  );\n"]
    wires = ["  wire eco_stub_low;\n"]
    for index, name in enumerate(names):
        master, pins = new.instances[name]
        clock = pins["CLK"]
        cells.append(f"  {master} \\{name} (\n    .QN(eco_stub_q{index}),\n    .CLK({clock}),\n    .D(eco_stub_low)\n  );\n")
        wires.append(f"  wire eco_stub_q{index};\n")
    head = text.index("  wire ")
    tail = text.rindex("endmodule")
    with open(out_path, "w") as handle:
        handle.write(text[:head] + "".join(wires) + text[head:tail] + "".join(cells) + text[tail:])


def main():
    action = sys.argv[1]
    if action == "stub":
        old_path, new_path, out_path = sys.argv[2:5]
        directions = read_directions(sys.argv[5:])
        table = {}
        old = Netlist(old_path, directions, table)
        new = Netlist(new_path, directions, table)
        write_stub(old_path, new, new_registers(old, new), out_path)
        return
    old_path, new_path, check_path, out_tcl, out_report = sys.argv[2:7]
    directions = read_directions(sys.argv[7:])
    table = {}
    old = Netlist(old_path, directions, table)
    new = Netlist(new_path, directions, table)

    # Points that differ, as the equivalence check of the stubbed old netlist
    # against the new one found them. Only a full answer is taken.
    check = json.load(open(check_path))
    diagnosis = check["diagnosis"]
    if check["verdict"] != "NOT-EQUIVALENT" or diagnosis["undecided"] or \
            diagnosis["failing_found"] != len(check["comparison"]["differences"]) or \
            check["comparison"]["differences_truncated"]:
        raise SystemExit(f"eco_cone: the check gave no full list of differences ({check['verdict']})")
    differing = set()
    for difference in check["comparison"]["differences"]:
        point = difference["candidate"]
        if not point.endswith(":data"):
            raise SystemExit(f"eco_cone: a difference at {point}, which is no register input")
        differing.add(point[:-len(":data")])

    old_net_of = {}
    for net in sorted(set(old.driver) | set(old.loads)):
        old_net_of.setdefault(old.sign(net), net)

    # Data pins of changed registers, and registers that are new
    new_state = new_registers(old, new)
    reconnect = []
    for name in sorted(differing):
        if name in new_state:
            continue
        if name not in old.instances or "D" not in new.instances[name][1]:
            raise SystemExit(f"eco_cone: {name} differs but is no register of both netlists")
        if function_of(old.instances[name][0]) != function_of(new.instances[name][0]):
            raise SystemExit(f"eco_cone: {name} changed cell, {old.instances[name][0]} to {new.instances[name][0]}")
        reconnect.append((name, "D", new.instances[name][1]["D"]))
    missing = set(new_state) - differing
    if missing:
        raise SystemExit(f"eco_cone: new registers that the check did not list: {sorted(missing)[:5]}")

    # Cone: new gates back to unchanged nets
    cone = set()
    used_old = set()
    stack = [net for _, _, net in reconnect]
    for name in new_state:
        stack.extend(net for _, net in new.inputs(name))
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        signature = new.sign(net)
        if signature in old_net_of:
            used_old.add(net)
            continue
        if net not in new.driver:
            raise SystemExit(f"eco_cone: new net {net} has no driver")
        name, _ = new.driver[net]
        kind = new.kind(name)
        if kind == "state":
            continue
        if kind == "buffer":
            stack.append(new.inputs(name)[0][1])
            continue
        cone.add(name)
        stack.extend(input_net for _, input_net in new.inputs(name))

    def reference(net):
        """An unchanged net by its old name, a new one by its own."""
        while net in new.driver and new.kind(new.driver[net][0]) == "buffer" and new.driver[net][0] not in cone:
            net = new.inputs(new.driver[net][0])[0][1]
        signature = new.sign(net)
        if signature in old_net_of:
            old_net = old_net_of[signature]
            driver, pin = old.driver.get(old_net, ("", ""))
            return ("old", f"{{{old_net}}} {{{driver}}} {{{pin}}}")
        return ("new", net)

    # Old gates left without loads once the changed pins move to the cone
    loads = {net: set(sinks) for net, sinks in old.loads.items()}
    for name, pin, _ in reconnect:
        loads[old.instances[name][1][pin]].discard((name, pin))
    dead = set()
    stack = [old.instances[name][1][pin] for name, pin, _ in reconnect]
    while stack:
        net = stack.pop()
        if loads.get(net) or old.ports.get(net) == "output" or net not in old.driver:
            continue
        name, _ = old.driver[net]
        if name in dead or old.kind(name) in ("state", "tie"):
            continue
        outputs = [n for p, n in old.instances[name][1].items()
                   if pin_direction(directions, old.instances[name][0], p) == "OUTPUT"]
        if any(loads.get(n) or old.ports.get(n) == "output" for n in outputs):
            continue
        dead.add(name)
        for _, input_net in old.inputs(name):
            loads.get(input_net, set()).discard((name, None))
            loads[input_net] = {sink for sink in loads.get(input_net, set()) if sink[0] != name}
            stack.append(input_net)

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    def tcl_word(text):
        return "{" + text + "}"

    with open(out_tcl, "w") as handle:
        handle.write("# generated by scripts/eco_cone.py: the changed cone between two netlists\n")
        handle.write(f"# old {old_path}\n# new {new_path}\n")
        handle.write("set eco_cells {\n")
        for name in sorted(cone) + new_state:
            master, pins = new.instances[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if pin_direction(directions, master, pin) == "OUTPUT":
                    connections.append(f"{pin} new {tcl_word(net)}")
                else:
                    kind, ref = reference(net)
                    connections.append(f"{pin} {kind} {{{ref}}}")
            handle.write(f"  {{{tcl_word(name)} {master} {{{' '.join(connections)}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_reconnect {\n")
        for name, pin, net in reconnect:
            kind, ref = reference(net)
            handle.write(f"  {{{tcl_word(name)} {pin} {kind} {{{ref}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_dead {\n")
        for name in sorted(dead):
            handle.write(f"  {tcl_word(name)}\n")
        handle.write("}\n")

    functions = defaultdict(int)
    for name in cone:
        functions[CELL.match(new.instances[name][0]).group("function")] += 1
    with open(out_report, "w") as handle:
        handle.write(f"old netlist        {old_path}\n")
        handle.write(f"new netlist        {new_path}\n")
        handle.write(f"cells old / new    {len(old.instances)} / {len(new.instances)}\n")
        handle.write(f"new registers      {len(new_state)}\n")
        handle.write(f"changed pins       {len(reconnect)}\n")
        handle.write(f"new gates          {len(cone)}\n")
        handle.write(f"cone               {len(cone) + len(new_state)}\n")
        handle.write(f"dead old gates     {len(dead)}\n")
        handle.write(f"unchanged nets used {len(used_old)}\n")
        handle.write("gates by function  " + " ".join(f"{key}:{value}" for key, value in sorted(functions.items())) + "\n")
        for name in new_state:
            handle.write(f"new register       {name}\n")
        for name, pin, net in reconnect:
            handle.write(f"changed pin        {name}/{pin}\n")
    print(open(out_report).read(), end="")


if __name__ == "__main__":
    main()
