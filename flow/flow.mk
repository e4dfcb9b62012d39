SHELL := /bin/bash

FLOW_BUILD ?= build/kanjira_lap
FLOW_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_RTL := $(FLOW_RTL)
FLOW_THREADS := 8
# detailed-route passes; the router stops earlier once no violation is left
FLOW_ROUTE_PASSES ?= 20
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_ORFS := $(abspath $(FLOW_BUILD))/orfs
FLOW_ORFS_RESULTS := $(FLOW_ORFS)/results/asap7/kanjira_lap/base
FLOW_ORFS_ARGS := -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_ORFS) \
	PROJECT_ROOT=$(CURDIR) RTL_FILES="$(abspath $(FLOW_RTL))" NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"
FLOW_OPENROAD := BUILD_DIR=$(FLOW_BUILD) PROJECT_ROOT=$(CURDIR) FLOW_DONT_USE="$(FLOW_DONT_USE)" openroad -no_init -threads $(FLOW_THREADS) -exit
# the router's memory follows the block, not its threads: its peak was 44.8 GB at 6 threads (r14, first pass), 47.8 GB
# at 8 (r13) and 47.9 GB at 10 (r16, 3 to 5 GB of it in swap), on a machine of 47 GB and 23 GB of swap. At 10 threads
# r16 routed to no violation in 2 h 52 min, where its first passes took about an hour each at 6 to 8
FLOW_ROUTE_THREADS := 10
FLOW_ROUTER := $(subst -threads $(FLOW_THREADS),-threads $(FLOW_ROUTE_THREADS),$(FLOW_OPENROAD))

.PHONY: synth floorplan pdn place cts grt-first grt route eco reroute drc eco-route-cases final gds grt-probe flow-ci flow-report check-slvt check-utilization check-floorplan flow-checks flow-cases eco-drc-cases flow-force

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb
cts: $(FLOW_BUILD)/5_cts.odb
grt-first: $(FLOW_BUILD)/6_1_grt.odb
grt: $(FLOW_BUILD)/6_grt.odb
route: $(FLOW_BUILD)/7_route.odb
eco: $(FLOW_BUILD)/7_eco6.odb
reroute: $(FLOW_BUILD)/7_reroute.odb
drc: $(FLOW_BUILD)/7_drc.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

# a stamp is rewritten only when the hash of its inputs changes, so a stage reruns on new content and never on a new date
define flow_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(FLOW_BUILD)/stamps/synth: flow-force
	$(call flow_stamp,$(FLOW_RTL) flow/config.mk,$(FLOW_DONT_USE))
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/stamps/synth
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(MAKE) --no-print-directory $(FLOW_ORFS_ARGS) clean_synth
	set -o pipefail; $(MAKE) --no-print-directory $(FLOW_ORFS_ARGS) $(FLOW_ORFS_RESULTS)/1_2_yosys.v 2>&1 | tail -5
	cp $(FLOW_ORFS)/logs/asap7/kanjira_lap/base/1_2_yosys.log $(FLOW_BUILD)/logs/1_synth.log
	cp $(FLOW_ORFS)/reports/asap7/kanjira_lap/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $@

$(FLOW_BUILD)/stamps/floorplan: $(FLOW_BUILD)/1_synth.v flow-force
	$(call flow_stamp,$(FLOW_BUILD)/1_synth.v flow/setup.tcl flow/floorplan.tcl)
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/stamps/floorplan
	mkdir -p $(FLOW_BUILD)/logs
	set -o pipefail; $(FLOW_OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/2_floorplan.log | grep '^floorplan:'

$(FLOW_BUILD)/stamps/pdn: $(FLOW_BUILD)/2_floorplan.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/2_floorplan.odb flow/setup.tcl flow/pdn.tcl)
$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/stamps/pdn
	set -o pipefail; $(FLOW_OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/logs/3_pdn.log | grep -c PDN-0001 | sed 's/^/pdn: grids inserted /'

$(FLOW_BUILD)/stamps/global_place: $(FLOW_BUILD)/3_pdn.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/3_pdn.odb flow/setup.tcl flow/global_place.tcl constraints/kanjira_lap.func.sdc)
$(FLOW_BUILD)/4_1_global.odb: $(FLOW_BUILD)/stamps/global_place
	set -o pipefail; $(FLOW_OPENROAD) flow/global_place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/4_1_global.log | grep '^scan:'

