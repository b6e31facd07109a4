#!/usr/bin/env bash
# ============================================================================
# test_plans.sh
# make spare-reach on plan reports with known verdicts
# ============================================================================
# scripts/spare_reach.py runs on the report lines in tests/cases/spare_reach,
# each with a stand-in database and a module table whose second line holds
# that database's hash, as the spare plan writes it. Cases: the per-root
# figures listed when the spare set was first planned (must pass), the plan
# of run R41, whose FIFO root has no register covered (must fail on that
# root), the plan of run R47, whose FIFO root is covered and whose frame,
# clk_smp free mux, clk_link mux and assignment roots are over (must fail
# on those), one more register outside than listed in all (must fail), a
# report without one root, and a table planned on another database (each
# must fail with its message).

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/spare_reach
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

printf 'stand-in database\n' > "$work/final.odb"
hash=$(sha256sum < "$work/final.odb" | cut -c1-16)
printf 'name\tmaster\n# %s; test table\n' "$hash" > "$work/table.tsv"
printf 'name\tmaster\n# 0123456789abcdef; test table\n' > "$work/other.tsv"

failures=0
# expect NAME VERDICT PATTERN REPORT [TABLE]
expect() {
  local name=$1 verdict=$2 pattern=$3 report=$4 table=${5:-$work/table.tsv}
  local output status
  output=$(${PYTHON:-python3} "$root/scripts/spare_reach.py" --report "$report" --table "$table" \
             --odb "$work/final.odb" --limits "$root/scripts/spare_reach.tsv" 2>&1)
  status=$?
  local last=${output##*$'\n'}
  if [[ $verdict == pass && $status -eq 0 && $last == *"PASS"* ]] ||
     [[ $verdict == fail && $status -ne 0 && $last == *"FAIL"*$pattern* ]]; then
    echo "spare_reach_test: $name ok ($verdict)"
  else
    echo "spare_reach_test: $name WRONG (expected $verdict matching '$pattern', exit $status)"
    echo "$output" | sed 's/^/  /'
    failures=$((failures + 1))
  fi
}

expect listed pass "" "$cases/listed.rpt"
expect r41 fail "u_gate_fifo 92 (listed 0)" "$cases/r41.rpt"
expect r47 fail "over: u_gate_assign 4 (listed 3), u_gate_frame 66 (listed 8), u_link_mux 4 (listed 2), u_smp_mux 13 (listed 0))" "$cases/r47.rpt"

# One more register outside than listed in all, on a root with room
sed -e 's/\(u_gate_pulse.u_cell *registers  1920  covered  \)1348/\11347/' \
    -e 's/: 5952 of 6695$/: 5951 of 6695/' "$cases/listed.rpt" > "$work/over.rpt"
expect over fail "all 744 (listed 743)" "$work/over.rpt"

grep -v 'u_smp_mux' "$cases/listed.rpt" | sed 's/: 5952 of 6695$/: 5751 of 6494/' > "$work/missing.rpt"
expect missing-root fail "no count for the listed root u_smp_mux" "$work/missing.rpt"

expect other-database fail "was planned on database 0123456789abcdef" "$cases/listed.rpt" "$work/other.tsv"

if [[ $failures -gt 0 ]]; then
  echo "spare_reach_test: FAIL $failures of 6 cases"
  exit 1
fi
echo "spare_reach_test: PASS 6 cases"
