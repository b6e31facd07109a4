#!/usr/bin/env python3
# ==============================================================================
# prove.py
# Equivalence proofs of surviving mutants
# ==============================================================================

import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

REPO_DIR = pathlib.Path(__file__).resolve().parent.parent.parent
RTL_DIR  = REPO_DIR / "rtl"
HERE     = pathlib.Path(__file__).resolve().parent

# rtl/ is the current RTL. Release 1.1 is release 1.0's RTL with the patch
# eco/s10.patch, which make eco-source applies to a copy at commit 697a704.
RELEASES = {"current": REPO_DIR / "rtl", "1.1": REPO_DIR / "build" / "eco" / "src" / "rtl"}


# ------------------------------------------------------------------------------
# Mutants, each as the sign-off command prints its change
# ------------------------------------------------------------------------------

POINTER_BLOCK = """      end else if (clear) begin
        found[entry]   <= 1'b0;
      end else if (update_hit | lane_hit) begin
        found[entry]   <= write_found;
        pointer[entry] <= write_pointer[LANE];
      end
    end"""

POINTER_MUTANT = """      end else if (clear) begin
        found[entry]   <= 1'b0;
      end else if (update_hit | lane_hit) begin
        found[entry]   <= write_found;
      end
    end

    always_ff @(posedge clk_pointer or negedge rst_n) begin
      if (!rst_n) begin
        pointer[entry] <= '0;
      end else if (update_hit | lane_hit) begin
        pointer[entry] <= write_pointer[LANE];
      end
    end"""

SYNC_BLOCK = """      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end"""

SYNC_MUTANT = """      stage2 <= RESET_VALUE;
    end else begin
      stage2 <= stage1;
    end
  end

  always_ff @(posedge clk) begin
    stage1 <= d;
  end"""

