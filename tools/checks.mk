# Clock tree and SLVT share checks with laypnr

BUILD ?= build
LAYPNR ?= /usr/local/bin/laypnr
CHECK_DIR = $(BUILD)/checks
CHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Liberty of one corner: every flavour's cells, then the macros
corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(firstword $(sort $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))) \
	$(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64,$(CHECK_LIB_DIR)/$(macro).lib)
CLOCK_LIBS_slow = $(call corner_libs,SS)
CLOCK_LIBS_fast = $(call corner_libs,FF)

# Take the latest layout
# The final layout is read with its extracted parasitics. An earlier one has its wires estimated from placement.
LATEST_LAYOUT = $(firstword $(wildcard $(addprefix $(BUILD)/pnr/,6_final.odb 4_cts.odb 3_place.odb)))
CLOCK_LAYOUT ?= $(firstword $(wildcard $(addprefix $(BUILD)/pnr/,6_final.odb 4_cts.odb)))
CLOCK_SPEF ?= $(if $(findstring 6_final,$(CLOCK_LAYOUT)),$(BUILD)/pnr/6_final.spef)
SLVT_LAYOUT ?= $(LATEST_LAYOUT)

CLOCK_RUNS = func:slow func:fast shift:slow shift:fast

# Report one mode at one corner: mode, corner, extra settings
clock_report_run = MODE=$(1) CORNER=$(2) SDC=constraints/$(1).sdc LIBERTY="$(CLOCK_LIBS_$(2))" \
	LAYOUT=$(CLOCK_LAYOUT) SPEF=$(CLOCK_SPEF) LAYER_RC=$(BUILD)/tech/layer_rc.tcl $(3) \
	$(LAYPNR) -exit scripts/clock_report.tcl 2>&1 | tee $(CHECK_DIR)/clock_$(1)_$(2).log | grep '^clock_report:'

.PHONY: clock-report clock-report-negative slvt-share slvt-share-negative

clock-report: SHELL = /bin/bash
clock-report:
	@test -n "$(CLOCK_LAYOUT)" -a -f "$(CLOCK_LAYOUT)" || { echo "clock-report: FAIL no layout with a clock tree in $(BUILD)/pnr"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@echo "clock-report: $(CLOCK_LAYOUT)"
	@set -o pipefail; failed=""; \
	$(foreach run,$(CLOCK_RUNS),$(call clock_report_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run)))) \
		|| failed="$$failed $(run)";) \
	if [ -n "$$failed" ]; then echo "clock-report: FAIL in$$failed"; exit 1; fi; \
	echo "clock-report: PASS"

# A slew limit of 1 ps stands in for a tree that misses its limit.
clock-report-negative: SHELL = /bin/bash
clock-report-negative:
	@test -n "$(CLOCK_LAYOUT)" -a -f "$(CLOCK_LAYOUT)" || { echo "clock-report-negative: FAIL no layout with a clock tree"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@set -o pipefail; if $(call clock_report_run,func,slow,SLEW_LIMIT=1); then \
		echo "clock-report-negative: FAIL the report passed a 1 ps slew limit"; exit 1; fi; \
	grep -q 'over the slew limit' $(CHECK_DIR)/clock_func_slow.log || { \
		echo "clock-report-negative: FAIL the report stopped before it measured the slews"; exit 1; }; \
	echo "clock-report-negative: PASS, the lowered slew limit was caught"

slvt-share: SHELL = /bin/bash
slvt-share:
	@test -n "$(SLVT_LAYOUT)" -a -f "$(SLVT_LAYOUT)" || { echo "slvt-share: FAIL no layout in $(BUILD)/pnr"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@echo "slvt-share: $(SLVT_LAYOUT)"
	@set -o pipefail; LAYOUT=$(SLVT_LAYOUT) $(LAYPNR) -exit scripts/slvt_share.tcl 2>&1 \
		| tee $(CHECK_DIR)/slvt_share.log | grep '^slvt_share:'

# A limit of 0% stands in for a layout with too many SLVT cells.
slvt-share-negative: SHELL = /bin/bash
slvt-share-negative:
	@test -n "$(SLVT_LAYOUT)" -a -f "$(SLVT_LAYOUT)" || { echo "slvt-share-negative: FAIL no layout in $(BUILD)/pnr"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@if LAYOUT=$(SLVT_LAYOUT) SLVT_LIMIT=0 $(LAYPNR) -exit scripts/slvt_share.tcl > $(CHECK_DIR)/slvt_share_negative.log 2>&1; then \
		echo "slvt-share-negative: FAIL the check passed a limit of 0%"; exit 1; fi; \
	grep '^slvt_share: FAIL' $(CHECK_DIR)/slvt_share_negative.log || { \
		echo "slvt-share-negative: FAIL the check stopped before it counted the cells"; exit 1; }; \
	echo "slvt-share-negative: PASS, the lowered limit was caught"
