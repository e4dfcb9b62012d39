VIEWS_DIR ?= build/views
VIEWS_DB := $(FLOW_BUILD)/6_final.odb
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_LIBERTY := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/kanjira_lap_%.lib)
VIEWS_FILES := $(VIEWS_DIR)/kanjira_lap.lef $(VIEWS_LIBERTY) $(VIEWS_DIR)/kanjira_lap.v $(VIEWS_DIR)/kanjira_lap.spef \
	$(VIEWS_DIR)/kanjira_lap.gds $(VIEWS_MODES:%=$(VIEWS_DIR)/kanjira_lap.%.sdc) $(VIEWS_DIR)/kanjira_lap.pins
# the views share the machine with place-and-route runs
VIEWS_THREADS := 4
VIEWS_OPENROAD := BUILD_DIR=$(FLOW_BUILD) PROJECT_ROOT=$(CURDIR) VIEWS_DIR=$(VIEWS_DIR) openroad -no_init -threads $(VIEWS_THREADS) -exit
VIEWS_CHECK := CHECK_DB=$(VIEWS_DB) openroad -no_init -threads $(VIEWS_THREADS) -exit
VIEWS_PAIRS := $(foreach corner,$(VIEWS_CORNERS),$(corner) $(VIEWS_DIR)/kanjira_lap_$(corner).lib)

# the views take the final database and GDS as they stand, so that making them never reruns the flow
# only a database or GDS that is missing is built first
VIEWS_NEEDS := $(if $(wildcard $(VIEWS_DB)),,$(VIEWS_DB))
VIEWS_GDS_NEEDS := $(if $(wildcard $(FLOW_BUILD)/6_final.gds),,$(FLOW_BUILD)/6_final.gds)

.PHONY: views views-check views-sdc-check views-cases

views: $(VIEWS_FILES) views-check

# parasitics
$(VIEWS_DIR)/stamps/spef: $(VIEWS_NEEDS) flow-force
	$(call flow_stamp,$(VIEWS_DB) flow/setup.tcl flow/views_spef.tcl)
$(VIEWS_DIR)/kanjira_lap.spef: $(VIEWS_DIR)/stamps/spef
	@mkdir -p $(VIEWS_DIR)/logs
	set -o pipefail; $(VIEWS_OPENROAD) flow/views_spef.tcl 2>&1 | tee $(VIEWS_DIR)/logs/spef.log | grep '^views:'

# abstract
$(VIEWS_DIR)/stamps/lef: $(VIEWS_NEEDS) flow-force
	$(call flow_stamp,$(VIEWS_DB) flow/views_lef.tcl)
$(VIEWS_DIR)/kanjira_lap.lef: $(VIEWS_DIR)/stamps/lef
	@mkdir -p $(VIEWS_DIR)/logs
	set -o pipefail; $(VIEWS_OPENROAD) flow/views_lef.tcl 2>&1 | tee $(VIEWS_DIR)/logs/lef.log | grep '^views:'

# timing models, one corner to a run
$(VIEWS_CORNERS:%=$(VIEWS_DIR)/stamps/liberty_%): $(VIEWS_DIR)/stamps/liberty_%: $(VIEWS_DIR)/kanjira_lap.spef flow-force
	$(call flow_stamp,$(VIEWS_DB) $(VIEWS_DIR)/kanjira_lap.spef flow/setup.tcl flow/views_liberty.tcl \
	  constraints/kanjira_lap.func.sdc /opt/signoff/sdc.tcl,corner $*)
$(VIEWS_LIBERTY): $(VIEWS_DIR)/kanjira_lap_%.lib: $(VIEWS_DIR)/stamps/liberty_%
	@mkdir -p $(VIEWS_DIR)/logs
	set -o pipefail; VIEWS_CORNER=$* $(VIEWS_OPENROAD) flow/views_liberty.tcl 2>&1 | tee $(VIEWS_DIR)/logs/liberty_$*.log | grep '^views:'

