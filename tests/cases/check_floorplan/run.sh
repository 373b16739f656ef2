#!/usr/bin/env bash
# each bad input must fail the item that its good counterpart passes
set -euo pipefail

database=$1
work=${SELFTEST_BUILD:-build/flow_selftest}
openroad="openroad -no_init -no_splash -exit"
mkdir -p "$work"

dump() {
  DATABASE=$1 DUMP=$2 $openroad flow/dump_floorplan.tcl > "$2.log"
}

check() {
  python3 scripts/check_floorplan.py --settings "$2" "$3" > "$work/$1.txt" || true
  cat "$work/$1.txt"
}

state() {
  sed -n "s/^\(PASS\|FAIL\|SKIP\) $2: .*/\1/p" "$work/$1.txt"
}

passed=0
failed=0
expect() {
  local good=$1 bad=$2 item=$3
  if [[ $(state "$good" "$item") == PASS && $(state "$bad" "$item") == FAIL ]]; then
    echo "selftest $bad: $item passes on $good and fails on $bad"
    passed=$((passed + 1))
  else
    echo "selftest $bad: $item gave '$(state "$good" "$item")' on $good and '$(state "$bad" "$item")' on $bad"
    failed=$((failed + 1))
  fi
}

dump "$database" "$work/real.json"
check real flow/flow.mk "$work/real.json"

# one bank macro mirrored in a copy of the database
DATABASE=$database OUTPUT=$work/flipped.odb $openroad tests/cases/check_floorplan/flip_macro.tcl
dump "$work/flipped.odb" "$work/flipped.json"
check flipped flow/flow.mk "$work/flipped.json"
expect real flipped macros

# settings with a square outline
sed 's/^export CORE_ASPECT := .*/export CORE_ASPECT := 1.0/' flow/flow.mk > "$work/square.mk"
check square "$work/square.mk" "$work/real.json"
expect real square settings

# settings with another frozen outline than the database's
sed 's/^export CORE_WIDTH := .*/export CORE_WIDTH := 2000.00/' flow/flow.mk > "$work/outline.mk"
check outline "$work/outline.mk" "$work/real.json"
if [[ $(state outline utilization) == FAIL ]]; then
  echo "selftest outline: utilization fails on an outline other than the frozen one"
  passed=$((passed + 1))
else
  echo "selftest outline: utilization gave '$(state outline utilization)' on an outline other than the frozen one"
  failed=$((failed + 1))
fi

# the dump with the die 20 um wider, and so off its 3:2 aspect
python3 - "$work/real.json" "$work/wide.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
design["die"][2] += 20.0
json.dump(design, open(sys.argv[2], "w"))
PY
check wide flow/flow.mk "$work/wide.json"
expect real wide die

# stitched copies of the dump, within the chain rules and against them
python3 tests/cases/check_floorplan/chains.py "$work/real.json" "$work/stitched.json" "$work/mixed.json" \
  "$work/ending.json"
check stitched flow/flow.mk "$work/stitched.json"
check mixed flow/flow.mk "$work/mixed.json"
check ending flow/flow.mk "$work/ending.json"
expect stitched mixed chains
expect stitched ending chains

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
