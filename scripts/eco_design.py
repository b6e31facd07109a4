#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design description of a patched copy of the sources
# ============================================================================
# The release's design.json with every RTL and bench file taken from the
# patched copy. Every other entry stays.

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--src", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
src = Path(args.src)


def patched(name):
    path = src / name
    if not path.is_file():
        print(f"eco_design: FAIL {path} is missing")
        sys.exit(1)
    return str(path)


design["files"] = [patched(name) for name in design["files"]]
design["bench"]["files"] = [patched(name) for name in design["bench"]["files"]]
Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_design: {args.out} names {len(design['files'])} RTL and {len(design['bench']['files'])} bench files in {src}")
