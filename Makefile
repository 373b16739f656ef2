include flow/flow.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

OPENROAD := openroad -no_init -no_splash -exit
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_DB ?= $(BUILD)/3_place.odb

.PHONY: clock-arrivals-selftest
.PHONY: all synth floorplan global-place place cts grt route repair slew-round feed-points images layout-image \
  scan-shift scan-shift-selftest xcheck xcheck-selftest signoff ci-flow check-floorplan \
  check-floorplan-selftest clean-flow FORCE

all: slew-round

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global-place: $(BUILD)/3_1_global_place.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
repair: $(BUILD)/5_2_repair.odb
slew-round: $(BUILD)/5_3_slew.odb

# a stage reruns when the hash of its inputs changes; the stamp keeps its
# date while the hash stays the same, so touching a file reruns nothing. The
# hash covers the files and the settings that their scripts read.
define stamp
	@mkdir -p $(@D)
	@{ for name in $$(grep -oh 'env(\w*)' $(filter %.tcl %.sdc,$(1)) /dev/null | sort -u | sed 's/env(\(.*\))/\1/'); do \
	  printf '%s=%s\n' "$$name" "$${!name-}"; done; printf '%s\n' $(2); sha256sum $(1); } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@start=$$(date +%s); $(1) 2>&1 | tee $(BUILD)/logs/$(2).log; \
	echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/$(2).log
endef

