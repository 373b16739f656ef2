#!/usr/bin/env bash
# the slow view must pass, and each copy with one table shifted or one port renamed must fail
set -euo pipefail

view=${1:?usage: run.sh VIEW_LIB}
work=${SELFTEST_BUILD:-build/view_check_selftest}
openroad="openroad -no_init -no_splash -exit"
mkdir -p "$work"

passed=0
failed=0
expect() {
  local name=$1 status=$2 reason=$3 lib=$4 code=0
  VIEW_LIB=$lib VIEW_CHECK=$work/$name $openroad flow/view_check.tcl > "$work/$name.log" 2>&1 || code=$?
  tail -n 1 "$work/$name.log"
  if { [[ $status == pass && $code -eq 0 ]] || [[ $status == fail && $code -ne 0 ]]; } &&
    grep -q -- "$reason" "$work/$name.rpt" 2> /dev/null; then
    echo "selftest $name: exit $code as expected"
    passed=$((passed + 1))
  else
    echo "selftest $name: exit $code, expected a $status with '$reason' in $work/$name.rpt"
    failed=$((failed + 1))
  fi
}

tamper() {
  python3 tests/cases/view_check/tamper.py "$view" "$work/$1.lib" "${@:2}"
}

tamper setup shift 'axi_rdata[0]' setup_rising rise_constraint 0.5
tamper delay shift 'axi_araddr[31]' rising_edge cell_rise 0.5
tamper renamed rename rast_ready rast_ready_n

expect real pass "^PASS$" "$view"
expect setup fail "^axi_rdata\[0\] setup clk: the view differs by -0\.[45]" "$work/setup.lib"
expect delay fail "^axi_araddr\[31\] setup clk: the view differs by -0\.[45]" "$work/delay.lib"
expect renamed fail "^the view's session failed: .*rast_ready" "$work/renamed.lib"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
