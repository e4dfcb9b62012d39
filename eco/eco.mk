# functional ECO: a fill that has waited four cycles takes its bank ahead of probes
# rtl/ stays frozen; the patch is applied to a copy, rebuilt whenever the patch or a frozen source changes
ECO_BUILD ?= $(BUILD)/eco
ECO_PATCH := eco/fill_age_grant.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.sv))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))"))
ECO_LINT := verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module $(TOP)
ECO_MODELS := eco/lint.vlt models/fakeram7_128x64.sv models/fakeregfile_128x64.sv models/ICGx1_ASAP7_75t_R.v

.PHONY: eco-rtl eco-lint eco-bench

eco-rtl: $(ECO_BUILD)/rtl/applied

$(ECO_BUILD)/stamps/rtl: flow-force
	$(call flow_stamp,$(ECO_PATCH) $(ECO_SOURCES))

# a patch that needs fuzz or finds its change already made fails, and leaves no applied marker
$(ECO_BUILD)/rtl/applied: $(ECO_BUILD)/stamps/rtl
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	patch --directory=$(ECO_BUILD) --strip=1 --forward --batch --fuzz=0 --reject-file=- --no-backup-if-mismatch \
	  --input=$(abspath $(ECO_PATCH))
	touch $@

# the patched copy in both revisions: 0 is the base grant, 1 the ECO's
eco-lint: $(ECO_BUILD)/rtl/applied
	$(ECO_LINT) -GFILL_AGE_GRANT=0 $(ECO_RTL_FILES) $(ECO_MODELS)
	$(ECO_LINT) -GFILL_AGE_GRANT=1 $(ECO_RTL_FILES) $(ECO_MODELS)

# cells of the grant rewrite in one bank, mapped by yosys to the flow's RVT cells at SS
# abc reads no compressed Liberty, so those libraries are unpacked into the build
ECO_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_COST_BUILD := $(ECO_BUILD)/cost
ECO_COST_LIBRARIES := $(patsubst %,$(ECO_COST_BUILD)/asap7sc7p5t_%.lib,AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 \
  OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120) $(ECO_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

.PHONY: eco-cost

$(ECO_COST_BUILD)/%.lib: $(ECO_NLDM)/%.lib.gz
	mkdir -p $(@D)
	zcat $< > $@

eco-cost: $(ECO_BUILD)/rtl/applied $(ECO_COST_LIBRARIES)
	for revision in 0 1; do \
	  ECO_RTL=$(ECO_BUILD)/rtl FILL_AGE_GRANT=$$revision ECO_COST_BUILD=$(ECO_COST_BUILD) \
	  ECO_COST_LIBRARIES="$(ECO_COST_LIBRARIES)" ECO_COST_MACRO=$(ECO_NLDM)/fakeram7_128x64.lib \
	  ECO_COST_DONT_USE="$(FLOW_DONT_USE)" \
	  yosys -q -l $(ECO_COST_BUILD)/cost_$$revision.log -c eco/cost.tcl || exit 1; \
	done

# the testbench on the patched copy, with the bench's fill age grant switch
eco-bench: $(ECO_BUILD)/rtl/applied
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench --out $(BUILD)/signoff/eco_bench
