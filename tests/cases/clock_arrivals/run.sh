#!/usr/bin/env bash
# the global-route stage's clock arrival check on good and bad arrivals
set -euo pipefail
export SELFTEST_BUILD=${SELFTEST_BUILD:-build/clock_arrivals_selftest}
openroad -no_init -no_splash -exit tests/cases/clock_arrivals/check.tcl