# constraints with each port budget's reference register written out, one mode to a run
# the run also writes what the constraints set on the database, which the view's check compares with
$(VIEWS_MODES:%=$(VIEWS_DIR)/stamps/sdc_%): $(VIEWS_DIR)/stamps/sdc_%: $(VIEWS_DIR)/kanjira_lap.spef flow-force
	$(call flow_stamp,$(VIEWS_DB) $(VIEWS_DIR)/kanjira_lap.spef flow/setup.tcl flow/views_sdc.tcl \
	  constraints/kanjira_lap.$*.sdc /opt/signoff/sdc.tcl,mode $*)
$(VIEWS_MODES:%=$(VIEWS_DIR)/kanjira_lap.%.sdc): $(VIEWS_DIR)/kanjira_lap.%.sdc: $(VIEWS_DIR)/stamps/sdc_%
	@mkdir -p $(VIEWS_DIR)/logs
	set -o pipefail; VIEWS_MODE=$* $(VIEWS_OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_DIR)/logs/sdc_$*.log | grep '^views:'

# pin order
$(VIEWS_DIR)/stamps/pins: $(VIEWS_NEEDS) flow-force
	$(call flow_stamp,$(VIEWS_DB) flow/views_pins.tcl)
$(VIEWS_DIR)/kanjira_lap.pins: $(VIEWS_DIR)/stamps/pins
	@mkdir -p $(VIEWS_DIR)/logs
	set -o pipefail; $(VIEWS_OPENROAD) flow/views_pins.tcl 2>&1 | tee $(VIEWS_DIR)/logs/pins.log | grep '^views:'

# copies
$(VIEWS_DIR)/stamps/netlist: $(VIEWS_NEEDS) flow-force
	$(call flow_stamp,$(FLOW_BUILD)/6_final.v)
$(VIEWS_DIR)/kanjira_lap.v: $(VIEWS_DIR)/stamps/netlist
	cp $(FLOW_BUILD)/6_final.v $@

$(VIEWS_DIR)/stamps/gds: $(VIEWS_GDS_NEEDS) flow-force
	$(call flow_stamp,$(FLOW_BUILD)/6_final.gds)
$(VIEWS_DIR)/kanjira_lap.gds: $(VIEWS_DIR)/stamps/gds
	cp $(FLOW_BUILD)/6_final.gds $@

# checks of the views against the final database
# each model is timed at its ports in a session of its own and compared with the next slower one
define views_model_timing
	set -o pipefail; CHECK_CORNER=$(1) CHECK_LIBERTY=$(VIEWS_DIR)/kanjira_lap_$(1).lib CHECK_TIMING=$(VIEWS_DIR)/kanjira_lap_$(1).timing $(2) \
	  sta -no_init -exit scripts/check_model_timing.tcl 2>&1 | tee $(VIEWS_DIR)/logs/check_model_timing_$(1).log | grep '^check_model_timing:'
endef

# each constraints view is read by OpenSTA alone, with the hand-off netlist and the kit's Liberty and nothing of
# the sign-off installation, and must set what the constraints set on the final database
views_sdc_check = CHECK_SDC=$(or $(2),$(VIEWS_DIR)/kanjira_lap.$(1).sdc) CHECK_NETLIST=$(VIEWS_DIR)/kanjira_lap.v \
	CHECK_DATABASE_SDC=$(VIEWS_DIR)/check/kanjira_lap.$(1).database.sdc \
	CHECK_WRITTEN=$(or $(3),$(VIEWS_DIR)/check/kanjira_lap.$(1).view.sdc) sta -no_init -exit scripts/check_sdc_view.tcl
views-sdc-check: $(VIEWS_MODES:%=$(VIEWS_DIR)/kanjira_lap.%.sdc) $(VIEWS_DIR)/kanjira_lap.v
	set -o pipefail; $(call views_sdc_check,func) 2>&1 | tee $(VIEWS_DIR)/logs/check_sdc_func.log | grep '^check_sdc_view:'
	set -o pipefail; $(call views_sdc_check,shift) 2>&1 | tee $(VIEWS_DIR)/logs/check_sdc_shift.log | grep '^check_sdc_view:'

