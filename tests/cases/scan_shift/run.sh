#!/usr/bin/env bash
# the good netlist must pass, and each netlist derived from it must fail for its own reason
set -euo pipefail

netlist=${1:-tests/cases/scan_shift/small.v}
work=${SELFTEST_BUILD:-build/scan_shift_selftest}
mkdir -p "$work"

python3 tests/cases/scan_shift/mutate.py "$netlist" "$work"
cp "$netlist" "$work/good.v"

passed=0
failed=0
expect() {
  local name=$1 status=$2 reason=$3 code=0
  python3 scripts/scan_shift.py "$work/$name.v" --work "$work/$name" > "$work/$name.txt" 2>&1 || code=$?
  cat "$work/$name.txt"
  if { [[ $status == pass && $code -eq 0 ]] || [[ $status == fail && $code -ne 0 ]]; } && grep -q -- "$reason" "$work/$name.txt"; then
    echo "selftest $name: exit $code as expected"
    passed=$((passed + 1))
  else
    echo "selftest $name: exit $code, expected a $status with '$reason'"
    failed=$((failed + 1))
  fi
}

expect good pass ": PASS$"
expect cut fail "chain 0 .* is cut after"
expect swapped fail "ends at scan_out\[1\] instead of scan_out\[0\]"
expect bypass fail "chain .* scan_out is [0x] at edge"
expect mixed fail "mixes the clock domains"
expect long fail "more than 512"
expect ending fail "ends on the synchronizer first stage"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
