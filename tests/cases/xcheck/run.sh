#!/usr/bin/env bash
# the netlist (and the RTL, if RTL_DIR is given) must pass, and each copy with a reset removed must fail
set -euo pipefail

netlist=${1:?usage: run.sh NETLIST}
rtl=${RTL_DIR:-}
work=${SELFTEST_BUILD:-build/xcheck_selftest}
mkdir -p "$work"

passed=0
failed=0
expect() {
  local name=$1 status=$2 reason=$3 code=0
  shift 3
  python3 scripts/xcheck/xcheck.py "$@" --work "$work/$name" > "$work/$name.txt" 2>&1 || code=$?
  cat "$work/$name.txt"
  if { [[ $status == pass && $code -eq 0 ]] || [[ $status == fail && $code -ne 0 ]]; } && grep -q -- "$reason" "$work/$name.txt"; then
    echo "selftest $name: exit $code as expected"
    passed=$((passed + 1))
  else
    echo "selftest $name: exit $code, expected a $status with '$reason'"
    failed=$((failed + 1))
  fi
}

python3 tests/cases/xcheck/remove_reset.py netlist "$netlist" "$work/netlist_unreset.v"
expect netlist pass ": PASS$" --netlist "$netlist"
expect netlist_unreset fail "FAIL rast_valid is x" --netlist "$work/netlist_unreset.v"

if [[ -n $rtl ]]; then
  python3 tests/cases/xcheck/remove_reset.py rtl "$rtl" "$work/rtl_unreset"
  expect rtl pass ": PASS$" --rtl-dir "$rtl"
  expect rtl_unreset fail "FAIL rast_valid is x" --rtl-dir "$work/rtl_unreset"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
