#!/usr/bin/env python3
"""Transitions and high time of each net of the final netlist over one window, from a VCD dump.

The simulation of the netlist dumps every wire and port of the block from the window's start.
A bus is dumped as one variable and read bit by bit. Escaped names keep their dots and brackets
(a.b[0]) and carry no range of their own.
"""

import argparse
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def plain(name):
    return name.replace("\\", "")


def bit_names(reference, width, bits):
    if width == 1:
        return [reference if bits is None else f"{reference}[{bits[0]}]"]
    if bits is None:
        sys.exit(f"activity: {reference}: {width} bits and no range")
    left, right = bits
    step = -1 if left > right else 1
    names = [f"{reference}[{index}]" for index in range(left, right + step, step)]
    if len(names) != width:
        sys.exit(f"activity: {reference}: range [{left}:{right}] against {width} bits")
    return names


def read_header(dump, scope):
    """Bits of every variable of the scope, by identifier code, and the tick in ns."""
    tick = None
    path = []
    codes = {}
    words = []
    for line in dump:
        words += line.split()
        if not words or words[-1] != "$end":
            continue
        keyword = words[0]
        if keyword == "$timescale":
            match = re.fullmatch(r"(\d+)\s*([munpf]?s)", "".join(words[1:-1]))
            if not match:
                sys.exit(f"activity: timescale not understood: {' '.join(words)}")
            tick = int(match.group(1)) * UNITS[match.group(2)]
        elif keyword == "$scope":
            path.append(words[2])
        elif keyword == "$upscope":
            path.pop()
        elif keyword == "$var" and ".".join(path) == scope:
            width, code, reference = int(words[2]), words[3], words[4]
            bits = None
            range_text = "".join(words[5:-1])
            if range_text:
                match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", range_text)
                if not match:
                    sys.exit(f"activity: range not understood: {' '.join(words)}")
                bits = (int(match.group(1)), int(match.group(2) or match.group(1)))
            codes.setdefault(code, []).append(bit_names(plain(reference), width, bits))
        elif keyword == "$enddefinitions":
            if tick is None:
                sys.exit("activity: no timescale before the definitions end")
            return tick, codes
        words = []
    sys.exit("activity: the dump ends in its header")


def read_changes(dump, codes, tick, start_ns, end_ns):
    """Per bit: transitions and high time in ns over [start_ns, end_ns)."""
    index = {code: position for position, code in enumerate(codes)}
    width = [len(aliases[0]) for aliases in codes.values()]
    value = [None] * len(codes)
    since = [start_ns] * len(codes)
    transitions = [[0] * bits for bits in width]
    high = [[0.0] * bits for bits in width]
    now = None
    first = None
    last = None

    def change(position, new):
        old = value[position]
        if old is not None:
            elapsed = now - since[position]
            counts = transitions[position]
            times = high[position]
            for bit in range(width[position]):
                if old[bit] == "1":
                    times[bit] += elapsed
                if old[bit] != new[bit]:
                    counts[bit] += 1
        value[position] = new
        since[position] = now

    for number, line in enumerate(dump, 1):
        kind = line[:1]
        if kind == "0" or kind == "1":
            position = index.get(line[1:].rstrip("\n"))
            if position is None:
                continue
            old = value[position]
            if old is not None:
                if old == "1":
                    high[position][0] += now - since[position]
                if old != kind:
                    transitions[position][0] += 1
            value[position] = kind
            since[position] = now
        elif kind == "#":
            now = int(line[1:]) * tick
            if first is None:
                first = now
            last = now
            if now >= end_ns:
                sys.exit(f"activity: change at {now:.3f} ns, at or after the window's end {end_ns:.3f} ns")
        elif kind == "b":
            bits, _, code = line[1:].rstrip("\n").partition(" ")
            position = index.get(code)
            if position is None:
                continue
            if not set(bits) <= {"0", "1"}:
                sys.exit(f"activity: line {number}: unknown value: {line.strip()}")
            change(position, bits.rjust(width[position], "0")[-width[position]:])
        elif line.strip() and not line.startswith("$"):
            sys.exit(f"activity: line {number} not understood: {line.strip()}")
    if first is None:
        sys.exit("activity: the dump holds no value")
    if abs(first - start_ns) > tick:
        sys.exit(f"activity: the dump starts at {first:.3f} ns, not at the window's start {start_ns:.3f} ns")

    # the state of each bit holds from its last change to the window's end
    missing = [code for code, position in index.items() if value[position] is None]
    if missing:
        sys.exit(f"activity: {len(missing)} variables without a value, first {codes[missing[0]][0][0]}")
    now = end_ns
    for position in range(len(codes)):
        change(position, value[position])
    return {code: (transitions[position], high[position]) for code, position in index.items()}, last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True, help="dump of the block, opened at the window's start")
    parser.add_argument("--scope", required=True, help="block instance in the simulation, dotted")
    parser.add_argument("--start", required=True, type=float, help="window start, ns")
    parser.add_argument("--end", required=True, type=float, help="window end, ns")
    parser.add_argument("--targets", required=True, help="lines of: net NAME PIN...")
    parser.add_argument("--out", required=True, help="lines of: NET TRANSITIONS DUTY")
    args = parser.parse_args()

    try:
        with open(args.vcd, errors="replace") as dump:
            tick, codes = read_header(dump, args.scope)
            bits, last = read_changes(dump, codes, tick, args.start, args.end)
    except OSError as error:
        sys.exit(f"activity: {error}")

    # every bit of every alias of a code takes that code's activity
    activity = {}
    for code, aliases in codes.items():
        transitions, high = bits[code]
        for names in aliases:
            for bit, name in enumerate(names):
                activity[name] = (transitions[bit], high[bit])

    span = args.end - args.start
    found = 0
    total = 0
    high_sum = 0.0
    missing = []
    with open(args.targets) as targets, open(args.out, "w") as out:
        for line in targets:
            kind, net, *pins = line.split()
            if kind != "net":
                sys.exit(f"activity: {args.targets}: line not understood: {line.strip()}")
            if plain(net) not in activity:
                missing.append(plain(net))
                continue
            count, high_ns = activity[plain(net)]
            found += 1
            total += count
            high_sum += high_ns
            out.write(f"{net} {count} {high_ns / span:.6f}\n")

    print(f"activity: {len(activity)} dumped bits in {args.scope}, {found} of {found + len(missing)} nets found, "
          f"{total} transitions, mean duty {high_sum / span / max(found, 1):.4f}, last change at {last:.3f} ns")
    if missing:
        print(f"activity: no dump for {len(missing)} nets, first {', '.join(missing[:4])}")


if __name__ == "__main__":
    main()