$(FLOW_BUILD)/stamps/place: $(FLOW_BUILD)/4_1_global.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/4_1_global.odb flow/setup.tcl flow/place.tcl constraints/kanjira_lap.func.sdc)
$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/stamps/place
	set -o pipefail; $(FLOW_OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/4_place.log | grep '^place:'

$(FLOW_BUILD)/stamps/cts: $(FLOW_BUILD)/4_place.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/4_place.odb flow/setup.tcl flow/cts.tcl constraints/kanjira_lap.func.sdc)
$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/stamps/cts
	set -o pipefail; $(FLOW_OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_BUILD)/logs/5_cts.log | grep '^cts:'

$(FLOW_BUILD)/stamps/grt_first: $(FLOW_BUILD)/5_cts.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/5_cts.odb flow/setup.tcl flow/grt_layers.tcl flow/global_route.tcl constraints/kanjira_lap.func.sdc)
$(FLOW_BUILD)/6_1_grt.odb: $(FLOW_BUILD)/stamps/grt_first
	set -o pipefail; $(FLOW_OPENROAD) flow/global_route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/6_1_grt.log | grep '^grt:'

# repair on the first route's parasitics, then a second full route
$(FLOW_BUILD)/stamps/grt: $(FLOW_BUILD)/6_1_grt.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/6_1_grt.odb flow/setup.tcl flow/grt_layers.tcl flow/grt_repair.tcl flow/gate_skew.tcl flow/hold_unbuffer.tcl constraints/kanjira_lap.func.sdc)
$(FLOW_BUILD)/6_grt.odb: $(FLOW_BUILD)/stamps/grt
	set -o pipefail; $(FLOW_OPENROAD) flow/grt_repair.tcl 2>&1 | tee $(FLOW_BUILD)/logs/6_grt.log | grep '^grt:'

$(FLOW_BUILD)/stamps/route: $(FLOW_BUILD)/6_grt.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/6_grt.odb flow/setup.tcl flow/route.tcl,passes $(FLOW_ROUTE_PASSES) threads $(FLOW_ROUTE_THREADS))
$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/stamps/route
	set -o pipefail; FLOW_ROUTE_PASSES=$(FLOW_ROUTE_PASSES) $(FLOW_ROUTER) flow/route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/7_route.log | grep '^route:'

# the routed block's parasitics, from a session that writes no database
$(FLOW_BUILD)/stamps/route_spef: $(FLOW_BUILD)/7_route.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/7_route.odb flow/setup.tcl flow/extract.tcl)
$(FLOW_BUILD)/7_route.spef: $(FLOW_BUILD)/stamps/route_spef
	set -o pipefail; EXTRACT_DB=7_route.odb EXTRACT_SPEF=$@ $(FLOW_OPENROAD) flow/extract.tcl 2>&1 | \
	  tee $(FLOW_BUILD)/logs/7_route_spef.log | grep '^extract:'

# timing repair on the routed database in rounds (flow/eco_round.tcl), each with the nets on new and resized cells
# routed again alone: round 1 reads the routed block and writes 7_eco, round 2 writes 7_eco2 and round 3 7_eco3. Every
# net is then routed again in one detailed route (7_reroute), round 4 swaps threshold voltages on it alone (7_eco4), and
# round 5 repairs slew on its wires (7_eco5); every net is routed again once more (7_reroute2) and round 6 swaps
# threshold voltages on those wires (7_eco6), which the final stage reads. A round whose route ends with violations
# leaves its _unclean database, and up to two sessions of flow/eco_resume.tcl route the nets that its markers name again
ECO_RESUME_ATTEMPTS := 2
ECO_SCRIPTS := flow/setup.tcl flow/eco_round.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_slack.tcl flow/eco_finish.tcl \
  flow/eco_resume.tcl flow/eco_markers.tcl flow/grt_layers.tcl constraints/kanjira_lap.func.sdc
