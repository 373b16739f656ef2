# the test command: model tests, generated cases, bench, coverage, mutants, the flow
# through global placement and the checks on its database, and the scan and
# reset simulations
.PHONY: ci ci-model ci-function ci-early ci-sim

ci: ci-model ci-function ci-flow ci-early ci-sim survivors survivors-selftest

ci-model:
	python3 -m pytest -q tests
	python3 model/gen_cases.py
	git diff --exit-code -- tests/cases

ci-function:
	signoff run signoff/hornet_hex.toml --only lock,design,bench,coverage,mutants --out build/ci/function

ci-early: $(BUILD)/3_1_global_place.odb
	signoff run signoff/hornet_hex.toml --early $(BUILD)/3_1_global_place.odb --out build/ci/early

# the scan and reset simulations on their own cases and on the synthesized netlist
ci-sim: $(BUILD)/1_synth.v
	SELFTEST_BUILD=build/ci/scan_shift bash tests/cases/scan_shift/run.sh
	SELFTEST_BUILD=build/ci/clock_arrivals bash tests/cases/clock_arrivals/run.sh
	SELFTEST_BUILD=build/ci/xcheck bash tests/cases/xcheck/run.sh $(BUILD)/1_synth.v

# the surviving mutants in lockstep with the unchanged RTL, and the self-test of that check
SURVIVORS_BUILD ?= build/survivors
.PHONY: survivors survivors-selftest

survivors:
	python3 tests/survivors/lockstep.py --work $(SURVIVORS_BUILD)/check

survivors-selftest:
	python3 tests/survivors/lockstep.py --selftest --work $(SURVIVORS_BUILD)/selftest
