# Hand-off package

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_NEGATIVE_DIR = $(BUILD)/handoff_negative
HANDOFF_VIEWS = oce_endpoint.gds oce_endpoint.lef oce_endpoint_slow.lib oce_endpoint_fast.lib oce_endpoint.v \
	oce_endpoint.spef oce_endpoint_func.sdc oce_endpoint_shift.sdc

.PHONY: handoff handoff-negative handoff-1.0 handoff-1.1 handoff-2.0 handoff-2.1 handoff-3.0 handoff-3.1 handoff-3.2 handoff-3.2.1

# Collect the views, the technology set-up and the hooks, check them and write the manifest
handoff handoff-1.0: views
	tclsh scripts/handoff.tcl build $(BUILD) $(HANDOFF_DIR)

handoff-1.1: eco-handoff

# Release 2.0 is packaged from its own routed database, with its settings file, the settings that its flow
# read, its technology folder and the patches of its source.
handoff-2.0: slot96-views slot96-flow-settings
	tclsh scripts/handoff.tcl build $(BUILD)/slot96 $(BUILD)/slot96/handoff oce_endpoint_slot96 \
		-settings slot96/config.mk -resolved $(BUILD)/slot96/pnr/flow_settings.txt \
		-patches "$(sort $(wildcard eco/patches/*.patch)) $(sort $(wildcard slot96/patches/*.patch))"

# Release 2.1 is packaged the same way, with the 2.1 and 2.0 settings files, the 2.1 hooks and the patches of
# all three releases.
# Its abstract is then compared with 2.0's, which a chip built around 2.0 already places.
handoff-2.1: lp-views lp-flow-settings slot96-views
	tclsh scripts/handoff.tcl build $(BUILD)/slot96_lp $(BUILD)/slot96_lp/handoff oce_endpoint_slot96_lp \
		-settings "slot96_lp/config.mk slot96/config.mk $(sort $(wildcard slot96_lp/*.tcl))" -resolved $(BUILD)/slot96_lp/pnr/flow_settings.txt \
		-patches "$(sort $(wildcard eco/patches/*.patch)) $(sort $(wildcard slot96/patches/*.patch)) $(sort $(wildcard slot96_lp/patches/*.patch))"
	@sha256sum $(BUILD)/slot96/views/oce_endpoint.lef $(BUILD)/slot96_lp/handoff/oce_endpoint.lef
	@if cmp -s $(BUILD)/slot96/views/oce_endpoint.lef $(BUILD)/slot96_lp/handoff/oce_endpoint.lef; then \
		echo "handoff-2.1: the LEF equals 2.0's"; \
	else \
		echo "handoff-2.1: the LEF differs from 2.0's:"; diff $(BUILD)/slot96/views/oce_endpoint.lef $(BUILD)/slot96_lp/handoff/oce_endpoint.lef | head -40; \
	fi

# Release 3.0 is packaged with the 3.0, 2.1 and 2.0 settings files, the 3.0 macro script, the 2.1 hooks and
# the patches of all four releases. Its outline is its own, so its abstract is not compared with an earlier one.
handoff-3.0: s64-views s64-flow-settings
	tclsh scripts/handoff.tcl build $(BUILD)/slot64 $(BUILD)/slot64/handoff oce_endpoint_slot64 \
		-settings "slot64/config.mk slot96_lp/config.mk slot96/config.mk $(sort $(wildcard slot64/*.tcl)) $(sort $(wildcard slot96_lp/*.tcl))" \
		-resolved $(BUILD)/slot64/pnr/flow_settings.txt \
		-patches "$(sort $(wildcard eco/patches/*.patch)) $(sort $(wildcard slot96/patches/*.patch)) $(sort $(wildcard slot96_lp/patches/*.patch)) $(sort $(wildcard slot64/patches/*.patch))"