# $(1) round, $(2) database written, $(3) log name
define eco_round
	rm -f $(FLOW_BUILD)/$(2)_unclean.odb $(FLOW_BUILD)/$(2).odb
	set -o pipefail; ECO_ROUND=$(1) $(FLOW_ROUTER) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(3).log | grep '^eco' || true
	set -o pipefail; for attempt in $$(seq $(ECO_RESUME_ATTEMPTS)); do \
	  test -f $(FLOW_BUILD)/$(2).odb && break; \
	  test -f $(FLOW_BUILD)/$(2)_unclean.odb || { echo "eco: no database written, see $(FLOW_BUILD)/logs/$(3).log"; exit 1; }; \
	  ECO_ROUND=$(1) ECO_RESUME_ATTEMPT=$$attempt $(FLOW_ROUTER) flow/eco_resume.tcl 2>&1 | \
	    tee $(FLOW_BUILD)/logs/$(3)_resume_$$attempt.log | grep '^eco' || true; \
	done; test -f $(FLOW_BUILD)/$(2).odb || { echo "eco: the route is not clean after $(ECO_RESUME_ATTEMPTS) more sessions"; exit 1; }
endef
$(FLOW_BUILD)/stamps/eco: $(FLOW_BUILD)/7_route.spef flow-force
	$(call flow_stamp,$(FLOW_BUILD)/7_route.odb $(FLOW_BUILD)/7_route.spef $(FLOW_BUILD)/reports/7_route_drc.rpt $(ECO_SCRIPTS))
$(FLOW_BUILD)/7_eco.odb: $(FLOW_BUILD)/stamps/eco
	$(call eco_round,1,7_eco,7_eco)
$(FLOW_BUILD)/7_eco.spef: $(FLOW_BUILD)/7_eco.odb
$(FLOW_BUILD)/stamps/eco2: $(FLOW_BUILD)/7_eco.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/7_eco.odb $(FLOW_BUILD)/7_eco.spef $(ECO_SCRIPTS))
$(FLOW_BUILD)/7_eco2.odb: $(FLOW_BUILD)/stamps/eco2
	$(call eco_round,2,7_eco2,7_eco2)
$(FLOW_BUILD)/7_eco2.spef: $(FLOW_BUILD)/7_eco2.odb
$(FLOW_BUILD)/stamps/eco3: $(FLOW_BUILD)/7_eco2.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/7_eco2.odb $(FLOW_BUILD)/7_eco2.spef $(ECO_SCRIPTS))
$(FLOW_BUILD)/7_eco3.odb: $(FLOW_BUILD)/stamps/eco3
	$(call eco_round,3,7_eco3,7_eco3)
$(FLOW_BUILD)/7_eco3.spef: $(FLOW_BUILD)/7_eco3.odb

# every net routed again in one detailed route from its stored guides (flow/reroute.tcl), since the rounds' own routes
# leave spacing markers against the nets that they hold; a route that ends with violations stops the chain here
$(FLOW_BUILD)/stamps/reroute: $(FLOW_BUILD)/7_eco3.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/7_eco3.odb flow/setup.tcl flow/reroute.tcl,passes $(FLOW_ROUTE_PASSES) threads $(FLOW_ROUTE_THREADS))
$(FLOW_BUILD)/7_reroute.odb: $(FLOW_BUILD)/stamps/reroute
	rm -f $@
	set -o pipefail; FLOW_ROUTE_PASSES=$(FLOW_ROUTE_PASSES) $(FLOW_ROUTER) flow/reroute.tcl 2>&1 | \
	  tee $(FLOW_BUILD)/logs/7_reroute.log | grep '^reroute:'
	grep -q '^reroute: .* instances, 0 violations' $(FLOW_BUILD)/logs/7_reroute.log || \
	  { echo "reroute: violations left, see $(FLOW_BUILD)/reports/7_reroute_drc.rpt"; rm -f $@; exit 1; }
$(FLOW_BUILD)/stamps/reroute_spef: $(FLOW_BUILD)/7_reroute.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/7_reroute.odb flow/setup.tcl flow/extract.tcl)
$(FLOW_BUILD)/7_reroute.spef: $(FLOW_BUILD)/stamps/reroute_spef
	set -o pipefail; EXTRACT_DB=7_reroute.odb EXTRACT_SPEF=$@ $(FLOW_OPENROAD) flow/extract.tcl 2>&1 | \
	  tee $(FLOW_BUILD)/logs/7_reroute_spef.log | grep '^extract:'

