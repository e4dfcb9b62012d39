# kanjira-LAP implementation
SHELL := /bin/bash
export TMPDIR ?= /tmp

TOP := kanjira_lap
BUILD := build
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: all lint bench mutants coverage model-test check check-function check-flow ci signoff signoff-base signoff-eco \
	final-checks eco-final-checks clean

all: place

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module $(TOP) $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))") \
	  models/fakeram7_128x64.sv models/fakeregfile_128x64.sv models/ICGx1_ASAP7_75t_R.v

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff/coverage

model-test:
	/usr/bin/python3 -m pytest tests/model -q

# the test command: function checks beside the flow through placement
check:
	mkdir -p $(BUILD)
	$(MAKE) --no-print-directory check-function > $(BUILD)/check-function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory check-flow; flow=$$?; \
	wait $$function; status=$$?; cat $(BUILD)/check-function.log; \
	test $$flow -eq 0 -a $$status -eq 0

check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	$(MAKE) --no-print-directory eco-bench
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory xprop

check-flow: flow-ci place flow-checks flow-cases scan-flush dft-cases
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(TOP)/4_place.odb --out $(BUILD)/signoff/early

include flow/flow.mk
include flow/views.mk
include flow/dft.mk
include model/model.mk
include eco/eco.mk

# both revisions from a clean checkout: each is built to GDS, judged by the whole sign-off run in both modes at every
# corner and held to the own checks on its final database. The base revision must be built before anything else
# runs, and every later step runs even after one fails, so that a single run shows every miss
signoff: $(FLOW_BUILD)/6_final.gds
	@failed=""; \
	$(MAKE) --no-print-directory signoff-base || failed="$$failed signoff-base"; \
	$(MAKE) --no-print-directory final-checks || failed="$$failed final-checks"; \
	if $(MAKE) --no-print-directory eco-gds eco-synth; then \
	  $(MAKE) --no-print-directory signoff-eco || failed="$$failed signoff-eco"; \
	  $(MAKE) --no-print-directory eco-final-checks || failed="$$failed eco-final-checks"; \
	else \
	  failed="$$failed eco-gds"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both revisions judged and checked"

signoff-base: $(FLOW_BUILD)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -D build=$(FLOW_BUILD) --out $(BUILD)/signoff/full

signoff-eco: $(ECO_LAYOUT)/6_final.gds eco-synth
	signoff run signoff/$(TOP)_eco.toml -D base=$(patsubst %/,%,$(dir $(ECO_BASE))) -D eco=$(ECO_BUILD) \
	  --out $(BUILD)/signoff/eco_full

# own checks on a revision's final database, and the four-state reset simulation of its rtl
# -k runs every check after one fails
final-checks: $(FLOW_BUILD)/6_final.odb
	$(MAKE) --no-print-directory -k check-slvt check-utilization check-floorplan scan-flush xprop \
	  FLOW_CHECK_DB=$< DFT_DB=$< DFT_SCAN=$(DFT_BUILD)/scan_final

eco-final-checks: $(ECO_LAYOUT)/6_final.odb
	$(MAKE) --no-print-directory -k check-slvt check-utilization check-floorplan scan-flush eco-xprop \
	  FLOW_CHECK_DB=$< DFT_DB=$< DFT_SCAN=$(DFT_BUILD)/scan_eco

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/$(TOP) $(BUILD)/signoff