# Release 3.1 is packaged with the 3.1, 3.0, 2.1 and 2.0 settings files, the 3.1 clock-tree hooks, the 3.0
# macro script, the 2.1 hooks and the patches of all five releases. It drops into a floorplan built around 3.0,
# so the target fails unless its abstract equals 3.0's.
handoff-3.1: s64lp-views s64lp-flow-settings s64-views
	tclsh scripts/handoff.tcl build $(BUILD)/slot64_lp $(BUILD)/slot64_lp/handoff oce_endpoint_slot64_lp \
		-settings "slot64_lp/config.mk slot64/config.mk slot96_lp/config.mk slot96/config.mk $(sort $(wildcard slot64_lp/*.tcl)) $(sort $(wildcard slot64/*.tcl)) $(sort $(wildcard slot96_lp/*.tcl))" \
		-resolved $(BUILD)/slot64_lp/pnr/flow_settings.txt \
		-patches "$(sort $(wildcard eco/patches/*.patch)) $(sort $(wildcard slot96/patches/*.patch)) $(sort $(wildcard slot96_lp/patches/*.patch)) $(sort $(wildcard slot64/patches/*.patch)) $(sort $(wildcard slot64_lp/patches/*.patch))"
	@sha256sum $(BUILD)/slot64/views/oce_endpoint.lef $(BUILD)/slot64_lp/handoff/oce_endpoint.lef
	@cmp -s $(BUILD)/slot64/views/oce_endpoint.lef $(BUILD)/slot64_lp/handoff/oce_endpoint.lef || \
		{ echo "handoff-3.1: FAIL the LEF differs from 3.0's:"; \
		diff $(BUILD)/slot64/views/oce_endpoint.lef $(BUILD)/slot64_lp/handoff/oce_endpoint.lef | head -40; exit 1; }
	@echo "handoff-3.1: the LEF equals 3.0's"

# Release 3.2 is packaged with its own settings, hold margins and hooks ahead of the 3.1, 3.0, 2.1 and 2.0 ones,
# and the patches of the five earlier releases, since 3.2 has none of its own. It also carries the scan chains of
# its final netlist and the cell lists that its layout flow read, because both differ from 3.1's. It drops into
# a floorplan built around 3.1, so the target fails unless its abstract equals 3.1's.
S64AR_HANDOFF_DIR = $(BUILD)/slot64_ar/handoff
S64AR_HANDOFF_FILES = $(BUILD)/slot64_ar/handoff_files
S64AR_CELL_LISTS = $(BUILD)/slot64_ar/pnr/cell_lists.txt

