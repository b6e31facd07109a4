#!/usr/bin/env bash
# ============================================================================
# close.sh
# Extraction and repair rounds until the routed block is clean
# ============================================================================

set -euo pipefail

input=$1
output=$2
rounds=$3
flow=$(dirname "$0")
openroad="openroad -exit -no_init -threads $THREADS"

# Each round extracts the wires that the one before left, then repairs the
# functional mode and, once that is clean, hold in shift mode. The stage
# fails if a round still changes the layout after the last one.
current=$input
for round in $(seq 1 "$rounds"); do
  prefix=$FLOW_DIR/close_$round
  env INPUT_DB="$current" SPEF_PREFIX="$prefix" $openroad "$flow/extract.tcl"

  env INPUT_DB="$current" OUTPUT_DB="${prefix}_func.odb" SPEF_PREFIX="$prefix" \
    SIGNOFF_MODE=func SDC=constraints/func.sdc $openroad "$flow/close.tcl"
  if [[ $(cat "${prefix}_func.odb.changes") -gt 0 ]]; then
    echo "close round $round: functional repair rerouted $(cat "${prefix}_func.odb.changes") nets"
    current=${prefix}_func.odb
    continue
  fi

  env INPUT_DB="$current" OUTPUT_DB="${prefix}_shift.odb" SPEF_PREFIX="$prefix" \
    SIGNOFF_MODE=shift SDC=constraints/shift.sdc $openroad "$flow/close.tcl"
  if [[ $(cat "${prefix}_shift.odb.changes") -gt 0 ]]; then
    echo "close round $round: shift hold repair rerouted $(cat "${prefix}_shift.odb.changes") nets"
    current=${prefix}_shift.odb
    continue
  fi

  echo "close round $round: clean in both modes"
  cp "$current" "$output"
  cp "${prefix}_slow.spef" "${output%.odb}_slow.spef"
  cp "${prefix}_fast.spef" "${output%.odb}_fast.spef"
  exit 0
done

echo "close: still repairing after $rounds rounds" >&2
exit 1