views-check: $(VIEWS_FILES) views-sdc-check
	set -o pipefail; CHECK_LEF=$(VIEWS_DIR)/kanjira_lap.lef $(VIEWS_CHECK) scripts/check_lef.tcl 2>&1 \
	  | tee $(VIEWS_DIR)/logs/check_lef.log | grep '^check_lef:'
	set -o pipefail; CHECK_LIBERTY="$(VIEWS_PAIRS)" $(VIEWS_CHECK) scripts/check_liberty.tcl 2>&1 \
	  | tee $(VIEWS_DIR)/logs/check_liberty.log | grep '^check_liberty:'
	$(call views_model_timing,SS)
	$(call views_model_timing,TT,CHECK_SLOWER=$(VIEWS_DIR)/kanjira_lap_SS.timing)
	$(call views_model_timing,FF,CHECK_SLOWER=$(VIEWS_DIR)/kanjira_lap_TT.timing)
	set -o pipefail; CHECK_PINS=$(VIEWS_DIR)/kanjira_lap.pins $(VIEWS_CHECK) scripts/check_pin_order.tcl 2>&1 \
	  | tee $(VIEWS_DIR)/logs/check_pin_order.log | grep '^check_pin_order:'

# every planted case must make its check fail with the reason given
VIEWS_CASES := tests/cases/views
define views_damage
	@mkdir -p $(VIEWS_DIR)/cases $(VIEWS_DIR)/logs
	tclsh $(VIEWS_CASES)/$(1).tcl $(2) $(VIEWS_DIR)/cases/$(3)
endef
define views_expect_failure
	@if $(1) > $(VIEWS_DIR)/logs/case_$(2).log 2>&1; then echo "case $(2): PASSED, expected a failure"; exit 1; fi
	@grep -q -- '$(3)' $(VIEWS_DIR)/logs/case_$(2).log || { echo "case $(2): failed without '$(3)'"; tail -5 $(VIEWS_DIR)/logs/case_$(2).log; exit 1; }
	@echo "case $(2): fails as expected ($(3))"