handoff-3.2: s64ar-views s64ar-flow-settings s64ar-cell-lists s64lp-views
	rm -rf $(S64AR_HANDOFF_FILES)
	mkdir -p $(S64AR_HANDOFF_FILES)
	python3 scripts/scan_chains.py $(BUILD)/slot64_ar/views/oce_endpoint.v $(S64AR_HANDOFF_FILES)/scan_chains.txt
	@for entry in DONT_USE_CELLS:cells_dont_use OCE_HOLD_BUFFERS:cells_hold_buffers; do \
		setting=$${entry%%:*}; list=$(S64AR_HANDOFF_FILES)/$${entry#*:}.txt; \
		{ echo "# Generated by make handoff-3.2 from $$setting as the layout flow read it, one cell a line"; \
			sed -n "s/^$$setting: //p" $(S64AR_CELL_LISTS) | tr ' ' '\n' | sed '/^$$/d'; } > $$list; \
		count=$$(( $$(wc -l < $$list) - 1 )); \
		test $$count -gt 0 || { echo "handoff-3.2: FAIL $(S64AR_CELL_LISTS) gives no $$setting"; exit 1; }; \
		echo "handoff-3.2: $$setting as the flow read it, $$count cells"; done
	tclsh scripts/handoff.tcl build $(BUILD)/slot64_ar $(S64AR_HANDOFF_DIR) oce_endpoint_slot64_ar \
		-settings "slot64_ar/config.mk slot64_ar/hold.mk $(sort $(wildcard slot64_ar/*.tcl)) slot64_lp/config.mk slot64/config.mk slot96_lp/config.mk slot96/config.mk $(sort $(wildcard slot64_lp/*.tcl)) $(sort $(wildcard slot64/*.tcl)) $(sort $(wildcard slot96_lp/*.tcl))" \
		-resolved $(BUILD)/slot64_ar/pnr/flow_settings.txt \
		-patches "$(sort $(wildcard eco/patches/*.patch)) $(sort $(wildcard slot96/patches/*.patch)) $(sort $(wildcard slot96_lp/patches/*.patch)) $(sort $(wildcard slot64/patches/*.patch)) $(sort $(wildcard slot64_lp/patches/*.patch))" \
		-extra "$(addprefix $(S64AR_HANDOFF_FILES)/,scan_chains.txt cells_dont_use.txt cells_hold_buffers.txt)"
	@sha256sum $(BUILD)/slot64_lp/views/oce_endpoint.lef $(S64AR_HANDOFF_DIR)/oce_endpoint.lef
	@cmp -s $(BUILD)/slot64_lp/views/oce_endpoint.lef $(S64AR_HANDOFF_DIR)/oce_endpoint.lef || \
		{ echo "handoff-3.2: FAIL the LEF differs from 3.1's:"; \
		diff $(BUILD)/slot64_lp/views/oce_endpoint.lef $(S64AR_HANDOFF_DIR)/oce_endpoint.lef | head -40; exit 1; }
	@echo "handoff-3.2: the LEF equals 3.1's"

# Release 3.2.1 is packaged as 3.2 is, with its own settings file ahead of the 3.2 ones and its two patches after
# those of the five earlier releases, and fails unless its abstract equals 3.1's.
S64HR_HANDOFF_DIR = $(BUILD)/slot64_hr/handoff
S64HR_HANDOFF_FILES = $(BUILD)/slot64_hr/handoff_files
S64HR_CELL_LISTS = $(BUILD)/slot64_hr/pnr/cell_lists.txt

handoff-3.2.1: s64hr-views s64hr-flow-settings s64hr-cell-lists s64lp-views
	rm -rf $(S64HR_HANDOFF_FILES)
	mkdir -p $(S64HR_HANDOFF_FILES)
	python3 scripts/scan_chains.py $(BUILD)/slot64_hr/views/oce_endpoint.v $(S64HR_HANDOFF_FILES)/scan_chains.txt
	@for entry in DONT_USE_CELLS:cells_dont_use OCE_HOLD_BUFFERS:cells_hold_buffers; do \
		setting=$${entry%%:*}; list=$(S64HR_HANDOFF_FILES)/$${entry#*:}.txt; \
		{ echo "# Generated by make handoff-3.2.1 from $$setting as the layout flow read it, one cell a line"; \
			sed -n "s/^$$setting: //p" $(S64HR_CELL_LISTS) | tr ' ' '\n' | sed '/^$$/d'; } > $$list; \
		count=$$(( $$(wc -l < $$list) - 1 )); \
		test $$count -gt 0 || { echo "handoff-3.2.1: FAIL $(S64HR_CELL_LISTS) gives no $$setting"; exit 1; }; \
		echo "handoff-3.2.1: $$setting as the flow read it, $$count cells"; done
	tclsh scripts/handoff.tcl build $(BUILD)/slot64_hr $(S64HR_HANDOFF_DIR) oce_endpoint_slot64_ar-heldreset \
		-settings "slot64_hr/config.mk $(sort $(wildcard slot64_hr/*.tcl)) slot64_ar/config.mk slot64_ar/hold.mk $(sort $(wildcard slot64_ar/*.tcl)) slot64_lp/config.mk slot64/config.mk slot96_lp/config.mk slot96/config.mk $(sort $(wildcard slot64_lp/*.tcl)) $(sort $(wildcard slot64/*.tcl)) $(sort $(wildcard slot96_lp/*.tcl))" \
		-resolved $(BUILD)/slot64_hr/pnr/flow_settings.txt \
		-patches "$(sort $(wildcard eco/patches/*.patch)) $(sort $(wildcard slot96/patches/*.patch)) $(sort $(wildcard slot96_lp/patches/*.patch)) $(sort $(wildcard slot64/patches/*.patch)) $(sort $(wildcard slot64_lp/patches/*.patch)) $(sort $(wildcard slot64_hr/patches/*.patch))" \
		-extra "$(addprefix $(S64HR_HANDOFF_FILES)/,scan_chains.txt cells_dont_use.txt cells_hold_buffers.txt)"
	@sha256sum $(BUILD)/slot64_lp/views/oce_endpoint.lef $(S64HR_HANDOFF_DIR)/oce_endpoint.lef
	@cmp -s $(BUILD)/slot64_lp/views/oce_endpoint.lef $(S64HR_HANDOFF_DIR)/oce_endpoint.lef || \
		{ echo "handoff-3.2.1: FAIL the LEF differs from 3.1's:"; \
		diff $(BUILD)/slot64_lp/views/oce_endpoint.lef $(S64HR_HANDOFF_DIR)/oce_endpoint.lef | head -40; exit 1; }
	@echo "handoff-3.2.1: the LEF equals 3.1's"

# Show that the checks fail on bad input
# Each bad copy is made from the package's own files, which must pass unchanged first. The budget case asks
# 1,100 ps of the cycle for link_rx_valid, the abstract case gives the LEF a die 1 um wider, and the read-back
# case names a port that the netlist lacks.
NEGATIVE_SDC = $(HANDOFF_NEGATIVE_DIR)/good.sdc
NEGATIVE_CHECK = tclsh $(CURDIR)/scripts/handoff.tcl

handoff-negative:
	@test -s $(HANDOFF_DIR)/MANIFEST.txt || { echo "handoff-negative: FAIL run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_NEGATIVE_DIR)
	mkdir -p $(HANDOFF_NEGATIVE_DIR)/views $(HANDOFF_NEGATIVE_DIR)/bad_views $(HANDOFF_NEGATIVE_DIR)/bad_read
	cp $(HANDOFF_DIR)/oce_endpoint_func.sdc $(NEGATIVE_SDC)
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(NEGATIVE_SDC); } > $(HANDOFF_NEGATIVE_DIR)/sourced.sdc
	{ cat $(NEGATIVE_SDC); echo 'set_output_delay 470 {*}[at_mean_arrival clk] -max [get_ports {irq}]'; } \
		> $(HANDOFF_NEGATIVE_DIR)/helper.sdc
	{ cat $(NEGATIVE_SDC); echo '# read from $(abspath $(BUILD))/pnr/6_final.odb'; } > $(HANDOFF_NEGATIVE_DIR)/build_path.sdc
	sed -e '/-max .*get_ports {link_rx_valid}/s/^set_input_delay [0-9.]*/set_input_delay 1100.0000/' $(NEGATIVE_SDC) \
		> $(HANDOFF_NEGATIVE_DIR)/budget.sdc
	sed -e 's/^  SIZE \([0-9.]*\) BY/  SIZE 272.08 BY/' $(HANDOFF_DIR)/oce_endpoint.lef > $(HANDOFF_NEGATIVE_DIR)/wide.lef
	for view in $(HANDOFF_VIEWS); do \
		ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_NEGATIVE_DIR)/views/$$view; \
		ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_NEGATIVE_DIR)/bad_views/$$view; done
	rm $(HANDOFF_NEGATIVE_DIR)/bad_views/oce_endpoint.lef $(HANDOFF_NEGATIVE_DIR)/bad_views/oce_endpoint_fast.lib
	touch $(HANDOFF_NEGATIVE_DIR)/bad_views/oce_endpoint_fast.lib
	for view in oce_endpoint.v oce_endpoint.spef oce_endpoint_shift.sdc; do \
		ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_NEGATIVE_DIR)/bad_read/$$view; done
	{ cat $(NEGATIVE_SDC); echo 'set_load -pin_load 10.0000 [get_ports {link_spare}]'; } \
		> $(HANDOFF_NEGATIVE_DIR)/bad_read/oce_endpoint_func.sdc
	@cd $(HANDOFF_NEGATIVE_DIR) && \
	$(NEGATIVE_CHECK) check-sdc good.sdc > good.log && \
		$(NEGATIVE_CHECK) check-views views > views.log && \
		$(NEGATIVE_CHECK) check-budgets views/oce_endpoint_slow.lib $(abspath $(VIEWS_DIR))/oce_endpoint_slow.arrival good.sdc \
			> budget_good.log && \
		$(NEGATIVE_CHECK) check-lef views/oce_endpoint.lef $(abspath $(PNR_DIR))/6_final.def views/oce_endpoint_slow.lib \
			> lef_good.log || \
		{ echo "handoff-negative: FAIL the unchanged files do not pass"; cat good.log views.log budget_good.log lef_good.log; exit 1; }; \
	echo "handoff-negative: the unchanged SDC, views, budgets and abstract pass"; \
	for case in sourced helper build_path; do \
		if $(NEGATIVE_CHECK) check-sdc $$case.sdc > $$case.log; then \
			echo "handoff-negative: FAIL $$case.sdc passed"; exit 1; fi; \
		echo "handoff-negative: $$case.sdc is refused:"; grep 'FAIL' $$case.log | sed 's/^/    /'; done; \
	if $(NEGATIVE_CHECK) check-views bad_views > bad_views.log; then \
		echo "handoff-negative: FAIL a missing and an empty view passed"; exit 1; fi; \
	echo "handoff-negative: the views with a missing and an empty file are refused:"; grep 'FAIL' bad_views.log | sed 's/^/    /'; \
	if $(NEGATIVE_CHECK) check-budgets views/oce_endpoint_slow.lib $(abspath $(VIEWS_DIR))/oce_endpoint_slow.arrival budget.sdc \
			> budget.log; then \
		echo "handoff-negative: FAIL a missed budget passed"; exit 1; fi; \
	echo "handoff-negative: the slow view against a 1,100 ps budget is refused:"; grep 'FAIL' budget.log | sed 's/^/    /'; \
	if $(NEGATIVE_CHECK) check-lef wide.lef $(abspath $(PNR_DIR))/6_final.def views/oce_endpoint_slow.lib > lef.log; then \
		echo "handoff-negative: FAIL a LEF of the wrong size passed"; exit 1; fi; \
	echo "handoff-negative: the LEF of the wrong size is refused:"; grep 'FAIL' lef.log | sed 's/^/    /'; \
	if $(NEGATIVE_CHECK) read-back bad_read > bad_read.log; then \
		echo "handoff-negative: FAIL an SDC naming a missing port read back"; exit 1; fi; \
	echo "handoff-negative: the SDC naming a missing port does not read back:"; grep 'FAIL' bad_read.log | sed 's/^/    /'
	@echo "handoff-negative: PASS, every bad input was refused"
