# Hold margin correlation: stage timing on laypnr, sign-off timing on openroad

BUILD ?= build
LAYPNR ?= /usr/local/bin/laypnr
CORRELATE_HOLD_PNR ?= $(BUILD)/pnr
CORRELATE_HOLD_LAYER_RC ?= $(BUILD)/tech/layer_rc.tcl
CORRELATE_HOLD_SPEF ?= $(BUILD)/correlate/signoff.spef
CORRELATE_HOLD_DIR ?= $(BUILD)/correlate_hold
CORRELATE_HOLD_SDC_DIR ?= constraints
CORRELATE_HOLD_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Fast-corner Liberty: every flavour's cells, then the macros, which have one view
CORRELATE_HOLD_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(firstword $(sort $(wildcard $(CORRELATE_HOLD_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*))))) \
	$(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64,$(CORRELATE_HOLD_LIB_DIR)/$(macro).lib)

CORRELATE_HOLD_LAYOUT_cts = $(CORRELATE_HOLD_PNR)/4_cts.odb
CORRELATE_HOLD_LAYOUT_grt = $(CORRELATE_HOLD_PNR)/5_1_grt.odb
CORRELATE_HOLD_MODES = func shift

correlate_hold_run = STAGE=$(1) MODE=$(2) OUTPUT=$(CORRELATE_HOLD_DIR)/$(1)_$(2).hold LIBERTY="$(CORRELATE_HOLD_LIBS)" \
	SDC_DIR=$(CORRELATE_HOLD_SDC_DIR)

.PHONY: correlate-hold correlate-hold-negative

correlate-hold: SHELL = /bin/bash
correlate-hold:
	@for file in $(CORRELATE_HOLD_LAYOUT_cts) $(CORRELATE_HOLD_LAYOUT_grt) $(CORRELATE_HOLD_PNR)/6_final.def \
		$(CORRELATE_HOLD_LAYER_RC) $(CORRELATE_HOLD_SPEF); do \
		test -f $$file || { echo "correlate-hold: FAIL no $$file"; exit 1; }; done
	@test $(CORRELATE_HOLD_SPEF) -nt $(CORRELATE_HOLD_PNR)/6_final.def || { \
		echo "correlate-hold: FAIL $(CORRELATE_HOLD_SPEF) is older than the routed layout, run correlate-slack again"; exit 1; }
	@test $(words $(CORRELATE_HOLD_LIBS)) = 18 || { echo "correlate-hold: FAIL fast-corner Liberty missing"; exit 1; }
	@mkdir -p $(CORRELATE_HOLD_DIR)
	@echo "correlate-hold: layout $(CORRELATE_HOLD_PNR), parasitics $(CORRELATE_HOLD_SPEF)"
	@set -o pipefail; $(foreach stage,cts grt,$(foreach mode,$(CORRELATE_HOLD_MODES), \
		$(call correlate_hold_run,$(stage),$(mode)) LAYOUT=$(CORRELATE_HOLD_LAYOUT_$(stage)) LAYER_RC=$(CORRELATE_HOLD_LAYER_RC) \
		$(LAYPNR) -threads 4 -exit scripts/correlate_hold.tcl 2>&1 \
		| tee $(CORRELATE_HOLD_DIR)/$(stage)_$(mode).log | grep '^correlate_hold:' &&)) true
	@set -o pipefail; $(foreach mode,$(CORRELATE_HOLD_MODES), \
		$(call correlate_hold_run,signoff,$(mode)) LAYOUT=$(CORRELATE_HOLD_PNR)/6_final.def SPEF=$(CORRELATE_HOLD_SPEF) \
		openroad -no_init -threads 4 -exit scripts/correlate_hold.tcl 2>&1 \
		| tee $(CORRELATE_HOLD_DIR)/signoff_$(mode).log | grep '^correlate_hold:' &&) true
	@$(PNR_FLOW) print-HOLD_SLACK_MARGIN print-OCE_HOLD_MARGIN_CTS print-OCE_HOLD_MARGIN_GRT \
		> $(CORRELATE_HOLD_DIR)/flow_settings.txt
	@set -o pipefail; STAGE=compare TABLE_DIR=$(CORRELATE_HOLD_DIR) FLOW_SETTINGS=$(CORRELATE_HOLD_DIR)/flow_settings.txt \
		OUTPUT=$(CORRELATE_HOLD_DIR)/shift.txt tclsh scripts/correlate_hold.tcl 2>&1 | tee $(CORRELATE_HOLD_DIR)/compare.log

# Each stage's margin is planted 1 ps under the need that correlate-hold measured, so both stages must fail.
correlate-hold-negative: SHELL = /bin/bash
correlate-hold-negative:
	@test -f $(CORRELATE_HOLD_DIR)/shift.txt || { echo "correlate-hold-negative: FAIL run correlate-hold first"; exit 1; }
	@awk 'NR > 1 && $$8 != "-" { printf "OCE_HOLD_MARGIN_%s: %.1f\n", toupper($$1), $$8 - 1 }' \
		$(CORRELATE_HOLD_DIR)/shift.txt > $(CORRELATE_HOLD_DIR)/flow_settings_negative.txt
	@test $$(wc -l < $(CORRELATE_HOLD_DIR)/flow_settings_negative.txt) = 2 || { \
		echo "correlate-hold-negative: FAIL correlate-hold gave no need for both stages"; exit 1; }
	@echo "HOLD_SLACK_MARGIN: 15" >> $(CORRELATE_HOLD_DIR)/flow_settings_negative.txt
	@if STAGE=compare TABLE_DIR=$(CORRELATE_HOLD_DIR) FLOW_SETTINGS=$(CORRELATE_HOLD_DIR)/flow_settings_negative.txt \
		OUTPUT=$(CORRELATE_HOLD_DIR)/shift_negative.txt tclsh scripts/correlate_hold.tcl \
		> $(CORRELATE_HOLD_DIR)/compare_negative.log 2>&1; then \
		echo "correlate-hold-negative: FAIL the comparison passed margins under the need"; exit 1; fi
	@test $$(grep -cE '^correlate_hold: (cts|grt) margin .* FAIL$$' $(CORRELATE_HOLD_DIR)/compare_negative.log) = 2 || { \
		cat $(CORRELATE_HOLD_DIR)/compare_negative.log; \
		echo "correlate-hold-negative: FAIL the comparison did not fail both stages on their planted margins"; exit 1; }
	@grep -E '^correlate_hold: (cts|grt) margin' $(CORRELATE_HOLD_DIR)/compare_negative.log
	@echo "correlate-hold-negative: PASS, margins 1 ps under the need were caught at both stages"
