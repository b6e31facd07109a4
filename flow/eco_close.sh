#!/usr/bin/env bash
# ============================================================================
# eco_close.sh
# Extraction and repair rounds of a functional ECO until the block is clean
# ============================================================================
# Usage: eco_close.sh INPUT OUTPUT ROUNDS START_CELLS
# The rounds run as the release's (flow/close.sh), with flow/eco_close.tcl,
# which locks the start cells listed in START_CELLS.

set -euo pipefail

input=$1
output=$2
rounds=$3
export ECO_START_CELLS=$4
flow=$(dirname "$0")
openroad="openroad -exit -no_init -threads $THREADS"

# A round that changes nothing in a mode ends the repair of that mode; its
# slack must then be positive, or the stage stops with an error
settled() {
  local file=$1 mode=$2 setup hold
  read -r setup hold < "$file"
  if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s < 0 || h < 0) }'; then
    echo "eco_close: round $round changed nothing in $mode mode, but setup is $setup ns and hold $hold ns" >&2
    exit 1
  fi
}

current=$input
for round in $(seq 1 "$rounds"); do
  prefix=$FLOW_DIR/close_$round
  env INPUT_DB="$current" SPEF_PREFIX="$prefix" $openroad "$flow/extract.tcl"

  env INPUT_DB="$current" OUTPUT_DB="${prefix}_func.odb" SPEF_PREFIX="$prefix" \
    SIGNOFF_MODE=func SDC=constraints/func.sdc $openroad "$flow/eco_close.tcl"
  if [[ $(cat "${prefix}_func.odb.changes") -gt 0 ]]; then
    echo "close round $round: functional repair rerouted $(cat "${prefix}_func.odb.changes") nets"
    current=${prefix}_func.odb
    continue
  fi
  settled "${prefix}_func.odb.slack" func

  env INPUT_DB="$current" OUTPUT_DB="${prefix}_shift.odb" SPEF_PREFIX="$prefix" \
    SIGNOFF_MODE=shift SDC=constraints/shift.sdc $openroad "$flow/eco_close.tcl"
  if [[ $(cat "${prefix}_shift.odb.changes") -gt 0 ]]; then
    echo "close round $round: shift hold repair rerouted $(cat "${prefix}_shift.odb.changes") nets"
    current=${prefix}_shift.odb
    continue
  fi
  settled "${prefix}_shift.odb.slack" shift

  echo "close round $round: clean in both modes"
  cp "$current" "$output"
  cp "${prefix}_slow.spef" "${output%.odb}_slow.spef"
  cp "${prefix}_fast.spef" "${output%.odb}_fast.spef"
  exit 0
done

echo "eco_close: still repairing after $rounds rounds" >&2
exit 1