# round 4 on the rerouted block: threshold-voltage swaps alone, found by the resizer (flow/eco.tcl, which writes
# them out) and made again on the routed database by swapMaster (flow/vt_apply.tcl), so that no wire moves
$(FLOW_BUILD)/stamps/eco4: $(FLOW_BUILD)/7_reroute.spef flow-force
	$(call flow_stamp,$(FLOW_BUILD)/7_reroute.odb $(FLOW_BUILD)/7_reroute.spef $(ECO_SCRIPTS) flow/vt_apply.tcl)
$(FLOW_BUILD)/7_eco4.odb: $(FLOW_BUILD)/stamps/eco4
	rm -f $@ $(FLOW_BUILD)/reports/7_eco4_swaps.tcl
	set -o pipefail; ECO_ROUND=4 $(FLOW_OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/7_eco4.log | grep '^eco'
	set -o pipefail; ECO_ROUND=4 $(FLOW_OPENROAD) flow/vt_apply.tcl 2>&1 | tee $(FLOW_BUILD)/logs/7_eco4_apply.log | \
	  grep '^eco\|^vt_apply'
$(FLOW_BUILD)/7_eco4.spef: $(FLOW_BUILD)/7_eco4.odb

# round 5: slew repair with a margin on the final wires, the nets that it changes routed alone (flow/eco_round.tcl)
$(FLOW_BUILD)/stamps/eco5: $(FLOW_BUILD)/7_eco4.spef flow-force
	$(call flow_stamp,$(FLOW_BUILD)/7_eco4.odb $(FLOW_BUILD)/7_eco4.spef $(ECO_SCRIPTS))
$(FLOW_BUILD)/7_eco5.odb: $(FLOW_BUILD)/stamps/eco5
	$(call eco_round,5,7_eco5,7_eco5)
$(FLOW_BUILD)/7_eco5.spef: $(FLOW_BUILD)/7_eco5.odb

# every net routed again once more after round 5, whose route of its changed nets with the others held left 35
# spacing markers in sign-off's drc windows (r39), and round 6 swaps threshold voltages on those wires, as round 4
$(FLOW_BUILD)/stamps/reroute2: $(FLOW_BUILD)/7_eco5.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/7_eco5.odb flow/setup.tcl flow/reroute.tcl,passes $(FLOW_ROUTE_PASSES) threads $(FLOW_ROUTE_THREADS))
$(FLOW_BUILD)/7_reroute2.odb: $(FLOW_BUILD)/stamps/reroute2
	rm -f $@
	set -o pipefail; REROUTE_FROM=7_eco5 REROUTE_TO=7_reroute2 FLOW_ROUTE_PASSES=$(FLOW_ROUTE_PASSES) $(FLOW_ROUTER) \
	  flow/reroute.tcl 2>&1 | tee $(FLOW_BUILD)/logs/7_reroute2.log | grep '^reroute:'
	grep -q '^reroute: .* instances, 0 violations' $(FLOW_BUILD)/logs/7_reroute2.log || \
	  { echo "reroute: violations left, see $(FLOW_BUILD)/reports/7_reroute2_drc.rpt"; rm -f $@; exit 1; }
$(FLOW_BUILD)/stamps/reroute2_spef: $(FLOW_BUILD)/7_reroute2.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/7_reroute2.odb flow/setup.tcl flow/extract.tcl)
$(FLOW_BUILD)/7_reroute2.spef: $(FLOW_BUILD)/stamps/reroute2_spef
	set -o pipefail; EXTRACT_DB=7_reroute2.odb EXTRACT_SPEF=$@ $(FLOW_OPENROAD) flow/extract.tcl 2>&1 | \
	  tee $(FLOW_BUILD)/logs/7_reroute2_spef.log | grep '^extract:'
$(FLOW_BUILD)/stamps/eco6: $(FLOW_BUILD)/7_reroute2.spef flow-force
	$(call flow_stamp,$(FLOW_BUILD)/7_reroute2.odb $(FLOW_BUILD)/7_reroute2.spef $(ECO_SCRIPTS) flow/vt_apply.tcl)