# Each mutant: the text at the line that the command names, the RTL files the
# proof reads, the edits that make the mutated copies (file, module, text
# before and after), the harness and the proof. A proof in parts runs one SBY
# task for each define in "parts" and passes only when every part passes.
MUTANTS = {
    # Every register of the mutant 8 miter but the FIFO write port has a reset
    # that its first step asserts, so zero initial values are set there to
    # spare the solver 800 free bits. The write port powers up free, equal in
    # both copies.
    8: {
        "change":  "rtl/epd_decoder.sv:72: u_clocks.request_fifo stuck at 1",
        "line_1.1": 73,
        "site":    ".request_fifo      (request_fifo | request_trailer),",
        "rtl":     ["epd_pkg.sv", "epd_sync.sv", "epd_reset_sync.sv", "epd_clock_gate.sv", "epd_clock_mux.sv",
                    "epd_clocks.sv", "epd_result_fifo.sv", "epd_readout.sv"],
        "edits":   [],
        "harness": ["fifo_cells.sv", "fifo_side.sv", "fifo_order.sv", "m8_fifo_miter.sv"],
        "top":     "m8_fifo_miter",
        "options": ["mode prove", "multiclock on", "depth 2"],
        "engine":  "smtbmc z3",
        "parts":   [("ports", None), ("almost_full", "ALMOST_FULL")],
        "before":  ["read_verilog -formal -overwrite global_sample.v"],
        "after":   ["setundef -zero -init * w:*.u_result_fifo.write_enable w:*.u_result_fifo.write_address "
                    "w:*.u_result_fifo.write_word %u %u %ci1:+[Q] %d"],
        "extra":   ["global_sample.v"],
        "bad":     "ANY_WRITE",
    },
    # Not a mutant: this proves that the assignment's busy flag is set in the
    # cycle before every record write for any microprogram, on which the
    # write request assumption of the proofs of mutants 8 and 102 rests
    "busy": {
        "rtl":     ["epd_pkg.sv", "epd_assign.sv"],
        "edits":   [],
        "harness": ["assign_busy.sv"],
        "top":     "assign_busy",
        "options": ["mode prove", "depth 10"],
        "engine":  "smtbmc z3",
        "before":  [],
        "after":   ["async2sync"],
        "bad":     "NEVER_BUSY",
        "bad_depth": 10,
    },
    91: {
        "change":  "rtl/epd_assign.sv:127: u_assign.queue_empty stuck at 0 in '~queue_empty', "
                   "in the logic of u_assign.bin_start",
        "site":    "assign bin_start  = busy & ~queue_empty & (|head_mask) & ~bin_active;",
        "rtl":     ["epd_pkg.sv", "epd_assign.sv"],
        "edits":   [("epd_assign.sv", "epd_assign",
                     [("assign bin_start  = busy & ~queue_empty & (|head_mask) & ~bin_active;",
                       "assign bin_start  = busy & (|head_mask) & ~bin_active;")])],
        "harness": ["m91_assign_miter.sv"],
        "top":     "m91_assign_miter",
        "options": ["mode prove", "depth 6"],
        "engine":  "smtbmc z3",
        "before":  [],
        "after":   ["async2sync"],
        "bad":     "ANY_START",
    },
    102: {
        "change":  "rtl/epd_sync.sv:19: u_clocks.u_link_in_smp.stage1 is never reset",
        "site":    "always_ff @(posedge clk or negedge rst_n) begin",
        "rtl":     ["epd_pkg.sv", "epd_sync.sv", "epd_reset_sync.sv", "epd_clock_gate.sv", "epd_clock_mux.sv",
                    "epd_clocks.sv", "epd_result_fifo.sv", "epd_readout.sv"],
        "edits":   [("epd_sync.sv", "epd_sync", [(SYNC_BLOCK, SYNC_MUTANT)]),
                    ("epd_clocks.sv", "epd_clocks",
                     [("epd_sync u_link_in_smp (", "epd_sync_mutant u_link_in_smp (")])],
        "harness": ["fifo_cells.sv", "fifo_side.sv", "fifo_order.sv", "m102_fifo_miter.sv"],
        "top":     "m102_fifo_miter",
        "options": ["mode prove", "multiclock on", "depth 2"],
        "engine":  "smtbmc z3",
        "before":  ["read_verilog -formal -overwrite global_sample.v"],
        "after":   [],
        "extra":   ["global_sample.v"],
        "bad":     "RAW_FULL",
    },
    106: {
        "change":  "rtl/epd_pointer_table.sv:67: u_pass.pointer_clear stuck at 0 as the condition of "
                   "'found[entry] <= 1'b0;', in the logic of u_pointer_table.pointer",
        "site":    "found[entry]   <= 1'b0;",
        "rtl":     ["epd_pkg.sv", "epd_pointer_table.sv"],
        "edits":   [("epd_pointer_table.sv", "epd_pointer_table", [(POINTER_BLOCK, POINTER_MUTANT)])],
        "harness": ["m106_pointer_miter.sv"],
        "top":     "m106_pointer_miter",
        "options": ["mode prove"],
        "engine":  "abc pdr",
        "before":  [],
        "after":   ["async2sync"],
        "bad":     "RAW_POINTER",
    },
}