endef
VIEWS_BAD_PAIRS = $(foreach corner,$(VIEWS_CORNERS),$(corner) $(if $(filter $(1),$(corner)),$(VIEWS_DIR)/cases,$(VIEWS_DIR))/kanjira_lap_$(corner).lib)
views-cases: views-check
	$(call views_damage,lef_port_removed,$(VIEWS_DIR)/kanjira_lap.lef,kanjira_lap.lef)
	$(call views_expect_failure,CHECK_LEF=$(VIEWS_DIR)/cases/kanjira_lap.lef $(VIEWS_CHECK) scripts/check_lef.tcl,lef_port_removed,port fill_idle has no pin in the abstract)
	$(call views_damage,lef_supply_on_m8,$(VIEWS_DIR)/kanjira_lap.lef,kanjira_lap.lef)
	$(call views_expect_failure,CHECK_LEF=$(VIEWS_DIR)/cases/kanjira_lap.lef $(VIEWS_CHECK) scripts/check_lef.tcl,lef_supply_on_m8,VDD has no shape on M9)
	$(call views_damage,lef_unobstructed,$(VIEWS_DIR)/kanjira_lap.lef,kanjira_lap.lef)
	$(call views_expect_failure,CHECK_LEF=$(VIEWS_DIR)/cases/kanjira_lap.lef $(VIEWS_CHECK) scripts/check_lef.tcl,lef_unobstructed,no obstruction on M1)
	$(call views_damage,liberty_truncated,$(VIEWS_DIR)/kanjira_lap_TT.lib,kanjira_lap_TT.lib)
	$(call views_expect_failure,CHECK_LIBERTY="$(call VIEWS_BAD_PAIRS,TT)" $(VIEWS_CHECK) scripts/check_liberty.tcl,liberty_truncated,kanjira_lap_TT.lib does not parse)
	$(call views_damage,liberty_port_removed,$(VIEWS_DIR)/kanjira_lap_SS.lib,kanjira_lap_SS.lib)
	$(call views_expect_failure,CHECK_LIBERTY="$(call VIEWS_BAD_PAIRS,SS)" $(VIEWS_CHECK) scripts/check_liberty.tcl,liberty_port_removed,SS: port fill_idle is no pin of the model)
	$(call views_damage,liberty_fast_as_slow,$(VIEWS_DIR)/kanjira_lap_SS.lib,kanjira_lap_FF.lib)
	$(call views_expect_failure,CHECK_CORNER=FF CHECK_LIBERTY=$(VIEWS_DIR)/cases/kanjira_lap_FF.lib CHECK_TIMING=$(VIEWS_DIR)/cases/kanjira_lap_FF.timing \
	  CHECK_SLOWER=$(VIEWS_DIR)/kanjira_lap_TT.timing sta -no_init -exit scripts/check_model_timing.tcl,liberty_fast_as_slow,FF is not faster than TT)
	$(call views_damage,liberty_ideal_clocks,$(VIEWS_DIR)/kanjira_lap_TT.lib,kanjira_lap_TT.lib)
	$(call views_expect_failure,CHECK_CORNER=TT CHECK_LIBERTY=$(VIEWS_DIR)/cases/kanjira_lap_TT.lib CHECK_TIMING=$(VIEWS_DIR)/cases/kanjira_lap_TT.timing \
	  sta -no_init -exit scripts/check_model_timing.tcl,liberty_ideal_clocks,clk has no insertion delay)
	$(call views_damage,pins_listed_twice,$(VIEWS_DIR)/kanjira_lap.pins,kanjira_lap.pins)
	$(call views_expect_failure,CHECK_PINS=$(VIEWS_DIR)/cases/kanjira_lap.pins $(VIEWS_CHECK) scripts/check_pin_order.tcl,pins_listed_twice,rst_n is listed 2 times)
	$(call views_damage,pins_missing,$(VIEWS_DIR)/kanjira_lap.pins,kanjira_lap.pins)
	$(call views_expect_failure,CHECK_PINS=$(VIEWS_DIR)/cases/kanjira_lap.pins $(VIEWS_CHECK) scripts/check_pin_order.tcl,pins_missing,fill_idle is not listed)
	$(call views_damage,sdc_helper_sourced,$(VIEWS_DIR)/kanjira_lap.func.sdc,kanjira_lap.func.sdc)
	$(call views_expect_failure,$(call views_sdc_check,func,$(VIEWS_DIR)/cases/kanjira_lap.func.sdc,$(VIEWS_DIR)/cases/kanjira_lap.func.view.sdc),sdc_helper_sourced,kanjira_lap.func.sdc names /opt/signoff)
	$(call views_damage,sdc_unknown_pin,$(VIEWS_DIR)/kanjira_lap.func.sdc,kanjira_lap.func.sdc)
	$(call views_expect_failure,$(call views_sdc_check,func,$(VIEWS_DIR)/cases/kanjira_lap.func.sdc,$(VIEWS_DIR)/cases/kanjira_lap.func.view.sdc),sdc_unknown_pin,kanjira_lap.func.sdc does not read)
	$(call views_damage,sdc_reference_lost,$(VIEWS_DIR)/kanjira_lap.shift.sdc,kanjira_lap.shift.sdc)
	$(call views_expect_failure,$(call views_sdc_check,shift,$(VIEWS_DIR)/cases/kanjira_lap.shift.sdc,$(VIEWS_DIR)/cases/kanjira_lap.shift.view.sdc),sdc_reference_lost,kanjira_lap.shift.sdc lacks)