$(FLOW_BUILD)/7_eco6.odb: $(FLOW_BUILD)/stamps/eco6
	rm -f $@ $(FLOW_BUILD)/reports/7_eco6_swaps.tcl
	set -o pipefail; ECO_ROUND=6 $(FLOW_OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/7_eco6.log | grep '^eco'
	set -o pipefail; ECO_ROUND=6 $(FLOW_OPENROAD) flow/vt_apply.tcl 2>&1 | tee $(FLOW_BUILD)/logs/7_eco6_apply.log | \
	  grep '^eco\|^vt_apply'
$(FLOW_BUILD)/7_eco6.spef: $(FLOW_BUILD)/7_eco6.odb

# eco_route.tcl on the flow's own gcd example, built from $(FLOW_HOME) into ECO_ROUTE_HOME
# the step must route the changed nets and leave every other net's shapes as they were; a held net given a stub,
# and a plain detailed_route, which moves untouched nets, must both fail that comparison
ECO_ROUTE_HOME ?= $(abspath build/gcd)
ECO_ROUTE_GCD := $(ECO_ROUTE_HOME)/results/asap7/gcd/base
ECO_ROUTE_RUN := PROJECT_ROOT=$(CURDIR) ECO_ROUTE_GCD=$(ECO_ROUTE_GCD) openroad -no_init -threads 2 -exit flow/eco_route_gcd.tcl

$(ECO_ROUTE_GCD)/5_route.odb:
	set -o pipefail; $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
	  WORK_HOME=$(ECO_ROUTE_HOME) NUM_CORES=2 route 2>&1 | tail -3

eco-route-cases: $(ECO_ROUTE_GCD)/5_route.odb
	mkdir -p $(FLOW_BUILD)/logs
	set -o pipefail; ECO_ROUTE_OUT=$(ECO_ROUTE_HOME)/eco_route $(ECO_ROUTE_RUN) 2>&1 | tee $(FLOW_BUILD)/logs/eco_route_gcd.log | grep '^eco_route'
	$(call flow_expect_failure,ECO_ROUTE_OUT=$(ECO_ROUTE_HOME)/eco_route_stub ECO_ROUTE_CASE=tests/cases/eco_route/held_wire_stub.tcl $(ECO_ROUTE_RUN),held_wire_stub,FAIL held nets changed: _000_)
	$(call flow_expect_failure,ECO_ROUTE_OUT=$(ECO_ROUTE_HOME)/eco_route_plain ECO_ROUTE_PLAIN=1 $(ECO_ROUTE_RUN),plain_detailed_route,FAIL held nets changed)

# metal spacing and the router's rules over the whole die of round 3's block (flow/drc.sh, flow/eco_drc.py,
# flow/drc_check.tcl): a clean block is taken as it is; else the nets at the markers are routed again, every other net
# held, and the block checked again, up to three checks. Not in the chain: on r37's block the held route of the marked
# nets left more markers than it mended (120 deck markers before, 532 after), and the chain routes every net again
# instead (7_reroute)
DRC_PASSES := 3
$(FLOW_BUILD)/stamps/drc: $(FLOW_BUILD)/7_eco3.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/7_eco3.odb $(FLOW_BUILD)/7_eco3.spef flow/drc.sh flow/drc_export.tcl flow/drc_check.tcl \
	  flow/gds.py flow/eco_drc.py $(ECO_SCRIPTS))
$(FLOW_BUILD)/7_drc.odb: $(FLOW_BUILD)/stamps/drc
	FLOW_OPENROAD='$(FLOW_OPENROAD)' FLOW_ROUTER='$(FLOW_ROUTER)' flow/drc.sh $(FLOW_BUILD) $(DRC_PASSES)
$(FLOW_BUILD)/7_drc.spef: $(FLOW_BUILD)/7_drc.odb

$(FLOW_BUILD)/stamps/final: $(FLOW_BUILD)/7_eco6.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/7_eco6.odb flow/setup.tcl flow/final.tcl)
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/stamps/final
	set -o pipefail; $(FLOW_OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_BUILD)/logs/6_final.log | grep '^final:'

# the stream takes the platform's layer map and cell layouts from the installed flow
$(FLOW_BUILD)/stamps/gds: $(FLOW_BUILD)/6_final.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/6_final.odb flow/gds.py)
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/stamps/gds
	set -o pipefail; klayout -zz -rd platform=$(FLOW_HOME)/platforms/asap7 -rd in_def=$(FLOW_BUILD)/6_final.def -rd out_gds=$@ \
	  -r flow/gds.py 2>&1 | tee $(FLOW_BUILD)/logs/6_gds.log | grep '^gds:'

