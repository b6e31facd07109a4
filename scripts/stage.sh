#!/usr/bin/env bash
# ============================================================================
# stage.sh
# Runs one flow stage when its inputs' content changes
# ============================================================================

set -euo pipefail

name=$1
dir=$2
shift 2

inputs=()
outputs=()
vars=""
while [[ $# -gt 0 && $1 != "--" ]]; do
  case $1 in
    --inputs)  shift; while [[ $# -gt 0 && $1 != --* ]]; do inputs+=("$1"); shift; done ;;
    --outputs) shift; while [[ $# -gt 0 && $1 != --* ]]; do outputs+=("$1"); shift; done ;;
    --vars)    vars=$2; shift 2 ;;
    *)         echo "stage.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done
shift

# ----------------------------------------------------------------------------
# Input digest
# ----------------------------------------------------------------------------
# Stages compare content, not dates, because a fresh checkout beside an
# old build folder has new dates on every file.
for file in "${inputs[@]}"; do
  if [[ ! -f $file ]]; then
    echo "$name: input $file is missing" >&2
    exit 1
  fi
done

digest=$( {
  for file in "${inputs[@]}"; do
    printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
  done
  printf 'vars %s\n' "$vars"
} | sha256sum | cut -d' ' -f1)

mkdir -p "$dir/logs" "$dir/stamps"
stamp=$dir/stamps/$name
log=$dir/logs/$name.log

current=1
[[ -f $stamp && $(head -n1 "$stamp") == "$digest" ]] || current=0
for file in "${outputs[@]}"; do
  [[ -f $file ]] || current=0
done

if [[ $current -eq 1 ]]; then
  echo "$name: up to date ($(sed -n 2p "$stamp") s when built)"
  exit 0
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
rm -f "$stamp" "${outputs[@]}"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "$name: FAILED after $(( $(date +%s) - start )) s" >&2
  exit 1
fi
seconds=$(( $(date +%s) - start ))

for file in "${outputs[@]}"; do
  if [[ ! -f $file ]]; then
    echo "$name: $file was not written" >&2
    exit 1
  fi
done

printf '%s\n%s\n' "$digest" "$seconds" > "$stamp"
echo "$name: done in $seconds s"
