#!/usr/bin/env python3
# ============================================================================
# power_ratio.py
# Idle and workload activity of the layout netlist
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

import gate_netlist
from gate_netlist import NetlistError

BENCH = ["rtl/epd_pkg.sv", "tb/epd_decoder_tb.sv", "tests/epd_power_tb.sv"]
BENCH_TOP = "epd_power_tb"


def fail(reason):
    print(f"power_ratio: FAIL {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", default="build/flow/final.odb")
parser.add_argument("--out", default="build/own_checks/power_ratio")
parser.add_argument("--timeout", type=int, default=3600)
# A design description (a speed grade's) gives the bench and clk_smp's period
parser.add_argument("--design")
args = parser.parse_args()

PERIOD_ARGS = []
if args.design:
    try:
        design = json.loads(Path(args.design).read_text())
        period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_smp"][0]
        package = [name for name in design["files"] if Path(name).name == "epd_pkg.sv"][0]
        BENCH = [package] + design["bench"]["files"] + ["tests/epd_power_tb.sv"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"design description {args.design}: {error!r}")
    PERIOD_ARGS = [f"+period_ns={period}"]

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# ----------------------------------------------------------------------------
# Gate-level model of the testbench
# ----------------------------------------------------------------------------
try:
    netlist = gate_netlist.Netlist(gate_netlist.write_netlist(args.odb, out, args.timeout))
    sources = gate_netlist.cell_models(out, args.timeout) + gate_netlist.sram_models() + netlist.wrap(out)
except NetlistError as error:
    fail(error)
missing = [name for name in BENCH if not Path(name).is_file()]
if missing:
    fail(f"missing {' '.join(missing)}")
sources += [Path(name) for name in BENCH]

# Nets named _N_ are most of a synthesized netlist, and Verilator leaves
# them out of the dump unless told. The C++ is built without optimization
# because compiling dominates and the runs take seconds.
program = out / "obj" / f"V{BENCH_TOP}"
newest = max(path.stat().st_mtime for path in sources)
if not program.is_file() or program.stat().st_mtime < newest:
    command = ["verilator", "--binary", "--timing", "--trace-vcd", "--trace-underscore", "-j", "4", "--build-jobs", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
               "--top-module", BENCH_TOP, "-Mdir", str(out / "obj"), "-CFLAGS", "-O0"] + [str(path) for path in sources]
    try:
        result = gate_netlist.run(command, out / "verilator.log", args.timeout)
    except NetlistError as error:
        fail(error)
    if result.returncode != 0 or not program.is_file():
        errors = [line for line in result.stdout.splitlines() if line.startswith("%Error")]
        fail(f"Verilator stopped: {errors[0] if errors else 'see ' + str(out / 'verilator.log')}")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def simulate(test, log, extra=()):
    command = [str(program), f"+test={test}"] + PERIOD_ARGS + list(extra)
    try:
        result = gate_netlist.run(command, out / log, args.timeout)
    except NetlistError as error:
        fail(error)
    return result.stdout


def figures(text, test):
    lines = text.splitlines()
    if "BENCH FAIL" in text or "BENCH ERROR" in text or not any(line.startswith("BENCH PASS") for line in lines):
        errors = [line for line in lines if line.startswith("BENCH ")]
        fail(f"the {test} run fails on the layout netlist: {errors[0] if errors else 'no verdict'}, see {out}")
    found = {}
    for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M):
        found.setdefault(name, []).append(int(value))
    return found


# The first run of each test finds its window, the second dumps it
idle = figures(simulate("idle", "idle_run.log"), "idle")
workload = figures(simulate("workload", "workload_run.log"), "workload")
windows = {}
for name, found, start, end in (("idle", idle, "idle_start_ns", "idle_end_ns"),
                                ("workload", workload, "workload_start_ns", "frame_trailer_ns")):
    if start not in found or end not in found:
        fail(f"the {name} run printed no FIGURE {start} or {end}")
    windows[name] = (found[start][0], found[end][-1])
    if windows[name][1] <= windows[name][0]:
        fail(f"the {name} window {windows[name]} is empty")

# Verilator dumps the whole model whatever scope $dumpvars names, so the
# dump also holds the real variables of the testbench and the SRAM models,
# which stop read_vcd. Those are taken out.
for name, (start, end) in windows.items():
    raw = out / f"{name}.raw.vcd"
    dump = out / f"{name}.vcd"
    raw.unlink(missing_ok=True)
    dump.unlink(missing_ok=True)
    text = simulate(name, f"{name}_dump.log", [f"+dump_file={raw}", f"+dump_from_ns={start}", f"+dump_to_ns={end}"])
    if not raw.is_file() or raw.stat().st_size == 0 or "dump of" not in text:
        fail(f"the {name} run wrote no activity to {raw}, see {out}/{name}_dump.log")
    with raw.open() as source, dump.open("w") as target:
        for line in source:
            if not line.startswith("r") and "$var real " not in line:
                target.write(line)
    raw.unlink()

(out / "windows.tsv").write_text("window\tfrom_ns\tto_ns\tfile\n" + "".join(
    f"{name}\t{start}\t{end}\t{out / (name + '.vcd')}\n" for name, (start, end) in windows.items()))
