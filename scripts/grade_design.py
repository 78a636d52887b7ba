#!/usr/bin/env python3
"""Writes the design file of a speed grade: another design file with its clocks' periods changed."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--clock", action="append", default=[], help="PORT=PERIOD_NS")
args = parser.parse_args()

design = json.load(open(args.design))
clocks = {clock["port"]: clock for clock in design["clocks"]}
for setting in args.clock:
    port, period = setting.split("=")
    if port not in clocks:
        raise SystemExit(f"{args.design}: no clock on port {port}")
    clocks[port]["period_ns"] = clocks[port]["target_ns"] = float(period)
print(json.dumps(design, indent=2))
