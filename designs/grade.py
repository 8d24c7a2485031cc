#!/usr/bin/env python3
"""Write a speed grade's design file: a copy of the design file with the
core clock's period and target set to the grade's.

usage: designs/grade.py SOURCE.json PERIOD_NS OUTPUT.json
"""
import json
import sys

source, period, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]
with open(source) as handle:
    design = json.load(handle)

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(clocks) != 1:
    sys.exit(f"{source}: expected one clk_core entry, found {len(clocks)}")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
