# kanjira-LAP implementation
SHELL := /bin/bash
export TMPDIR ?= /tmp

TOP := kanjira_lap
BUILD := build
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: all lint bench mutants coverage model-test check check-function check-flow ci signoff clean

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
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory xprop

check-flow: flow-ci place flow-checks flow-cases scan-flush dft-cases
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(TOP)/4_place.odb --out $(BUILD)/signoff/early

# the whole sign-off run on the routed block, in both modes at every corner
signoff: $(BUILD)/$(TOP)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full

include flow/flow.mk
include flow/views.mk
include flow/dft.mk
include model/model.mk
include eco/eco.mk

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/$(TOP) $(BUILD)/signoff
