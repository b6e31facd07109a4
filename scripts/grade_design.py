#!/usr/bin/env python3
# ============================================================================
# grade_design.py
# Design description of a speed grade: a release's, with one clock's period
# ============================================================================
# The 128 MHz grade is release 1.1's design description (the patched copy of
# the sources) with clk_smp at 7.8125 ns. Every other entry stays.

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--port", required=True)
parser.add_argument("--period", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.port]
if len(clocks) != 1:
    print(f"grade_design: FAIL {args.design} has {len(clocks)} clocks on port {args.port}")
    sys.exit(1)
if args.period <= 0.0:
    print(f"grade_design: FAIL period {args.period} ns")
    sys.exit(1)
clocks[0]["period_ns"] = args.period
clocks[0]["target_ns"] = args.period
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
print(f"grade_design: {args.out} is {args.design} with {args.port} at {args.period} ns")
