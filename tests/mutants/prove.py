#!/usr/bin/env python3
# ==============================================================================
# prove.py
# Equivalence proofs of surviving mutants
# ==============================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

REPO_DIR = pathlib.Path(__file__).resolve().parent.parent.parent
RTL_DIR  = REPO_DIR / "rtl"
HERE     = pathlib.Path(__file__).resolve().parent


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

# Each mutant: the RTL files the proof reads, the edits that make the mutated
# copies (file, module, text before and after), the harness and the proof.
MUTANTS = {
    # Every register of the mutant 8 miter has a reset that its first step
    # asserts, so zero initial values are set to spare the solver 800 free bits
    8: {
        "change":  "rtl/epd_decoder.sv:71: u_clocks.request_fifo stuck at 1",
        "rtl":     ["epd_pkg.sv", "epd_sync.sv", "epd_reset_sync.sv", "epd_clock_gate.sv", "epd_clock_mux.sv",
                    "epd_clocks.sv", "epd_result_fifo.sv", "epd_readout.sv"],
        "edits":   [],
        "harness": ["fifo_cells.sv", "fifo_side.sv", "m8_fifo_miter.sv"],
        "top":     "m8_fifo_miter",
        "options": ["mode prove", "multiclock on"],
        "engine":  "abc pdr",
        "before":  ["read_verilog -formal -overwrite global_sample.v"],
        "after":   ["setundef -zero -init"],
        "extra":   ["global_sample.v"],
        "bad":     "ANY_WRITE",
    },
    91: {
        "change":  "rtl/epd_assign.sv:127: u_assign.queue_empty stuck at 0 in '~queue_empty', "
                   "in the logic of u_assign.bin_start",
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
        "rtl":     ["epd_pkg.sv", "epd_sync.sv", "epd_reset_sync.sv", "epd_clock_gate.sv", "epd_clock_mux.sv",
                    "epd_clocks.sv", "epd_result_fifo.sv", "epd_readout.sv"],
        "edits":   [("epd_sync.sv", "epd_sync", [(SYNC_BLOCK, SYNC_MUTANT)]),
                    ("epd_clocks.sv", "epd_clocks",
                     [("epd_sync u_link_in_smp (", "epd_sync_mutant u_link_in_smp (")])],
        "harness": ["fifo_cells.sv", "fifo_side.sv", "m102_fifo_miter.sv"],
        "top":     "m102_fifo_miter",
        "options": ["mode prove", "multiclock on"],
        "engine":  "abc pdr",
        "before":  ["read_verilog -formal -overwrite global_sample.v"],
        "after":   [],
        "extra":   ["global_sample.v"],
        "bad":     "RAW_FULL",
    },
    106: {
        "change":  "rtl/epd_pointer_table.sv:67: u_pass.pointer_clear stuck at 0 as the condition of "
                   "'found[entry] <= 1'b0;', in the logic of u_pointer_table.pointer",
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


def proof_script(mutant, sources, extra, bad):
    define = f" -D{mutant['bad']}" if bad else ""
    options = [line for line in mutant["options"] if not line.startswith(("mode", "depth"))]
    options += ["mode bmc", "depth 40"] if bad else [line for line in mutant["options"]
                                                     if line.startswith(("mode", "depth"))]
    lines = ["[options]"] + options
    lines += ["", "[engines]", "smtbmc z3" if bad else mutant["engine"], "", "[script]",
              f"read_slang{define} {' '.join(path.name for path in sources)} --top {mutant['top']}"]
    lines += mutant["before"] + [f"prep -top {mutant['top']}"] + mutant["after"]
    lines += ["", "[files]"] + [str(path) for path in sources + extra]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Prove a surviving mutant equivalent to the RTL.")
    parser.add_argument("mutant", type=int, choices=sorted(MUTANTS))
    parser.add_argument("--out", default=None, help="work folder (default build/mutant_proofs/NUMBER)")
    parser.add_argument("--bad", action="store_true", help="drop one restriction, which must fail")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    number = arguments.mutant
    mutant = MUTANTS[number]
    out = pathlib.Path(arguments.out or REPO_DIR / "build" / "mutant_proofs" / str(number)).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    sources = [RTL_DIR / name for name in mutant["rtl"]] + mutated_copies(number, mutant, out)
    sources += [HERE / name for name in mutant["harness"]]
    extra = [HERE / name for name in mutant.get("extra", [])]
    missing = [str(path) for path in sources + extra if not path.is_file()]
    if missing:
        fail(number, f"missing {' '.join(missing)}")
    script = out / "proof.sby"
    script.write_text(proof_script(mutant, sources, extra, arguments.bad))

    try:
        result = subprocess.run(["sby", "-f", str(script)], cwd=out, capture_output=True, text=True,
                                timeout=arguments.timeout)
    except FileNotFoundError:
        fail(number, "sby not found")
    except subprocess.TimeoutExpired:
        fail(number, f"no verdict within {arguments.timeout} s")
    (out / "proof.log").write_text(result.stdout + result.stderr)

    verdict = re.search(r"DONE \((\w+)", result.stdout)
    if verdict is None:
        fail(number, f"no verdict, see {out / 'proof.log'}")
    what = f"{mutant['bad']} set" if arguments.bad else mutant["engine"]
    if verdict.group(1) != "PASS":
        fail(number, f"{verdict.group(1)} ({what}), see {out / 'proof.log'}")
    print(f"prove: PASS mutant {number} equivalent ({what}): {mutant['change']}")


if __name__ == "__main__":
    main()
