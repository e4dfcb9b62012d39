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

# the four-state reset simulation with the patched files in place of their frozen sources
ECO_PATCHED := $(shell sed -n 's,^+++ b/,,p' $(ECO_PATCH))

.PHONY: eco-xprop

eco-xprop: $(ECO_BUILD)/rtl/applied
	scripts/xprop.sh $(DFT_BUILD)/xprop_eco $(foreach file,$(ECO_PATCHED),$(file)=$(ECO_BUILD)/$(file))

# layout of the revision, a script on the base revision's final database
# ECO_BASE may name another routed database of the frozen rtl; ECO_ROUTE=0 stops after the placement of the new cells
ECO_BASE ?= $(FLOW_BUILD)/6_final.odb
ECO_ROUTE ?= 1
ECO_THREADS ?= $(FLOW_ROUTE_THREADS)
ECO_PATCH_BUILD := $(ECO_BUILD)/patch
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_BASE_NEEDS := $(if $(wildcard $(ECO_BASE)),,$(ECO_BASE))
ECO_MODELS := $(foreach group,AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120, \
  $(foreach vt,LVT RVT SLVT,$(ECO_COST_BUILD)/asap7sc7p5t_$(subst %,$(vt),$(group)).lib))
ECO_PATCH_SOURCES := eco/patch.py eco/patch.tcl eco/fill_age_patch.v
ECO_OPENROAD := PROJECT_ROOT=$(CURDIR) FLOW_DONT_USE="$(FLOW_DONT_USE)" openroad -no_init -threads $(ECO_THREADS) -exit

.PHONY: eco-patch eco-layout eco-synth eco-gds

eco-patch: $(ECO_PATCH_BUILD)/plan.tcl
eco-layout: $(ECO_LAYOUT)/6_final.odb
eco-gds: $(ECO_LAYOUT)/6_final.gds

# base netlist, as the database holds it
$(ECO_BUILD)/stamps/netlist: $(ECO_BASE_NEEDS) flow-force
	$(call flow_stamp,$(ECO_BASE) eco/netlist.tcl)
$(ECO_PATCH_BUILD)/base.v: $(ECO_BUILD)/stamps/netlist
	mkdir -p $(ECO_PATCH_BUILD)
	set -o pipefail; ECO_BASE=$(ECO_BASE) ECO_NETLIST=$@ openroad -no_init -threads 2 -exit eco/netlist.tcl 2>&1 | \
	  tee $(ECO_PATCH_BUILD)/netlist.log | grep '^eco:'

# patch of each bank: the nets found in the base netlist, its logic mapped by yosys, and the list of edits
$(ECO_BUILD)/stamps/patch: $(ECO_PATCH_BUILD)/base.v flow-force
	$(call flow_stamp,$(ECO_PATCH_BUILD)/base.v $(ECO_PATCH_SOURCES),$(FLOW_DONT_USE))
$(ECO_PATCH_BUILD)/plan.tcl: $(ECO_BUILD)/stamps/patch $(ECO_MODELS) $(ECO_COST_LIBRARIES)
	set -o pipefail; python3 eco/patch.py analyse $(ECO_PATCH_BUILD)/base.v $(ECO_NLDM) $(ECO_PATCH_BUILD) 2>&1 | \
	  tee $(ECO_PATCH_BUILD)/analyse.log
	for bank in 0 1 2 3 4 5 6 7; do \
	  ECO_PATCH_LIBRARIES="$(filter-out $(ECO_NLDM)/%,$(ECO_COST_LIBRARIES))" \
	  ECO_PATCH_DONT_USE="$(FLOW_DONT_USE)" ECO_PATCH_BANK=$(ECO_PATCH_BUILD)/bank_$$bank.v \
	  ECO_PATCH_JSON=$(ECO_PATCH_BUILD)/mapped_$$bank.json \
	  yosys -q -l $(ECO_PATCH_BUILD)/mapped_$$bank.log -c eco/patch.tcl || exit 1; \
	done
	python3 eco/patch.py plan $(ECO_PATCH_BUILD)
	python3 eco/patch.py check $(ECO_PATCH_BUILD)/base.v $@ || { rm -f $@; exit 1; }

$(ECO_BUILD)/stamps/layout: $(ECO_PATCH_BUILD)/plan.tcl flow-force
	$(call flow_stamp,$(ECO_BASE) $(ECO_PATCH_BUILD)/plan.tcl eco/layout.tcl flow/setup.tcl,route $(ECO_ROUTE))
