#!/usr/bin/env python3
"""Fails when a netlist holds a clock gate that its start netlist does not."""
import re
import sys

GATE = "sg13g2_slgcp_1"


def gates(path):
    text = open(path).read()
    return set(re.findall(r"^\s*" + GATE + r"\s+(\S+)\s*\(", text, re.M))


start_path, final_path = sys.argv[1:3]
start, final = gates(start_path), gates(final_path)
if not start:
    raise SystemExit("clock gates: FAIL, no %s in %s" % (GATE, start_path))
added = sorted(final - start)
removed = sorted(start - final)
print("clock gates: %d in %s, %d in %s" % (len(start), start_path, len(final), final_path))
for name in added:
    print("clock gates: added %s" % name)
for name in removed:
    print("clock gates: removed %s" % name)
if added or removed:
    raise SystemExit("clock gates: FAIL, %d added and %d removed" % (len(added), len(removed)))
print("clock gates: PASS")
