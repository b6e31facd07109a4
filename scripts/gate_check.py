#!/usr/bin/env python3
# ============================================================================
# gate_check.py
# FIFO write-side gate after a frame released during its assignment
# ============================================================================
# Runs the bench's config run inside tests/epd_gate_tb.sv, once on the RTL
# and once on the layout netlist, and passes when both runs pass and the
# gate's clock shows no edge in the quiet stretch that follows the early
# release (interface specification, section 7; design review case S10).

import argparse
import json
import re
import sys
from pathlib import Path

import gate_netlist
from gate_netlist import NetlistError

WRAPPER = "tests/epd_gate_tb.sv"
TOP = "epd_gate_tb"
TEST = "config"


def fail(reason):
    print(f"gate_check: FAIL {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json", help="design description that names the RTL and bench")
parser.add_argument("--odb", default="build/flow/final.odb")
parser.add_argument("--out", default="build/own_checks/gate_check")
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--only", choices=["rtl", "netlist"], help="run on the RTL or the layout netlist alone")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
if not Path(args.design).is_file():
    fail(f"missing {args.design}")
design = json.loads(Path(args.design).read_text())
rtl = [Path(name) for name in design["files"]]
bench = [Path(name) for name in design["bench"]["files"]]
missing = [str(path) for path in rtl + bench + [Path(WRAPPER)] if not path.is_file()]
if missing:
    fail(f"missing {' '.join(missing)}")
package = [path for path in rtl if path.name.endswith("_pkg.sv")]


def build(name, sources, defines):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", TOP, "-Mdir", str(folder / "obj"), "-CFLAGS", "-O1"] + defines \
              + [str(path) for path in sources]
    try:
        result = gate_netlist.run(command, folder / "verilator.log", args.timeout)
    except NetlistError as error:
        fail(error)
    program = folder / "obj" / f"V{TOP}"
    if result.returncode != 0 or not program.is_file():
        errors = [line for line in result.stdout.splitlines() if line.startswith("%Error")]
        fail(f"Verilator stopped on the {name}: {errors[0] if errors else 'see ' + str(folder / 'verilator.log')}")
    return program


def judge(name, program):
    command = [str(program), f"+test={TEST}", f"+period_ns={design['clocks'][0]['period_ns']}"]
    try:
        result = gate_netlist.run(command, out / name / "run.log", args.timeout)
    except NetlistError as error:
        fail(error)
    text = result.stdout
    lines = text.splitlines()
    gate = [line for line in lines if line.startswith("GATE ")]
    verdict = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    errors = [line for line in lines if line.startswith("BENCH ERROR")]
    if not verdict or verdict[-1] != "BENCH PASS":
        fail(f"the {TEST} run fails on the {name}: {errors[0] if errors else (verdict or ['no verdict'])[-1]}, "
             f"see {out / name / 'run.log'}")
    if not gate or gate[-1] != "GATE PASS":
        summary = next((line for line in gate if line.startswith("GATE FAIL ")), "GATE FAIL no verdict")
        fail(f"{summary[len('GATE FAIL '):]} on the {name}, see {out / name / 'run.log'}")
    window = next(line for line in gate if line.startswith("GATE window"))
    return window[len("GATE "):]


# The RTL instantiates kit cells and memories, which take the same models
# as the netlist
try:
    models = gate_netlist.cell_models(out, args.timeout) + gate_netlist.sram_models()
except NetlistError as error:
    fail(error)

results = []
if args.only != "netlist":
    program = build("rtl", models + package + [path for path in rtl if path not in package] + bench + [Path(WRAPPER)], [])
    results.append(("RTL", judge("rtl", program)))

if args.only != "rtl":
    netlist_dir = out / "netlist"
    netlist_dir.mkdir(parents=True, exist_ok=True)
    try:
        netlist = gate_netlist.Netlist(gate_netlist.write_netlist(args.odb, netlist_dir, args.timeout))
        sources = models + netlist.wrap(netlist_dir)
    except NetlistError as error:
        fail(error)
    program = build("netlist", sources + package + bench + [Path(WRAPPER)], ["-DGATE_NETLIST"])
    results.append((f"layout netlist of {args.odb}", judge("netlist", program)))

for name, window in results:
    print(f"gate_check: {name}: {window}")
print(f"gate_check: PASS the write-side gate stays closed after the early release "
      f"({', '.join(name for name, _ in results)})")