$(ECO_LAYOUT)/6_final.odb: $(ECO_BUILD)/stamps/layout
	mkdir -p $(ECO_LAYOUT)
	set -o pipefail; ECO_BASE=$(ECO_BASE) ECO_OUT=$(ECO_LAYOUT) ECO_PLAN=$(ECO_PATCH_BUILD)/plan.tcl ECO_ROUTE=$(ECO_ROUTE) \
	  $(ECO_OPENROAD) eco/layout.tcl 2>&1 | tee $(ECO_LAYOUT)/layout.log | grep '^eco:'
	test $(ECO_ROUTE) = 0 || grep -q '^eco: 0 violations after the detailed route' $(ECO_LAYOUT)/layout.log || \
	  { echo "eco: the route has violations, see $(ECO_LAYOUT)/reports/eco_drc.rpt"; rm -f $@; exit 1; }

$(ECO_BUILD)/stamps/gds: $(ECO_LAYOUT)/6_final.odb flow-force
	$(call flow_stamp,$(ECO_LAYOUT)/6_final.odb flow/gds.py)
$(ECO_LAYOUT)/6_final.gds: $(ECO_BUILD)/stamps/gds
	set -o pipefail; klayout -zz -rd platform=$(FLOW_HOME)/platforms/asap7 -rd in_def=$(ECO_LAYOUT)/6_final.def -rd out_gds=$@ \
	  -r flow/gds.py 2>&1 | tee $(ECO_LAYOUT)/gds.log | grep '^gds:'

# each bank of the patched netlist against the patched rtl's bank, registers matched by name or by the base meaning
# that the patch keeps, under the invariant of fill_age_invariant.sv, which is proved kept and set up by a reset
ECO_PROVE := $(ECO_BUILD)/prove
ECO_PROVE_SOURCES := eco/prove.py eco/prove.tcl eco/fill_age_invariant.sv
ECO_PROVE_ENV := ECO_RTL=$(ECO_BUILD)/rtl ECO_PROVE_SEQUENTIAL=$(ECO_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  ECO_PROVE_MACRO=$(ECO_NLDM)/fakeram7_128x64.lib ECO_PROVE_CELLS="$(ECO_MODELS)"

# usage: $(call eco_prove,PLAN,BANKS,OUT)
define eco_prove
for bank in $(2); do \
  mkdir -p $(3)/bank_$$bank && \
  $(ECO_PROVE_ENV) ECO_PROVE_STEP=gold ECO_PROVE_BANK=$$bank ECO_PROVE_OUT=$(3)/bank_$$bank \
    yosys -q -l $(3)/bank_$$bank/gold.log -c eco/prove.tcl > /dev/null && \
  python3 eco/prove.py $(ECO_PATCH_BUILD)/base.v $(ECO_NLDM) $(1) $$bank $(3)/bank_$$bank/gold.v $(3)/bank_$$bank && \
  $(ECO_PROVE_ENV) ECO_PROVE_STEP=check ECO_PROVE_BANK=$$bank ECO_PROVE_OUT=$(3)/bank_$$bank \
    yosys -q -l $(3)/bank_$$bank/check.log -c eco/prove.tcl > /dev/null && \
  echo "prove: bank $$bank: patched netlist equals the patched rtl" || \
  { echo "prove: FAIL bank $$bank (see $(3)/bank_$$bank)"; exit 1; }; \
done
endef

.PHONY: eco-prove eco-prove-cases

eco-prove: $(ECO_PATCH_BUILD)/plan.tcl $(ECO_BUILD)/rtl/applied $(ECO_MODELS) $(ECO_PROVE_SOURCES)
	$(call eco_prove,$(ECO_PATCH_BUILD)/plan.tcl,0 1 2 3 4 5 6 7,$(ECO_PROVE))

# a plan whose lost flags of bank 0 keep their base logic must fail the proof on those flags
ECO_PROVE_CASE := $(ECO_BUILD)/cases/lost_flag
eco-prove-cases: $(ECO_PATCH_BUILD)/plan.tcl $(ECO_BUILD)/rtl/applied $(ECO_MODELS) $(ECO_PROVE_SOURCES)
	mkdir -p $(ECO_PROVE_CASE)
	grep -v -f $(ECO_CASES)/lost_flag.pattern $(ECO_PATCH_BUILD)/plan.tcl > $(ECO_PROVE_CASE)/plan.tcl
	@if $(MAKE) --no-print-directory eco-prove-case > $(ECO_PROVE_CASE)/prove.log 2>&1; then \
	  echo "case lost_flag: PASSED, expected a failure"; exit 1; fi
	@if grep -q "model found: FAIL" $(ECO_PROVE_CASE)/bank_0/same.txt && grep -q "p2_lost" $(ECO_PROVE_CASE)/bank_0/failed.txt; then \
	  echo "case lost_flag: fails as expected ($$(tr '\n' ' ' < $(ECO_PROVE_CASE)/bank_0/failed.txt))"; \
	else echo "case lost_flag: failed, but not on a lost flag"; exit 1; fi
	mkdir -p $(ECO_PROVE_CLONE)
	cat $(ECO_PATCH_BUILD)/plan.tcl $(ECO_CASES)/clock_gate_clone.tcl > $(ECO_PROVE_CLONE)/plan.tcl
	@if $(MAKE) --no-print-directory eco-prove-case ECO_PROVE_CASE=$(ECO_PROVE_CLONE) > $(ECO_PROVE_CLONE)/prove.log 2>&1; then \
	  echo "case clock_gate_clone: PASSED, expected a failure"; exit 1; fi
	@if grep -q "u_icg.ENA" $(ECO_PROVE_CLONE)/bank_0/failed.txt; then \
	  echo "case clock_gate_clone: fails as expected ($$(tr '\n' ' ' < $(ECO_PROVE_CLONE)/bank_0/failed.txt))"; \
	else echo "case clock_gate_clone: failed, but not on the clone's enable"; exit 1; fi

# the plan check, on the plan with one more move planted on a register's scan input and on one on a hold buffer that
# carries a register's output to the next scan input alone: each must fail it
ECO_SCAN_CASE := $(ECO_BUILD)/cases/scan_move
.PHONY: eco-patch-cases
eco-patch-cases: $(ECO_PATCH_BUILD)/plan.tcl
	python3 $(ECO_CASES)/scan_move.py $(ECO_PATCH_BUILD)/base.v $< $(ECO_SCAN_CASE)
	@for case in si hold; do \
	  if python3 eco/patch.py check $(ECO_PATCH_BUILD)/base.v $(ECO_SCAN_CASE)/$$case.tcl > $(ECO_SCAN_CASE)/$$case.log 2>&1; then \
	    echo "case scan_move $$case: PASSED, expected a failure"; exit 1; fi; \
	  if grep -q "moved pins reach a scan input" $(ECO_SCAN_CASE)/$$case.log; then \
	    echo "case scan_move $$case: fails as expected ($$(cat $(ECO_SCAN_CASE)/$$case.log))"; \
	  else echo "case scan_move $$case: failed, but not on a scan input"; cat $(ECO_SCAN_CASE)/$$case.log; exit 1; fi; \
	done

# a clone of a clock gate given another enable than its gate's
ECO_PROVE_CLONE := $(ECO_BUILD)/cases/clock_gate_clone

.PHONY: eco-prove-case
eco-prove-case:
	$(call eco_prove,$(ECO_PROVE_CASE)/plan.tcl,0,$(ECO_PROVE_CASE))

# the revision's netlist from the flow's own synthesis of the patched rtl, which the equivalence check compares with
eco-synth: $(ECO_BUILD)/rtl/applied
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_BUILD)/kanjira_lap FLOW_RTL="$(ECO_RTL_FILES)"

