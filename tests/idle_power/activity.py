#!/usr/bin/env python3
"""Rewrite an RTL dump of one window as a dump of the netlist's flip-flop outputs and ports.

Synthesis names each flip-flop after its register (lane_i.input_data[3]$_DFF_P_), so the
register's bit in the RTL dump gives the activity of the flip-flop's outputs. The dump's other
signals have no place in the netlist and are left out.
"""

import argparse
import re
import sys

def read_targets(path):
    flops = []
    ports = []
    with open(path) as targets:
        for line in targets:
            kind, name, *pins = line.split()
            if kind == "flop":
                flops.append((name, pins))
            elif kind == "port":
                ports.append(name)
    return flops, ports


def register_key(instance):
    return instance.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="dut instance in the dump, dotted")
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="bluestem_pcc")
    args = parser.parse_args()

    flops, ports = read_targets(args.targets)
    dut_scope = args.scope.split(".")

    # header: every bit of every signal below the dut, as (id, position from the left, width)
    bits = {}
    widths = {}
    scope = []
    timescale_ps = None
    with open(args.vcd) as dump:
        header = []
        for line in dump:
            header.append(line)
            if "$enddefinitions" in line:
                break
        text = " ".join(header)
        unit = re.search(r"\$timescale\s+(\d+)\s*(ps|ns|fs)\s+\$end", text)
        if not unit:
            sys.exit("activity: no timescale in the dump")
        timescale_ps = int(unit.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[unit.group(2)]
        # identifiers may hold any printable character, $ included, so the header is read by tokens
        tokens = iter(text.split())
        for token in tokens:
            if token == "$scope":
                scope.append([next(tokens), next(tokens)][1])
            elif token == "$upscope":
                scope.pop()
            elif token == "$var":
                fields = []
                for field in tokens:
                    if field == "$end":
                        break
                    fields.append(field)
                if scope[: len(dut_scope)] != dut_scope or len(fields) not in (4, 5):
                    continue
                kind, width, ident, name = fields[:4]
                if kind not in ("wire", "reg", "logic", "bit"):
                    continue
                width = int(width)
                prefix = ".".join(scope[len(dut_scope):] + [name])
                widths[prefix] = width
                bounds = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", fields[4]) if len(fields) == 5 else None
                if bounds is None:
                    bits.setdefault(prefix, (ident, 0, width))
                    continue
                msb = int(bounds.group(1))
                lsb = int(bounds.group(2)) if bounds.group(2) is not None else msb
                step = -1 if msb >= lsb else 1
                for position, index in enumerate(range(msb, lsb + step, step)):
                    bits.setdefault(f"{prefix}[{index}]", (ident, position, width))
                if width == 1:
                    bits.setdefault(prefix, (ident, 0, width))

        # netlist pins fed by each dump bit; a Q_N pin takes the inverse
        feeds = {}
        names = []
        unmatched = []

        def add(pin, key, inverted):
            ident, position, width = bits[key]
            code = "n" + format(len(names), "x")
            names.append((code, pin))
            feeds.setdefault(ident, []).append((position, width, code, inverted))

        # synthesis may merge the words of an array, and then a bit index runs past the word
        # in the dump; such an array's bits cannot be placed, so none of them is used
        merged = set()
        for instance, _ in flops:
            key = register_key(instance)
            word = re.fullmatch(r"(.*)\[(\d+)\]", key)
            if word and word.group(1) in widths and int(word.group(2)) >= widths[word.group(1)]:
                merged.add(re.sub(r"\[\d+\]", "[]", key))
        groups = {}
        for instance, pins in flops:
            key = register_key(instance)
            group = re.sub(r"\[\d+\]", "[]", key)
            if re.fullmatch(r"_\d+_", key):
                group = None
            if key not in bits or group in merged:
                unmatched.append(instance)
                groups[group] = groups.get(group, 0) + 1
                continue
            for pin in pins:
                add(f"{instance}/{pin}", key, pin.endswith("_N"))
        missing_ports = [port for port in ports if port not in bits]
        for port in ports:
            if port in bits:
                add(port, port, False)

        # value changes inside the window, written per bit
        start = round(args.start_ns * 1000.0 / timescale_ps)
        end = round(args.end_ns * 1000.0 / timescale_ps)
        state = {}
        written = {}
        changes = 0
        time = 0
        opened = False
        with open(args.out, "w") as out:
            out.write(f"$timescale {unit.group(1)}{unit.group(2)} $end\n")
            out.write(f"$scope module {args.top} $end\n")
            for code, pin in names:
                out.write(f"$var wire 1 {code} {pin} $end\n")
            out.write("$upscope $end\n$enddefinitions $end\n")

            def emit_all():
                out.write(f"#{start}\n$dumpvars\n")
                for ident, targets in feeds.items():
                    value = state.get(ident)
                    for position, width, code, inverted in targets:
                        bit = value[position] if value else "x"
                        if inverted and bit in "01":
                            bit = "1" if bit == "0" else "0"
                        written[code] = bit
                        out.write(f"{bit}{code}\n")

            for line in dump:
                token = line.strip()
                if not token:
                    continue
                if token[0] == "#":
                    time = int(token[1:])
                    if time > start and not opened:
                        emit_all()
                        opened = True
                    if time > end:
                        break
                    if opened:
                        out.write(f"{token}\n")
                    continue
                if token[0] in "bB":
                    value, ident = token[1:].split()
                elif token[0] in "01xzXZ":
                    value, ident = token[0], token[1:]
                else:
                    continue
                targets = feeds.get(ident)
                if targets is None:
                    continue
                width = targets[0][1]
                if len(value) < width:
                    fill = value[0] if value[0] in "xzXZ" else "0"
                    value = fill * (width - len(value)) + value
                value = value.lower()
                state[ident] = value
                if not opened:
                    continue
                for position, _, code, inverted in targets:
                    bit = value[position]
                    if inverted and bit in "01":
                        bit = "1" if bit == "0" else "0"
                    if written.get(code) != bit:
                        written[code] = bit
                        out.write(f"{bit}{code}\n")
                        changes += 1
            if not opened or time < end:
                sys.exit(f"activity: the dump ends at {time * timescale_ps / 1000.0:.3f} ns, before the window closes")
            out.write(f"#{end}\n")

    print(f"activity: window {args.start_ns:.3f} to {args.end_ns:.3f} ns, {changes} bit changes")
    print(f"activity: {len(flops) - len(unmatched)} of {len(flops)} flip-flops found in the dump, "
          f"{len(ports) - len(missing_ports)} of {len(ports)} port bits")
    for group, count in sorted(groups.items(), key=lambda item: -item[1]):
        owner = f"of {group}" if group else "with no register name"
        print(f"activity: {count} flip-flops {owner} left to propagation")
    if missing_ports:
        print(f"activity: no signal for {len(missing_ports)} ports, first {', '.join(missing_ports[:4])}")


if __name__ == "__main__":
    main()
