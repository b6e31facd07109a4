#!/usr/bin/env bash
# ============================================================================
# spares_check.sh
# Extraction check of the spare stage's database, mended in place
# ============================================================================
# Usage: spares_check.sh DATABASE
# Each net that extraction splits is routed again (flow/spare_mend.tcl),
# three rounds at most; the database is replaced by the mended one.

set -euo pipefail

database=$1
flow=$(dirname "$0")
openroad="openroad -exit -no_init -threads $THREADS"
work=${database%.odb}

current=$database
for round in 1 2 3 4; do
  env INPUT_DB="$current" SPEF_PREFIX="${work}_check" $openroad "$flow/extract.tcl" > "${work}_check_$round.log" 2>&1
  python3 scripts/spef_opens.py --spef "${work}_check_slow.spef" --out "${work}_opens.txt"
  if [[ ! -s ${work}_opens.txt ]]; then
    [[ $current == "$database" ]] || cp "$current" "$database"
    exit 0
  fi
  if [[ $round == 4 ]]; then
    break
  fi
  env INPUT_DB="$current" OUTPUT_DB="${work}_mend_$round.odb" MEND_NETS="${work}_opens.txt" \
    $openroad "$flow/spare_mend.tcl"
  current=${work}_mend_$round.odb
done

echo "spares_check: extraction still splits nets after three rounds: $(cut -f1 "${work}_opens.txt" | tr '\n' ' ')" >&2
exit 1
