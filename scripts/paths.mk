# Worst paths of a final layout

WORST_LAYOUT ?= $(BUILD)/pnr/6_final.def
WORST_DIR ?= $(BUILD)/paths
# Named path groups whose worst setup path is reported beside the five worst (name=from=to, see the script)
PATH_GROUPS ?=

.PHONY: worst-paths eco-worst-paths

# Setup at the slow corner and hold at the fast one, each in a session of one corner, then hold at the fast
# corner in shift mode, where the scan hops are timed
worst-paths: SHELL = /bin/bash
worst-paths:
	@test -f $(WORST_LAYOUT) || { echo "worst-paths: FAIL no layout $(WORST_LAYOUT)"; exit 1; }
	@mkdir -p $(WORST_DIR)
	@echo "worst-paths: $(WORST_LAYOUT)"
	@set -o pipefail; LAYOUT=$(WORST_LAYOUT) LIBERTY="$(CLOCK_LIBS_slow)" SDC=constraints/func.sdc LAYER_RC=$(BUILD)/tech/layer_rc.tcl \
		$(if $(PATH_GROUPS),PATH_GROUPS="$(PATH_GROUPS)") DELAY=max OUTPUT=$(WORST_DIR)/setup_slow.txt openroad -no_init -threads 4 -exit scripts/worst_paths.tcl 2>&1 \
		| tee $(WORST_DIR)/setup_slow.log | grep '^worst_paths:'
	@set -o pipefail; LAYOUT=$(WORST_LAYOUT) LIBERTY="$(CLOCK_LIBS_fast)" SDC=constraints/func.sdc LAYER_RC=$(BUILD)/tech/layer_rc.tcl \
		DELAY=min OUTPUT=$(WORST_DIR)/hold_fast.txt openroad -no_init -threads 4 -exit scripts/worst_paths.tcl 2>&1 \
		| tee $(WORST_DIR)/hold_fast.log | grep '^worst_paths:'
	@set -o pipefail; LAYOUT=$(WORST_LAYOUT) LIBERTY="$(CLOCK_LIBS_fast)" SDC=constraints/shift.sdc LAYER_RC=$(BUILD)/tech/layer_rc.tcl \
		DELAY=min OUTPUT=$(WORST_DIR)/hold_fast_shift.txt openroad -no_init -threads 4 -exit scripts/worst_paths.tcl 2>&1 \
		| tee $(WORST_DIR)/hold_fast_shift.log | grep '^worst_paths:'
	@echo "worst-paths: setup at the slow corner"; cat $(WORST_DIR)/setup_slow.txt
	@echo "worst-paths: hold at the fast corner"; cat $(WORST_DIR)/hold_fast.txt
	@echo "worst-paths: hold at the fast corner in shift mode"; cat $(WORST_DIR)/hold_fast_shift.txt

eco-worst-paths:
	$(MAKE) --no-print-directory worst-paths WORST_LAYOUT=$(BUILD)/eco/pnr/6_final.def WORST_DIR=$(BUILD)/eco/paths

# Where the round units' registers stand, drawn over the placed cells
UNIT_LAYOUT ?= $(BUILD)/pnr/3_place.def
UNIT_PLACE_DIR ?= $(BUILD)/units

.PHONY: unit-place

unit-place: SHELL = /bin/bash
unit-place:
	@test -f $(UNIT_LAYOUT) || { echo "unit-place: FAIL no layout $(UNIT_LAYOUT)"; exit 1; }
	@mkdir -p $(UNIT_PLACE_DIR)
	@set -o pipefail; LAYOUT_DEF=$(abspath $(UNIT_LAYOUT)) UNIT_MARKS=$(abspath $(UNIT_PLACE_DIR))/units.mvg \
		LAYOUT_IMAGE=$(abspath $(UNIT_PLACE_DIR))/units_full.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/unit_place.tcl 2>&1 | tee $(UNIT_PLACE_DIR)/unit_place.log | grep '^unit_place:'
	magick $(UNIT_PLACE_DIR)/units_full.png -draw "$$(cat $(UNIT_PLACE_DIR)/units.mvg)" -resize 1000x -colors 32 PNG8:$(UNIT_PLACE_DIR)/units.png
	@echo "unit-place: wrote $(UNIT_PLACE_DIR)/units.png"