# a floorplan's trial global route on the placed database, with overflow by tile
# route wire over half-perimeter wire is read from the router's total and the profile's sum
grt-probe: $(FLOW_BUILD)/4_place.odb
	set -o pipefail; $(FLOW_OPENROAD) flow/grt_probe.tcl 2>&1 | tee $(FLOW_BUILD)/logs/4_probe.log | grep '^probe:\|^profile:'
	@route=$$(sed -n 's/.*GRT-0018\] Total wirelength: \([0-9.]*\) um.*/\1/p' $(FLOW_BUILD)/logs/4_probe.log | tail -1); \
	hpwl=$$(sed -n 's/^profile: half-perimeter wire \([0-9.]*\) um$$/\1/p' $(FLOW_BUILD)/logs/4_probe.log); \
	test -n "$$route" -a -n "$$hpwl" || { echo "probe: route or half-perimeter wire missing from the log"; exit 1; }; \
	awk -v route=$$route -v hpwl=$$hpwl 'BEGIN { printf "probe: route wire %d um over half-perimeter wire %d um: %.2f\n", route, hpwl, route / hpwl }'

# ci gate on the globally placed design
flow-ci: $(FLOW_BUILD)/4_1_global.odb
	set -o pipefail; FLOW_DB=4_1_global.odb $(FLOW_OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(FLOW_BUILD)/logs/ci_checks.log | grep '^ci:'

# report on any stage's database, the placed one unless FLOW_STAGE names another (6_final for the routed block)
FLOW_STAGE ?= 4_place
flow-report: $(FLOW_BUILD)/$(FLOW_STAGE).odb
	mkdir -p $(FLOW_BUILD)/reports
	set -o pipefail; FLOW_STAGE=$(FLOW_STAGE) $(FLOW_OPENROAD) flow/report.tcl 2>&1 | tee $(FLOW_BUILD)/logs/report_$(FLOW_STAGE).log | grep '^report:'
	QT_QPA_PLATFORM=offscreen FLOW_STAGE=$(FLOW_STAGE) BUILD_DIR=$(FLOW_BUILD) openroad -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture_$(FLOW_STAGE).log 2>&1

# own checks
FLOW_CHECK_DB ?= $(FLOW_BUILD)/4_place.odb
check-slvt: $(FLOW_CHECK_DB)
	CHECK_DB=$(FLOW_CHECK_DB) openroad -no_init -exit scripts/check_slvt.tcl
check-utilization: $(FLOW_CHECK_DB)
	CHECK_DB=$(FLOW_CHECK_DB) openroad -no_init -exit scripts/check_utilization.tcl
check-floorplan: $(FLOW_CHECK_DB)
	CHECK_DB=$(FLOW_CHECK_DB) openroad -no_init -exit scripts/check_floorplan.tcl
flow-checks: check-slvt check-utilization check-floorplan

flow-force:

# every planted case must make its check fail with the reason given
FLOW_CASES := tests/cases/flow
define flow_expect_failure
	@if $(1) > $(FLOW_BUILD)/logs/case.log 2>&1; then echo "case $(2): PASSED, expected a failure"; exit 1; fi
	@grep -q -- '$(3)' $(FLOW_BUILD)/logs/case.log || { echo "case $(2): failed without '$(3)'"; tail -5 $(FLOW_BUILD)/logs/case.log; exit 1; }
	@echo "case $(2): fails as expected ($(3))"
endef
# flow/eco_drc.py on two planted M2 wires: corners 15.6 nm apart must fail M2.S.6 naming both nets, 141 nm apart pass
DRC_CASE := $(FLOW_BUILD)/drc_case
eco-drc-cases:
	mkdir -p $(FLOW_BUILD)/logs
	for kind in bad clean; do klayout -zz -rd out_dir=$(DRC_CASE) -rd kind=$$kind -r tests/cases/eco_drc/make_case.py || exit 1; done
	set -o pipefail; python3 flow/eco_drc.py $(DRC_CASE)/clean.gds $(DRC_CASE)/clean.def $(DRC_CASE)/clean | tail -1
	$(call flow_expect_failure,python3 flow/eco_drc.py $(DRC_CASE)/bad.gds $(DRC_CASE)/bad.def $(DRC_CASE)/bad,eco_drc_corner,eco_drc: M2.S.6 at (2.000, 1.013): a b)

flow-cases: $(FLOW_BUILD)/4_1_global.odb $(FLOW_BUILD)/4_place.odb eco-drc-cases
	$(call flow_expect_failure,FLOW_DB=4_1_global.odb CI_SDC=$(FLOW_CASES)/sdc_nomatch.sdc $(FLOW_OPENROAD) flow/ci_checks.tcl,sdc_nomatch,ci: FAIL func sdc)
	$(call flow_expect_failure,FLOW_DB=4_1_global.odb CI_SDC=$(FLOW_CASES)/sdc_unconstrained.sdc $(FLOW_OPENROAD) flow/ci_checks.tcl,sdc_unconstrained,ci: FAIL check_setup)
	$(call flow_expect_failure,FLOW_DB=4_1_global.odb CI_CASE=$(FLOW_CASES)/macro_overlap.tcl $(FLOW_OPENROAD) flow/ci_checks.tcl,macro_overlap,overlaps)
	$(call flow_expect_failure,FLOW_DB=4_1_global.odb CI_CASE=$(FLOW_CASES)/macro_offgrid.tcl $(FLOW_OPENROAD) flow/ci_checks.tcl,macro_offgrid,off the placement grid)
	$(call flow_expect_failure,FLOW_DB=4_1_global.odb CI_CASE=$(FLOW_CASES)/supply_open.tcl $(FLOW_OPENROAD) flow/ci_checks.tcl,supply_open,is unconnected)
	$(call flow_expect_failure,CHECK_DB=$(FLOW_BUILD)/4_place.odb CHECK_CASE=$(FLOW_CASES)/slvt_heavy.tcl openroad -no_init -exit scripts/check_slvt.tcl,slvt_heavy,check_slvt: FAIL)
	$(call flow_expect_failure,CHECK_DB=$(FLOW_BUILD)/4_place.odb CHECK_CASE=$(FLOW_CASES)/utilization_grown.tcl openroad -no_init -exit scripts/check_utilization.tcl,utilization_grown,check_utilization: FAIL)
	$(call flow_expect_failure,CHECK_DB=$(FLOW_BUILD)/4_place.odb CHECK_CASE=$(FLOW_CASES)/floorplan_flipped.tcl openroad -no_init -exit scripts/check_floorplan.tcl,floorplan_flipped,not facing the bank channel)
	$(call flow_expect_failure,CHECK_DB=$(FLOW_BUILD)/4_place.odb CHECK_CASE=$(FLOW_CASES)/floorplan_pin_side.tcl openroad -no_init -exit scripts/check_floorplan.tcl,floorplan_pin_side,is on the north edge)
	$(call flow_expect_failure,CHECK_DB=$(FLOW_BUILD)/4_place.odb CHECK_CASE=$(FLOW_CASES)/floorplan_broken_chain.tcl openroad -no_init -exit scripts/check_floorplan.tcl,floorplan_broken_chain,forks or breaks)
	$(call flow_expect_failure,CHECK_DB=$(FLOW_BUILD)/4_place.odb CHECK_CASE=$(FLOW_CASES)/floorplan_pocket.tcl openroad -no_init -exit scripts/check_floorplan.tcl,floorplan_pocket,lies in a keep-out)
	$(call flow_expect_failure,CHECK_DB=$(FLOW_BUILD)/4_place.odb CHECK_CASE=$(FLOW_CASES)/floorplan_top_layer.tcl openroad -no_init -exit scripts/check_floorplan.tcl,floorplan_top_layer,outside M1 to M7)
	$(call flow_expect_failure,CHECK_DB=$(FLOW_BUILD)/4_place.odb CHECK_CASE=$(FLOW_CASES)/floorplan_wire_m8.tcl openroad -no_init -exit scripts/check_floorplan.tcl,floorplan_wire_m8,is routed on M8)
	$(call flow_expect_failure,CHECK_DB=$(FLOW_BUILD)/4_place.odb CHECK_CASE=$(FLOW_CASES)/floorplan_eco_pockets.tcl openroad -no_init -exit scripts/check_floorplan.tcl,floorplan_eco_pockets,eco pockets are left)
