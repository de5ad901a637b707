#!/usr/bin/env python3
"""Writes the design file of a speed grade or a layout from the block's.

The speed grade's design file is the block's, with the first clock's period
and target set to the grade's core period; every other entry stays. The sign-off
runs the bench at the design file's first clock, so each grade needs its own.
The derivative's is the block's with its own flow configuration, at the
block's period.

    grade_design.py design.json 0.800 designs/ltm_1250.json           write it
    grade_design.py design.json 0.800 designs/ltm_1250.json --check   compare
    grade_design.py design.json 0.889 designs/ltm_2x1.json --flow-config flow/config_2x1.mk
"""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("period_ns", type=float)
parser.add_argument("output")
parser.add_argument("--check", action="store_true")
parser.add_argument("--flow-config", help="the layout's flow configuration, in place of the block's")
args = parser.parse_args()

with open(args.source) as handle:
    design = json.load(handle)
clock = design["clocks"][0]
if clock["port"] != "clk_core":
    sys.exit(f"FAIL grade design: the first clock is {clock['port']}, not clk_core")
clock["period_ns"] = args.period_ns
clock["target_ns"] = args.period_ns
what = f"clk_core at {args.period_ns} ns"
if args.flow_config:
    design["flow"]["config"] = args.flow_config
    what += f" and the flow configuration {args.flow_config}"
text = json.dumps(design, indent=2) + "\n"

if args.check:
    try:
        with open(args.output) as handle:
            committed = handle.read()
    except OSError as error:
        sys.exit(f"FAIL grade design: {error}")
    if committed != text:
        sys.exit(f"FAIL grade design: {args.output} differs from {args.source} with {what}")
    print(f"grade design: {args.output} equals {args.source} with {what}")
else:
    with open(args.output, "w") as handle:
        handle.write(text)