def fail(number, message):
    print(f"prove: FAIL mutant {number}: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Mutated copies and proof script
# ------------------------------------------------------------------------------

def check_site(number, mutant, release):
    if "change" not in mutant:
        return
    file_name, line_number = mutant["change"].split(":")[:2]
    line_number = mutant.get(f"line_{release}", line_number)
    lines = (RELEASES[release] / pathlib.Path(file_name).name).read_text().splitlines()
    line = lines[int(line_number) - 1].strip() if int(line_number) <= len(lines) else ""
    if line != mutant["site"]:
        fail(number, f"{file_name}:{line_number} reads '{line}', not the mutated '{mutant['site']}'")


def mutated_copies(number, mutant, out):
    copies = []
    for file_name, module, edits in mutant["edits"]:
        text = (RTL_DIR / file_name).read_text()
        for old, new in edits:
            if text.count(old) != 1:
                fail(number, f"the text to mutate occurs {text.count(old)} times in {file_name}")
            text = text.replace(old, new)
        text, renamed = re.subn(rf"\bmodule {module}\b", f"module {module}_mutant", text)
        if renamed != 1:
            fail(number, f"module {module} not found in {file_name}")
        target = out / f"{module}_mutant.sv"
        target.write_text(text)
        copies.append(target)
    return copies


def proof_script(mutant, sources, extra, bad, part_define, timeout):
    defines = [mutant["bad"]] if bad else []
    defines += [part_define] if part_define else []
    define = "".join(f" -D{name}" for name in defines)
    options = [line for line in mutant["options"] if not line.startswith(("mode", "depth"))]
    options += [f"timeout {timeout}"]
    options += ["mode bmc", f"depth {mutant.get('bad_depth', 40)}"] if bad else [line for line in mutant["options"]
                                                     if line.startswith(("mode", "depth"))]
    lines = ["[options]"] + options
    lines += ["", "[engines]", "smtbmc z3" if bad else mutant["engine"], "", "[script]",
              f"read_slang{define} {' '.join(path.name for path in sources)} --top {mutant['top']}"]
    lines += mutant["before"] + [f"prep -top {mutant['top']}"] + mutant["after"]
    lines += ["", "[files]"] + [str(path) for path in sources + extra]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Prove a surviving mutant equivalent to the RTL.")
    parser.add_argument("mutant", choices=[str(key) for key in MUTANTS])
    parser.add_argument("--release", choices=sorted(RELEASES), default="current",
                        help="the current RTL (rtl/) or release 1.1's (build/eco/src/rtl, make eco-source at commit 697a704)")
    parser.add_argument("--out", default=None, help="work folder (default build/mutant_proofs/NUMBER)")
    parser.add_argument("--bad", action="store_true", help="drop one restriction, which must fail")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    global RTL_DIR
    number = int(arguments.mutant) if arguments.mutant.isdigit() else arguments.mutant
    mutant = MUTANTS[number]
    RTL_DIR = RELEASES[arguments.release]
    if not RTL_DIR.is_dir():
        fail(number, f"missing {RTL_DIR}; make eco-source at commit 697a704 writes it")
    default_out = REPO_DIR / "build" / "mutant_proofs" / (str(number) if arguments.release == "current"
                                                          else f"{number}_{arguments.release}")
    out = pathlib.Path(arguments.out or default_out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    check_site(number, mutant, arguments.release)
    sources = [RTL_DIR / name for name in mutant["rtl"]] + mutated_copies(number, mutant, out)
    sources += [HERE / name for name in mutant["harness"]]
    extra = [HERE / name for name in mutant.get("extra", [])]
    missing = [str(path) for path in sources + extra if not path.is_file()]
    if missing:
        fail(number, f"missing {' '.join(missing)}")

    # A bad run needs only one part to fail
    parts = mutant.get("parts", [("", None)])
    if arguments.bad:
        parts = parts[:1]
    results = [run_part(number, mutant, arguments, out, sources, extra, label, part_define)
               for label, part_define in parts]
    what = f"{mutant['bad']} set" if arguments.bad else mutant["engine"]
    failed = [result for result in results if not result.startswith("PASS")]
    if failed:
        fail(number, f"{'; '.join(failed)} ({what})")
    claim = f"mutant {number} equivalent" if "change" in mutant else f"{number} holds"
    print(f"prove: PASS {claim} on the {arguments.release} RTL ({what}, {'; '.join(results)}): "
          f"{mutant.get('change', mutant['harness'][-1])}")


def run_part(number, mutant, arguments, out, sources, extra, label, part_define):
    folder = out / label if label else out
    folder.mkdir(exist_ok=True)
    name = f"{label} " if label else ""
    script = folder / "proof.sby"
    script.write_text(proof_script(mutant, sources, extra, arguments.bad, part_define, arguments.timeout))

    # SBY stops its engines at its own time-out. The process group is killed
    # as well, 60 s later, in case SBY itself hangs.
    start = time.monotonic()
    try:
        process = subprocess.Popen(["sby", "-f", str(script)], cwd=folder, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)
    except FileNotFoundError:
        fail(number, "sby not found")
    try:
        output, _ = process.communicate(timeout=arguments.timeout + 60)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
    (folder / "proof.log").write_text(output)
    seconds = time.monotonic() - start

    verdict = re.search(r"DONE \((\w+)", output)
    if verdict is None:
        return f"{name}no verdict in {seconds:.0f} s, see {folder / 'proof.log'}"
    if verdict.group(1) != "PASS":
        return f"{name}{verdict.group(1)} in {seconds:.0f} s, see {folder / 'proof.log'}"
    return f"PASS {name}in {seconds:.0f} s"


if __name__ == "__main__":
    main()