$(BUILD)/1_synth.hash: FORCE
	$(call stamp,flow/synth.tcl flow/synth/*.v design.json $(RTL),"$$(yosys -V)")

$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash
	$(call run_stage,yosys -c flow/synth.tcl,1_synth)

$(BUILD)/2_floorplan.hash: $(NETLIST) FORCE
	$(call stamp,flow/floorplan.tcl flow/common.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(PIN_PLACES) $(SDC_FILE) $(NETLIST),"$$(openroad -version)")

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.hash
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_1_global_place.hash: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,flow/global_place.tcl flow/channels.tcl flow/regions.tcl flow/common.tcl flow/pins.tcl $(PIN_PLACES) $(SDC_FILE) $<,"$$(openroad -version)")

$(BUILD)/3_1_global_place.odb: $(BUILD)/3_1_global_place.hash
	$(call run_stage,$(OPENROAD) flow/global_place.tcl,3_1_global_place)

$(BUILD)/3_place.hash: $(BUILD)/3_1_global_place.odb FORCE
	$(call stamp,flow/place.tcl flow/scan.tcl flow/branches.tcl flow/common.tcl flow/timing_report.tcl $(SDC_FILE) $<,"$$(openroad -version)")

$(BUILD)/3_place.odb: $(BUILD)/3_place.hash
	$(call run_stage,$(OPENROAD) flow/place.tcl,3_place)

$(BUILD)/4_cts.hash: $(BUILD)/3_place.odb FORCE
	$(call stamp,flow/cts.tcl flow/clock_sides.tcl flow/common.tcl flow/timing_report.tcl $(SDC_FILE) $<,"$$(openroad -version)")

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.hash
	$(call run_stage,$(OPENROAD) flow/cts.tcl,4_cts)

$(BUILD)/5_1_grt.hash: $(BUILD)/4_cts.odb FORCE
	$(call stamp,flow/grt.tcl flow/common.tcl flow/timing_report.tcl flow/clock_arrivals.tcl flow/port_clocks.tcl $(SDC_FILE) $<,"$$(openroad -version)")

$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.hash
	$(call run_stage,$(OPENROAD) flow/grt.tcl,5_1_grt)

$(BUILD)/5_route.hash: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,flow/route.tcl flow/common.tcl $<,"$$(openroad -version)")

$(BUILD)/5_route.odb: $(BUILD)/5_route.hash
	$(call run_stage,$(OPENROAD) flow/route.tcl,5_route)

# slew, setup and hold repaired with the routed parasitics, and the changed
# nets routed again, in one round: it writes a candidate, which is
# extracted and kept only if it has no more misses than the round's start
# (flow/judge.tcl). The macro generates further rounds, each from the last;
# r20b's round left no setup, hold, slew, capacitance or antenna miss, so
# the flow runs one. Extraction runs in
# sessions of its own, because it leaves wires that the router can no
# longer read. The judge copies files with their old dates, so its outputs
# are touched after it, or every later make would run it again.
# $(1) is the stage read, $(2) the stage written
.PRECIOUS: $(BUILD)/5_route_extract_%.hash

$(BUILD)/5_route_extract_%.hash: $(BUILD)/5_route.odb FORCE
	$(call stamp,flow/extract.tcl flow/common.tcl $<,"$$(openroad -version)" $*)

$(BUILD)/5_route_%.spef: $(BUILD)/5_route_extract_%.hash
	$(call run_stage,CORNER=$* EXTRACT_DB=$(BUILD)/5_route.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl,5_route_extract_$*)

define repair_round
.PRECIOUS: $(BUILD)/$(2)_candidate_extract_%.hash

$(BUILD)/$(2)_candidate.hash: $(BUILD)/$(1).odb $(BUILD)/$(1)_slow.spef $(BUILD)/$(1)_fast.spef FORCE
	$$(call stamp,$(3) flow/routes.tcl flow/macro_hold.tcl flow/antennas.tcl flow/common.tcl flow/timing_report.tcl $$(SDC_FILE) $$(filter-out FORCE,$$^),"$$$$(openroad -version)" $(1) $(2))

$(BUILD)/$(2)_candidate.odb: $(BUILD)/$(2)_candidate.hash
	$$(call run_stage,REPAIR_FROM=$(1) REPAIR_TO=$(2)_candidate $$(OPENROAD) $(3),$(2)_candidate)

$(BUILD)/$(2)_candidate_extract_%.hash: $(BUILD)/$(2)_candidate.odb FORCE
	$$(call stamp,flow/extract.tcl flow/common.tcl $$<,"$$$$(openroad -version)" $$*)

$(BUILD)/$(2)_candidate_%.spef: $(BUILD)/$(2)_candidate_extract_%.hash
	$$(call run_stage,CORNER=$$* EXTRACT_DB=$(BUILD)/$(2)_candidate.odb EXTRACT_SPEF=$$@ $$(OPENROAD) flow/extract.tcl,$(2)_candidate_extract_$$*)

$(BUILD)/$(2).hash: $(BUILD)/$(2)_candidate_slow.spef $(BUILD)/$(2)_candidate_fast.spef FORCE
	$$(call stamp,flow/judge.tcl flow/common.tcl flow/timing_report.tcl $$(SDC_FILE) $(BUILD)/$(1).odb $(BUILD)/$(1)_slow.spef $(BUILD)/$(1)_fast.spef $(BUILD)/$(2)_candidate.odb $$(filter-out FORCE,$$^),"$$$$(openroad -version)" $(1) $(2))

$(BUILD)/$(2).odb $(BUILD)/$(2)_slow.spef $(BUILD)/$(2)_fast.spef &: $(BUILD)/$(2).hash
	$$(call run_stage,JUDGE_FROM=$(1) JUDGE_CANDIDATE=$(2)_candidate JUDGE_TO=$(2) $$(OPENROAD) flow/judge.tcl,$(2))
	@touch $(BUILD)/$(2).odb $(BUILD)/$(2)_slow.spef $(BUILD)/$(2)_fast.spef
endef

$(eval $(call repair_round,5_route,5_2_repair,flow/repair.tcl))

# the slew misses that the round left: a repeater on a long route or a
# stronger driver, with only those nets routed again (flow/slew_round.tcl),
# judged as a round
$(eval $(call repair_round,5_2_repair,5_3_slew,flow/slew_round.tcl))

# pictures of the global route, drawn without a display
images: $(BUILD)/5_1_grt.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/images.tcl

# the routed layout, drawn without a display
layout-image: $(BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_image.tcl

# the CI subset stops after global placement
ci-flow: $(BUILD)/3_1_global_place.odb
	$(MAKE) check-floorplan check-floorplan-selftest CHECK_DB=$(BUILD)/3_1_global_place.odb

check-floorplan: $(CHECK_DB)
	DATABASE=$(CHECK_DB) DUMP=$(CHECK_DB:.odb=.json) $(OPENROAD) flow/dump_floorplan.tcl
	python3 scripts/check_floorplan.py --settings flow/flow.mk $(CHECK_DB:.odb=.json)

check-floorplan-selftest: $(CHECK_DB)
	bash tests/cases/check_floorplan/run.sh $(CHECK_DB)

include flow/final.mk
include flow/eco.mk

# scan chains traced and shifted through a netlist
SCAN_NETLIST ?= $(BUILD)/6_final.v
XCHECK_NETLIST ?= $(BUILD)/6_final.v

$(BUILD)/3_place.v: $(BUILD)/3_place.odb ;

scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --work $(BUILD)/scan_shift

scan-shift-selftest:
	SELFTEST_BUILD=$(BUILD)/scan_shift_selftest bash tests/cases/scan_shift/run.sh

# the global-route stage's clock arrival check on arrivals of its own
clock-arrivals-selftest:
	SELFTEST_BUILD=$(BUILD)/clock_arrivals_selftest bash tests/cases/clock_arrivals/run.sh

# four-state reset simulation of a netlist
xcheck: $(XCHECK_NETLIST)
	python3 scripts/xcheck/xcheck.py --netlist $(XCHECK_NETLIST) --work $(BUILD)/xcheck

xcheck-selftest: $(XCHECK_NETLIST)
	SELFTEST_BUILD=$(BUILD)/xcheck_selftest bash tests/cases/xcheck/run.sh $(XCHECK_NETLIST)

# feed points of the power check at the chip's TopMetal2 crossings
feed-points: $(BUILD)/6_final.odb
	FEED_DB=$< FEED_TOML=signoff/hornet_hex.power.toml $(OPENROAD) flow/feed_points.tcl

# both revisions to GDS, the project's own checks on their routed databases
# and netlists, and the whole sign-off of each (SIGNOFF_ARGS, such as
# -j 7 --record). The two halves share only the base revision's final
# database and views, so `make -j2 signoff` runs the base revision's checks
# and sign-off beside the ECO rounds; every stage keeps its own thread count,
# so the results are the same either way. A revision's verdict does not stop
# the other's run; the target fails if either run fails
.PHONY: signoff-base signoff-eco
signoff: signoff-base signoff-eco
	@status=0; for half in base eco; do \
	  code=$$(cat $(BUILD)/signoff_$$half.status); echo "signoff $$half: exit $$code"; \
	  [ "$$code" = 0 ] || status=1; done; exit $$status

signoff-base: final views routed-timing
	@rm -f $(BUILD)/signoff_base.status
	$(MAKE) check-floorplan CHECK_DB=$(BUILD)/6_final.odb
	$(MAKE) scan-shift scan-shift-selftest xcheck xcheck-selftest clock-arrivals-selftest SCAN_NETLIST=$(BUILD)/6_final.v XCHECK_NETLIST=$(BUILD)/6_final.v
	$(MAKE) views-check views-check-selftest
	code=0; signoff run signoff/hornet_hex.toml -D build=$(BUILD) $(SIGNOFF_ARGS) || code=$$?; \
	echo $$code > $(BUILD)/signoff_base.status

signoff-eco: eco-final
	@rm -f $(BUILD)/signoff_eco.status
	$(MAKE) check-floorplan CHECK_DB=$(ECO_BUILD)/6_final.odb
	$(MAKE) BUILD=$(ECO_BUILD) FINAL_FROM=$(ECO_LAST) PERIOD=$(ECO_PERIOD) scan-shift xcheck \
	  SCAN_NETLIST=$(ECO_BUILD)/6_final.v XCHECK_NETLIST=$(ECO_BUILD)/6_final.v
	$(MAKE) BUILD=$(ECO_BUILD) FINAL_FROM=$(ECO_LAST) PERIOD=$(ECO_PERIOD) views-check
	code=0; signoff run signoff/hornet_hex_eco.toml -D build=$(ECO_BUILD) -D base=$(BUILD) $(SIGNOFF_ARGS) || code=$$?; \
	echo $$code > $(BUILD)/signoff_eco.status

clean-flow:
	rm -rf $(BUILD)

FORCE:

include ci.mk
