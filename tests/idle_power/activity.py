#!/usr/bin/env python3
"""Transitions of each net of the final netlist over one window, from Verilator's toggle counts.

The simulation of the netlist counts every bit of every wire and port of the block, rising and
falling apart. Verilator writes a name's characters that C++ does not allow as __0 and two hex
digits (a.b[0] as a__02eb__05b0__05d).
"""

import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def read_counts(path, scope):
    counts = {}
    with open(path, errors="replace") as data:
        for line in data:
            if not line.startswith("C '"):
                continue
            text, _, number = line.rstrip("\n").rpartition("' ")
            fields = {}
            for field in text[3:].split("\x01"):
                key, _, value = field.partition("\x02")
                if key:
                    fields[key] = value
            hier = fields.get("h", "")
            if fields.get("t") != "toggle" or not (hier == scope or hier.endswith(f".{scope}")):
                continue
            signal = re.sub(r"__0([0-9a-fA-F]{2})", lambda code: chr(int(code.group(1), 16)),
                            fields.get("o", "").rsplit(":", 1)[0])
            counts[signal] = counts.get(signal, 0) + int(number)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counts", required=True, help="coverage file written at the end of the window")
    parser.add_argument("--scope", required=True, help="block instance in the simulation, dotted")
    parser.add_argument("--targets", required=True, help="lines of: net NAME PIN...")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        counts = read_counts(args.counts, args.scope)
    except OSError as error:
        sys.exit(f"activity: {error}")

    found = 0
    total = 0
    missing = []
    with open(args.targets) as targets, open(args.out, "w") as out:
        for line in targets:
            kind, net, *pins = line.split()
            if kind != "net":
                sys.exit(f"activity: {args.targets}: line not understood: {line.strip()}")
            if plain(net) not in counts:
                missing.append(plain(net))
                continue
            found += 1
            total += counts[plain(net)]
            out.write(f"{net} {counts[plain(net)]}\n")

    print(f"activity: {len(counts)} counted signals in {args.scope}, {found} of {found + len(missing)} nets found, "
          f"{total} transitions")
    if missing:
        print(f"activity: no count for {len(missing)} nets, first {', '.join(missing[:4])}")


if __name__ == "__main__":
    main()
