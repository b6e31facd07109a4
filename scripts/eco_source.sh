#!/usr/bin/env bash
# ============================================================================
# eco_source.sh
# Patched copy of the sources for a functional ECO
# ============================================================================
# Usage: eco_source.sh OUT PATCH
# Copies rtl/ and tb/ to OUT/src, applies PATCH there, and writes
# OUT/design.json, which names the patched copies in place of the release's.

set -euo pipefail

out=$1
patch_file=$2

rm -rf "$out/src"
mkdir -p "$out/src"
cp -r rtl tb "$out/src/"
patch -d "$out/src" -p1 --no-backup-if-mismatch --batch --forward -s < "$patch_file"
python3 scripts/eco_design.py --design design.json --src "$out/src" --out "$out/design.json"
