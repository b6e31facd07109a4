#!/usr/bin/env python3
# ============================================================================
# macro_hold.py
# Macro write-port hold around clk_smp resets
# ============================================================================
# Runs the bench's reset_write run inside tests/epd_macro_hold_tb.sv on the
# RTL and on each netlist given, and passes when every run passes, the
# control store and both FIFO macros each meet a reset inside the hold time
# of a write, and no write-port input changes in that time (interface
# specification, sections 4.1 and 7).

import argparse
import json
import re
import sys
from pathlib import Path

import gate_netlist
from gate_netlist import NetlistError

CHECKER = "tests/epd_macro_hold.sv"
WRAPPER = "tests/epd_macro_hold_tb.sv"
TOP = "epd_macro_hold_tb"
TEST = "reset_write"
WATCHED = ("u_sequencer.u_control", "u_result_fifo.u_fifo_lo", "u_result_fifo.u_fifo_hi")


def fail(reason):
    print(f"macro_hold: FAIL {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json", help="design description that names the RTL and bench")
parser.add_argument("--netlist", action="append", default=[], help="gate netlist of the top, such as the synthesized one")
parser.add_argument("--odb", action="append", default=[], help="database whose netlist is written and simulated")
parser.add_argument("--out", default="build/own_checks/macro_hold")
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--no-rtl", action="store_true", help="run on the netlists alone")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
if not Path(args.design).is_file():
    fail(f"missing {args.design}")
design = json.loads(Path(args.design).read_text())
rtl = [Path(name) for name in design["files"]]
bench = [Path(name) for name in design["bench"]["files"]]
missing = [str(path) for path in rtl + bench + [Path(CHECKER), Path(WRAPPER)] + [Path(name) for name in args.netlist]
           if not path.is_file()]
if missing:
    fail(f"missing {' '.join(missing)}")
package = [path for path in rtl if path.name.endswith("_pkg.sv")]
checks = [Path(CHECKER), Path(WRAPPER)]


def build(name, sources):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", TOP, "-Mdir", str(folder / "obj"), "-CFLAGS", "-O1"] + [str(path) for path in sources]
    try:
        result = gate_netlist.run(command, folder / "verilator.log", args.timeout)
    except NetlistError as error:
        fail(error)
    program = folder / "obj" / f"V{TOP}"
    if result.returncode != 0 or not program.is_file():
        errors = [line for line in result.stdout.splitlines() if line.startswith("%Error")]
        fail(f"Verilator stopped on the {name}: {errors[0] if errors else 'see ' + str(folder / 'verilator.log')}")
    return program


# Returns the failures of one run, empty when it passes
def judge(name, program):
    log = out / name / "run.log"
    command = [str(program), f"+test={TEST}", f"+period_ns={design['clocks'][0]['period_ns']}"]
    try:
        result = gate_netlist.run(command, log, args.timeout)
    except NetlistError as error:
        fail(error)
    lines = result.stdout.splitlines()
    faults = []
    verdict = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    if not verdict or verdict[-1] != "BENCH PASS":
        errors = [line for line in lines if line.startswith("BENCH ERROR")]
        faults.append(errors[0] if errors else (verdict or ["no bench verdict"])[-1])
    changes = [line for line in lines if line.startswith("HOLD FAIL ")]
    faults += changes[:4]
    if len(changes) > 4:
        faults.append(f"{len(changes) - 4} more input changes inside the hold time")
    summaries = {}
    for line in lines:
        found = re.match(r"HOLD summary (\S+): (\d+) writes, (\d+) resets in hold, (\d+) changes in hold", line)
        if found:
            summaries[found.group(1)] = tuple(int(found.group(index)) for index in (2, 3, 4))
    for macro in WATCHED:
        seen = [counts for path, counts in summaries.items() if macro in path]
        if not seen:
            faults.append(f"no hold check on {macro}")
        elif seen[0][1] == 0:
            faults.append(f"no reset fell inside the hold time of a write to {macro} ({seen[0][0]} writes)")
    for fault in faults:
        print(f"macro_hold: {name}: {fault}")
    print(f"macro_hold: {name}: " + ", ".join(f"{path.split('.u_macro')[0].split('.')[-1]} {counts[0]} writes, "
                                             f"{counts[1]} resets in hold, {counts[2]} changes"
                                             for path, counts in summaries.items()) + f", see {log}")
    return faults


# The RTL instantiates kit cells and memories, which take the same models
# as the netlist
try:
    models = gate_netlist.cell_models(out, args.timeout) + gate_netlist.sram_models()
except NetlistError as error:
    fail(error)

failed = []
if not args.no_rtl:
    program = build("rtl", models + package + [path for path in rtl if path not in package] + bench + checks)
    if judge("rtl", program):
        failed.append("RTL")

netlists = [(Path(name).stem, Path(name)) for name in args.netlist]
for index, odb in enumerate(args.odb):
    folder = out / f"layout{index}"
    folder.mkdir(parents=True, exist_ok=True)
    try:
        netlists.append((f"layout{index}", gate_netlist.write_netlist(odb, folder, args.timeout)))
    except NetlistError as error:
        fail(error)

for index, (stem, path) in enumerate(netlists):
    name = f"netlist{index}_{stem}"
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    try:
        sources = models + gate_netlist.Netlist(path).wrap(folder)
    except NetlistError as error:
        fail(error)
    if judge(name, build(name, sources + package + bench + checks)):
        failed.append(str(path))

if failed:
    fail(f"write-port hold around a clk_smp reset fails on {', '.join(failed)}")
inputs = ([] if args.no_rtl else ["RTL"]) + [str(path) for _, path in netlists]
print("macro_hold: PASS no write-port input of the control store or the FIFO changes inside its hold time "
      f"after a clk_smp reset ({', '.join(inputs)})")