# the bound of 300 cells added or moved, judged by signoff on a copy of the base with 301 cells moved
ECO_CASES := tests/cases/eco
ECO_CASE_MOVED := $(ECO_BUILD)/cases/cells_moved

.PHONY: eco-cases

eco-cases: $(ECO_BASE_NEEDS)
	mkdir -p $(ECO_CASE_MOVED)/layout
	set -o pipefail; ECO_BASE=$(ECO_BASE) ECO_CASE_DB=$(ECO_CASE_MOVED)/layout/6_final.odb \
	  openroad -no_init -threads 2 -exit $(ECO_CASES)/cells_moved.tcl 2>&1 | grep '^case:'
	@if signoff run signoff/$(TOP)_eco.toml --only frozen,goals -D base=$(patsubst %/,%,$(dir $(ECO_BASE))) -D eco=$(ECO_CASE_MOVED) \
	  --out $(BUILD)/signoff/eco_cells_moved > $(ECO_CASE_MOVED)/signoff.log 2>&1; then \
	  echo "case cells_moved: PASSED, expected a failure"; exit 1; fi
	@python3 -c "import json, sys; report = json.load(open('$(BUILD)/signoff/eco_cells_moved/report.json')); \
	  items = {item['name']: item['status'] for item in report['checks']['goals']['items']}; \
	  ok = items.get('eco_cells_changed') == 'fail' and report['figures'].get('eco_cells_changed') == 301; \
	  print('case cells_moved: ' + ('fails as expected (goals:eco_cells_changed, 301)' if ok else 'failed without goals:eco_cells_changed at 301')); \
	  sys.exit(0 if ok else 1)"
