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

# the views take the final database and GDS as they stand, so that making them never reruns the flow
# only a database or GDS that is missing is built first
VIEWS_NEEDS := $(if $(wildcard $(VIEWS_DB)),,$(VIEWS_DB))
VIEWS_GDS_NEEDS := $(if $(wildcard $(FLOW_BUILD)/6_final.gds),,$(FLOW_BUILD)/6_final.gds)

.PHONY: views

views: $(VIEWS_FILES)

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

$(VIEWS_MODES:%=$(VIEWS_DIR)/stamps/sdc_%): $(VIEWS_DIR)/stamps/sdc_%: flow-force
	$(call flow_stamp,constraints/kanjira_lap.$*.sdc)
$(VIEWS_MODES:%=$(VIEWS_DIR)/kanjira_lap.%.sdc): $(VIEWS_DIR)/kanjira_lap.%.sdc: $(VIEWS_DIR)/stamps/sdc_%
	cp constraints/kanjira_lap.$*.sdc $@
