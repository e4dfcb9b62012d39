DFT_BUILD := build/dft
DFT_DB ?= build/kanjira_lap/4_place.odb
DFT_SCAN ?= $(DFT_BUILD)/scan
DFT_CASES := tests/cases/dft

.PHONY: dft scan-flush scan-flush-icarus xprop dft-cases

dft: scan-flush scan-flush-icarus xprop dft-cases

# verilator is two-state, so unknown bits show only in the slower icarus run
scan-flush: $(DFT_DB)
	scripts/scan_flush.sh $(DFT_DB) $(DFT_SCAN)

scan-flush-icarus: $(DFT_DB)
	SCAN_SIMULATOR=icarus scripts/scan_flush.sh $(DFT_DB) $(DFT_BUILD)/scan_icarus

xprop:
	scripts/xprop.sh $(DFT_BUILD)/xprop

# every planted case must make its check fail with the reason given
define dft_expect_failure
	@mkdir -p $(DFT_BUILD)/logs
	@if $(1) > $(DFT_BUILD)/logs/$(2).log 2>&1; then echo "case $(2): PASSED, expected a failure"; exit 1; fi
	@grep -q -- '$(3)' $(DFT_BUILD)/logs/$(2).log || { echo "case $(2): failed without '$(3)'"; tail -5 $(DFT_BUILD)/logs/$(2).log; exit 1; }
	@echo "case $(2): fails as expected ($(3))"
endef
dft-cases: $(DFT_DB)
	$(call dft_expect_failure,scripts/scan_flush.sh $(DFT_DB) $(DFT_BUILD)/scan_bypass $(DFT_CASES)/scan_bypass.tcl,scan_bypass,scan: FAIL 1 scan flops are on no chain)
	$(call dft_expect_failure,scripts/scan_flush.sh $(DFT_DB) $(DFT_BUILD)/scan_enable_low $(DFT_CASES)/scan_enable_low.tcl,scan_enable_low,scan: FAIL chain 5 )
	@mkdir -p $(DFT_BUILD)
	python3 $(DFT_CASES)/ring_valid_unreset.py $(DFT_BUILD)/lap_ring_valid_unreset.sv
	$(call dft_expect_failure,scripts/xprop.sh $(DFT_BUILD)/xprop_ring_valid rtl/lap_ring.sv=$(DFT_BUILD)/lap_ring_valid_unreset.sv,xprop_ring_valid,xprop: FAIL ring_out_valid is x)
