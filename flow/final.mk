.PHONY: final views routed-timing views-check views-check-selftest

final: $(BUILD)/6_final.odb $(BUILD)/6_final.v $(BUILD)/6_final.gds

VIEWS := $(BUILD)/views
views: $(addprefix $(VIEWS)/$(DESIGN),.lef .v .sdc .pins _slow.spef _typ.spef _fast.spef _slow.lib _typ.lib _fast.lib)

# the signal via check can be switched off, with SIGNAL_VIA_CHECK=off, only
# for a database that has no signal routing yet
SIGNAL_VIA_CHECK ?= on

.PRECIOUS: $(BUILD)/6_extract_%.hash $(BUILD)/6_model_%.hash

# the database that the final stage reads: the slew round, or for the ECO
# revision its last round
export FINAL_FROM ?= $(BUILD)/5_3_slew.odb

$(BUILD)/6_final.hash: $(FINAL_FROM) FORCE
	$(call stamp,flow/final.tcl flow/common.tcl $<,"$$(openroad -version)")

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(BUILD)/6_final.hash
	$(call run_stage,$(OPENROAD) flow/final.tcl,6_final)

$(BUILD)/6_final_gds.hash: $(BUILD)/6_final.def FORCE
	$(call stamp,flow/gds.py $<,"$$(klayout -v)" $(SIGNAL_VIA_CHECK) $(GDS_FILES) $(LAYER_MAP) $(KLAYOUT_TECH))

$(BUILD)/6_final.gds: $(BUILD)/6_final_gds.hash
	$(call run_stage,$(PYTHON_EXE) flow/gds.py --def $(BUILD)/6_final.def --top $(DESIGN) \
	  --tech $(KLAYOUT_TECH) --map $(LAYER_MAP) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  --gds $(GDS_FILES) --out $@ $(if $(filter off,$(SIGNAL_VIA_CHECK)),--no-via-check),6_final_gds)

# views, each corner in a session of its own
$(BUILD)/6_extract_%.hash: $(BUILD)/6_final.odb FORCE
	$(call stamp,flow/extract.tcl flow/common.tcl $<,"$$(openroad -version)" $*)

$(VIEWS)/$(DESIGN)_%.spef: $(BUILD)/6_extract_%.hash
	@mkdir -p $(@D)
	$(call run_stage,CORNER=$* EXTRACT_DB=$(BUILD)/6_final.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl,6_extract_$*)

$(BUILD)/6_abstract.hash: $(BUILD)/6_final.odb $(VIEWS)/$(DESIGN)_slow.spef FORCE
	$(call stamp,flow/abstract.tcl flow/common.tcl $(SDC_FILE) $(BUILD)/6_final.odb $(VIEWS)/$(DESIGN)_slow.spef,"$$(openroad -version)")

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).sdc $(BUILD)/6_model.sdc &: $(BUILD)/6_abstract.hash
	$(call run_stage,$(OPENROAD) flow/abstract.tcl,6_abstract)

# the pin order, whose committed copy in views/ sign-off compares with it
$(VIEWS)/$(DESIGN).pins: $(BUILD)/6_final.odb flow/pin_order.tcl
	@mkdir -p $(@D)
	PIN_DB=$< PIN_ORDER=$@ $(OPENROAD) flow/pin_order.tcl

$(VIEWS)/$(DESIGN).v: $(BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/6_model_%.hash: $(BUILD)/6_model.sdc $(VIEWS)/$(DESIGN)_%.spef FORCE
	$(call stamp,flow/timing_model.tcl flow/common.tcl $(BUILD)/6_final.odb $(BUILD)/6_model.sdc $(VIEWS)/$(DESIGN)_$*.spef,"$$(openroad -version)" $*)

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/6_model_%.hash
	$(call run_stage,CORNER=$* $(OPENROAD) flow/timing_model.tcl,6_model_$*)

# routed timing at the base and the ECO period, with the views' parasitics
routed-timing: $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef
	$(call run_stage,$(OPENROAD) flow/routed_timing.tcl,6_timing)

# the slow view in a wrapper against the block, port by port
VIEW_CHECK_INPUTS := $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_slow.spef $(BUILD)/6_final.odb $(BUILD)/6_model.sdc
VIEW_CHECK_SELFTEST ?= $(BUILD)/view_check_selftest

views-check: $(VIEW_CHECK_INPUTS)
	VIEW_LIB=$< VIEW_CHECK=$(BUILD)/reports/views_check_slow $(OPENROAD) flow/view_check.tcl

views-check-selftest: $(VIEW_CHECK_INPUTS)
	SELFTEST_BUILD=$(VIEW_CHECK_SELFTEST) bash tests/cases/view_check/run.sh $<
