#!/usr/bin/env python3
# ============================================================================
# port_buffers.py
# Buffer at every switching port, clock ports of any mode apart
# ============================================================================

import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")


def fail(reason):
    print(f"port_buffers: FAIL {reason}")
    sys.exit(1)


def read_mode(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) < 4 or fields[2] not in "01" or fields[3] not in "01":
            fail(f"{path}:{number}: unparsed line '{line}'")
        roles = []
        for role in fields[4:]:
            kind, _, pin = role.partition(" ")
            if kind not in ("buffer", "logic") or not pin:
                fail(f"{path}:{number}: unparsed role '{role}'")
            roles.append((kind, pin))
        ports[fields[0]] = {"clock": fields[2] == "1", "constant": fields[3] == "1", "roles": roles}
    if not ports:
        fail(f"{path} lists no port")
    return ports


parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True, help="folder of ports_MODE.tsv")
args = parser.parse_args()

modes = {mode: read_mode(Path(args.work) / f"ports_{mode}.tsv") for mode in MODES}
names = set(modes[MODES[0]])
for mode in MODES[1:]:
    if set(modes[mode]) != names:
        fail(f"{mode} mode lists other ports than {MODES[0]}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# A port that is a clock in some mode may meet the clock structure (the test
# muxes) directly. A port held constant in every mode needs no buffer.
clocks, constants, buffered, misses = [], [], 0, []
for name in sorted(names):
    entries = [modes[mode][name] for mode in MODES]
    if any(entry["clock"] for entry in entries):
        clocks.append(name)
    elif all(entry["constant"] for entry in entries):
        constants.append(name)
    else:
        logic = [pin for kind, pin in entries[0]["roles"] if kind == "logic"]
        if logic:
            misses.append(f"{name} meets {logic[0]}")
        else:
            buffered += 1

detail = (f"{len(names)} ports: {buffered} meet only buffers, clock ports {', '.join(clocks) or 'none'}, "
          f"held constant in both modes {', '.join(constants) or 'none'}")
if misses:
    fail(f"{len(misses)} switching ports meet logic with no buffer, first {misses[0]}; {detail}")
print(f"port_buffers: PASS {detail}")
