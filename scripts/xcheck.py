#!/usr/bin/env python3
# ============================================================================
# xcheck.py
# Four-state output check after reset in Icarus
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# Icarus 13 cannot part-select a packed array element that a loop variable
# indexes (epd_crossbar), so Yosys elaborates those files into plain Verilog
# first. Everything else is simulated as written.
ELABORATED = {"epd_crossbar.sv"}

BENCH = "tests/epd_xcheck_tb.sv"
BENCH_TOP = "epd_xcheck_tb"


def fail(reason):
    print(f"xcheck: FAIL {reason}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish within {timeout} s")
    except OSError as error:
        fail(f"{command[0]} cannot run: {error}")
    log.write_text(result.stdout)
    return result


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl", help="folder that holds the RTL files of design.json")
parser.add_argument("--out", default="build/own_checks/xcheck")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
design = json.loads(Path("design.json").read_text())
sources = [Path(args.rtl) / Path(name).name for name in design["files"]]
missing = [str(path) for path in sources if not path.is_file()]
if missing:
    fail(f"missing RTL {' '.join(missing)}")
package = sources[0]

pdk = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
cells = pdk / "sg13g2_stdcell/verilog"
srams = pdk / "sg13g2_sram/verilog"
models = [
    cells / "sg13g2_udp.v",
    cells / "sg13g2_stdcell.v",
    srams / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    srams / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    srams / "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
missing = [str(path) for path in models + [Path(BENCH)] if not path.is_file()]
if missing:
    fail(f"missing model or bench {' '.join(missing)}")

# ----------------------------------------------------------------------------
# Elaborate what Icarus cannot read
# ----------------------------------------------------------------------------
simulated = []
for source in sources:
    if source.name not in ELABORATED:
        simulated.append(source)
        continue
    module = source.stem
    target = out / f"{module}.v"
    script = f"read_slang {package} {source} --top {module}; proc; opt_clean; write_verilog -noattr {target}"
    result = run(["yosys", "-q", "-p", script], out / f"{module}.yosys.log", args.timeout)
    if result.returncode != 0 or not target.is_file():
        fail(f"Yosys could not elaborate {source}, see {out}/{module}.yosys.log")
    simulated.append(target)

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------
# Icarus cannot read concurrent assertions; the RTL keeps them for Verilator
image = out / "xcheck.vvp"
command = ["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL", "-s", BENCH_TOP, "-o", str(image)]
command += [str(path) for path in models + simulated] + [BENCH]
result = run(command, out / "iverilog.log", args.timeout)
if result.returncode != 0:
    errors = [line for line in result.stdout.splitlines() if "error" in line.lower()]
    fail(f"iverilog stopped: {errors[0] if errors else 'see ' + str(out / 'iverilog.log')}")

result = run(["vvp", "-n", str(image)], out / "xcheck.log", args.timeout)
lines = result.stdout.splitlines()
first_unknown = next((line for line in lines if line.startswith("unknown ")), "")

summary = [line for line in lines if line.startswith("summary:")]
if result.returncode != 0 or not summary:
    fail(f"the simulation ended without a summary (exit {result.returncode}), see {out}/xcheck.log")
found = re.match(r"summary: (\d+) clk_smp and (\d+) clk_link edges checked, (\d+) unknown, "
                 r"(\d+) of (\d+) words sent, (\d+) records, frame trailer (\d)", summary[-1])
if not found:
    fail(f"unparsed line: {summary[-1]}")
smp_edges, link_edges, unknown, sent, words, records, trailer = map(int, found.groups())

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
detail = (f"{unknown} unknown values on pk_ready, ro_valid, scan_out and ro_data while ro_valid, "
          f"over {smp_edges} clk_smp and {link_edges} clk_link cycles after reset; "
          f"{sent} of {words} words taken, {records} records")
if unknown:
    fail(f"{detail}; first {first_unknown}, see {out}/xcheck.log")
if sent != words or not trailer:
    fail(f"{detail}; the case did not run to its frame trailer, so ro_data was not judged")
print(f"xcheck: PASS {detail}")
