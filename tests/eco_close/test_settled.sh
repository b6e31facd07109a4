#!/usr/bin/env bash
# ============================================================================
# test_settled.sh
# The closing rounds stop with an error when a round changes nothing but
# leaves negative slack
# ============================================================================
# flow/eco_close.sh runs with a stand-in for openroad on PATH, which writes
# what each round's session would: the number of rerouted nets and the slack
# after the round. Four cases: clean (must pass), negative setup in func
# mode, negative hold in shift mode, and repairs that never end (each must
# fail with its message).

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/bin"
cat > "$work/bin/openroad" <<'STUB'
#!/usr/bin/env bash
# Stand-in session: the last argument is the script
script=${@: -1}
case $script in
  */extract.tcl)
    : > "${SPEF_PREFIX}_slow.spef"; : > "${SPEF_PREFIX}_fast.spef" ;;
  */eco_close.tcl)
    mode=$SIGNOFF_MODE
    echo "${STUB_CHANGES:-0}" > "$OUTPUT_DB.changes"
    if [[ $mode == func ]]; then echo "$STUB_FUNC_SLACK" > "$OUTPUT_DB.slack"
    else echo "$STUB_SHIFT_SLACK" > "$OUTPUT_DB.slack"; fi
    : > "$OUTPUT_DB" ;;
esac
STUB
chmod +x "$work/bin/openroad"

failed=0
run() {
  local name=$1 expect=$2 pattern=$3
  shift 3
  local dir=$work/$name
  mkdir -p "$dir"
  : > "$dir/in.odb"
  : > "$dir/start.txt"
  (cd "$root" && env PATH="$work/bin:$PATH" THREADS=1 FLOW_DIR="$dir" "$@" \
     flow/eco_close.sh "$dir/in.odb" "$dir/out.odb" 2 "$dir/start.txt") > "$dir/log" 2>&1
  local status=$?
  if [[ $expect == pass && $status -eq 0 ]] || { [[ $expect == fail && $status -ne 0 ]] && grep -q "$pattern" "$dir/log"; }; then
    echo "test_settled: PASS $name ($expect, exit $status)"
  else
    echo "test_settled: FAIL $name: expected $expect, exit $status: $(tail -n 1 "$dir/log")"
    failed=$((failed + 1))
  fi
}

run clean         pass ""                                   STUB_FUNC_SLACK="0.2 0.03"  STUB_SHIFT_SLACK="22.7 0.11"
run setup_missed  fail "changed nothing in func mode"        STUB_FUNC_SLACK="-0.218 0.03" STUB_SHIFT_SLACK="22.7 0.11"
run shift_hold    fail "changed nothing in shift mode"       STUB_FUNC_SLACK="0.2 0.03"  STUB_SHIFT_SLACK="22.7 -0.002"
run never_settles fail "still repairing after 2 rounds"      STUB_CHANGES=3 STUB_FUNC_SLACK="-0.1 0.03" STUB_SHIFT_SLACK="22.7 0.11"

echo "test_settled: $failed of 4 cases failed"
test $failed -eq 0
