#!/usr/bin/env python3
"""Cones of the changed registers in a netlist mapped without clock gates, as a Tcl list for
flow/v1_3/eco_patch.tcl. Generated files say so in their first line."""
import re
import sys

netlist_path, list_path, output_path = sys.argv[1:4]
text = open(netlist_path).read()

module = re.search(r"module\s+bluestem_pcc\s*\((.*?)\);(.*?)endmodule", text, re.S)
if not module:
    raise SystemExit("no module bluestem_pcc in " + netlist_path)
body = module.group(2)


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return re.sub(r"\s+\[", "[", net).strip()


# declared vectors, so that a whole vector in an assignment can be split into bits
vectors = {}
for width, names in re.findall(r"^\s*(?:wire|input|output|inout)\s+\[(\d+:\d+)\]\s*([^;]+);", body, re.M):
    high, low = map(int, width.split(":"))
    for name in names.split(","):
        vectors[clean(name)] = (high, low)


def bits(side):
    side = side.strip()
    if side.startswith("{"):
        side = side[1:-1]
    result = []
    for part in side.split(","):
        part = clean(part)
        span = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", part)
        if span:
            high, low = int(span.group(2)), int(span.group(3))
            step = -1 if high >= low else 1
            result += ["%s[%d]" % (span.group(1), index) for index in range(high, low + step, step)]
        elif part in vectors:
            high, low = vectors[part]
            step = -1 if high >= low else 1
            result += ["%s[%d]" % (part, index) for index in range(high, low + step, step)]
        else:
            result.append(part)
    return result


# ports, bit by bit
inputs = set()
widths = {}
for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
    for name in names.split(","):
        name = clean(name)
        if direction != "input":
            continue
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for index in range(min(high, low), max(high, low) + 1):
                inputs.add("%s[%d]" % (name, index))
        else:
            inputs.add(name)

# nets joined by assignments: each left bit reads its right bit
alias = {}
for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
    left_bits, right_bits = bits(left), bits(right)
    if len(left_bits) != len(right_bits):
        raise SystemExit("unequal sides in assign " + left)
    for left_net, right_net in zip(left_bits, right_bits):
        alias[left_net] = right_net


def resolve(net):
    seen = set()
    while net in alias and net not in seen:
        seen.add(net)
        net = alias[net]
    return net


SEQUENTIAL = re.compile(r"^(sg13g2_(sdf|df|dl|slgcp|lgcp|sighold)|RM_)")
TIE = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

# ABC's buffers are left out, as the frozen flow removes them at the floorplan, so each buffered net
# reads its source; the ECO's repair buffers what needs it
instances = re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", body, re.S | re.M)
for master, name, pins in instances:
    if re.fullmatch(r"sg13g2_buf_\d+", master):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        alias[clean(pins["X"])] = clean(pins["A"])

cells = {}
driver = {}
for master, name, pins in instances:
    if re.fullmatch(r"sg13g2_buf_\d+", master):
        continue
    name = clean(name)
    connections = []
    for pin, net in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", pins):
        if not net.strip():
            continue
        if master.startswith("RM_"):
            for bit in bits(net):
                if pin.endswith("DOUT"):
                    driver[resolve(bit)] = name
            continue
        net = resolve(clean(net))
        connections.append((pin, net))
        if pin in OUTPUTS:
            driver[net] = name
    cells[name] = (master, connections)

# registers by their output net
register_of = {}
for name, (master, connections) in cells.items():
    if SEQUENTIAL.match(master) and not master.startswith("sg13g2_slgcp") and not master.startswith("sg13g2_lgcp"):
        for pin, net in connections:
            if pin == "Q":
                register_of[net] = name

patterns = []
for line in open(list_path):
    line = line.strip()
    if line and not line.startswith("#"):
        patterns.append(line)
changed = []
for pattern in patterns:
    expression = re.compile("^" + re.escape(pattern).replace(r"\*", r"[^.]*") + "$")
    matched = sorted(net for net in register_of if expression.match(net))
    if not matched:
        raise SystemExit("no register of the patched netlist matches " + pattern)
    changed += matched

# where each register's clock comes from: a gate's instance, or a clock port
def clock_source(net):
    net = resolve(net)
    for _ in range(64):
        if net in inputs:
            return "port:" + net
        name = driver.get(net)
        if name is None:
            raise SystemExit("clock net %s has no driver" % net)
        master, connections = cells[name]
        if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
            return name
        pins = dict(connections)
        if "A" not in pins:
            raise SystemExit("clock net %s comes from %s (%s)" % (net, name, master))
        net = pins["A"]
    raise SystemExit("clock of %s not traced" % net)


def reference(net):
    if net in inputs:
        return "port:" + net
    return net


needed = {}


def visit(net):
    if net in inputs or net in register_of:
        return
    name = driver.get(net)
    if name is None:
        # a macro output or an undriven net: the ECO script must find it in the database
        return
    if name in needed:
        return
    master, connections = cells[name]
    if SEQUENTIAL.match(master):
        return
    needed[name] = (master, connections)
    if master in TIE:
        return
    for pin, input_net in connections:
        if pin not in OUTPUTS:
            visit(input_net)


registers = []
for net in changed:
    name = register_of[net]
    master, connections = cells[name]
    pins = dict(connections)
    visit(pins["D"])
    others = [(pin, value) for pin, value in connections if pin not in ("CLK", "Q")]
    for pin, value in others:
        if pin != "D":
            visit(value)
    registers.append((net, name, master, clock_source(pins["CLK"]), others))

with open(output_path, "w") as out:
    out.write("# generated by flow/v1_3/patch_cones.py from %s and %s\n" % (netlist_path, list_path))
    out.write("set patch_cells {\n")
    for name in sorted(needed):
        master, connections = needed[name]
        refs = " ".join("{%s} {%s}" % (pin, reference(net)) for pin, net in connections)
        out.write("  {{%s} %s {%s}}\n" % (name, master, refs))
    out.write("}\n")
    out.write("set patch_registers {\n")
    for net, name, master, clock, others in registers:
        refs = " ".join("{%s} {%s}" % (pin, reference(value)) for pin, value in others)
        out.write("  {{%s} {%s} %s {%s} {%s}}\n" % (net, name, master, clock, refs))
    out.write("}\n")
print("%d changed registers, %d cells in their cones" % (len(registers), len(needed)))
