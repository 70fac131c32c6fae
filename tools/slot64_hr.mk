# Release 3.2.1, the 3.2 layout of the 3.1 source with the AXI4-Lite reset mend: source copy and synthesis with
# gatesyn, layout with laypnr

S64HR_DIR = $(BUILD)/slot64_hr
S64HR_TREE = $(S64HR_DIR)/tree
S64HR_WORK = $(abspath $(S64HR_DIR))
S64HR_CONFIG = slot64_hr/config.mk
S64HR_NETLIST = $(S64HR_WORK)/netlist/oce_endpoint.v
S64HR_OWN_PATCHES = $(sort $(wildcard slot64_hr/patches/*.patch))
S64HR_PATCHES = $(S64LP_PATCHES) $(S64HR_OWN_PATCHES)
# The files that the 3.2.1 patches may change, and in which the copy may differ from the 3.1 copy
S64HR_CHANGED = rtl/oce_axil_slave.v tb/oce_endpoint_tb.sv

# The 3.2.1 rules run make inside the copy with the 3.2.1 settings file, which reads the 3.2 settings and hooks and
# repairs hold last at global route, on the netlist of the 3.2.1 copy.
S64HR_DONT_USE = $$(sed -n 's/^TECH_DONT_USE = //p' $(S64HR_WORK)/tech/tech.mk)
S64HR_MAKE_SETUP = cd $(S64HR_TREE) && $(MAKE) --no-print-directory BUILD=$(S64HR_WORK) ROUND_UNITS=$(S64LP_UNITS) \
	PNR_CONFIG=$(S64HR_CONFIG) PNR_NETLIST=$(S64HR_NETLIST) \
	LAYOUT_CONFIGS="flow/config.mk slot96/config.mk slot96_lp/config.mk slot64/config.mk slot64_lp/config.mk slot64_ar/config.mk slot64_ar/hold.mk $(S64HR_CONFIG)" \
	PLACE_SCRIPTS="flow/config.mk slot64_lp/config.mk slot64_ar/config.mk $(S64HR_CONFIG) slot64_ar/floorplan_pre.tcl slot64_ar/place_gp_pre.tcl slot64_ar/place_pre.tcl \
		$(addprefix flow/,floorplan.tcl scan_swap.tcl macros.tcl pins.tcl pdn.tcl scan_stitch.tcl check_place.tcl)" \
	CTS_SCRIPTS="flow/route.mk slot64_lp/cts_pre.tcl slot64_ar/cts_post.tcl slot64_ar/hold_repair.tcl slot64_ar/hold.mk \
		slot64_hr/cts_post.tcl slot64_hr/config.mk" \
	GRT_SCRIPTS="flow/route.mk flow/global_route.tcl flow/global_route_post.tcl slot64_ar/global_route.tcl slot64_ar/hold_repair.tcl slot64_ar/hold.mk \
		slot64_hr/global_route.tcl" \
	RX_RECOVERY_UNITS=3 RX_RECOVERY_BOUND=$(S64LP_RX_BOUND) RX_RECOVERY_LOWERED=$(S64LP_RX_LOWERED) \
	SCAN_CHAIN_LIST=$(S64HR_WORK)/pnr/logs/asap7/oce_endpoint/base/4_1_cts.log
S64HR_MAKE = $(S64HR_MAKE_SETUP) DONT_USE_CELLS="$(S64HR_DONT_USE)"

.PHONY: s64hr-patch-check s64hr-tree s64hr-synth s64hr-source-check s64hr-equiv s64hr-floorplan s64hr-place \
	s64hr-check-floorplan s64hr-cts s64hr-grt s64hr-route s64hr-final s64hr-layout s64hr-place-image s64hr-route-image

# Check what the 3.2.1 patches touch
s64hr-patch-check:
	@test -n "$(S64HR_OWN_PATCHES)" || { echo "s64hr-patch-check: FAIL no patches in slot64_hr/patches"; exit 1; }
	@failed=0; for patch in $(S64HR_OWN_PATCHES); do \
		for path in $$(sed -n 's|^+++ b/||p; s|^--- a/||p' $$patch | sort -u); do \
			case " $(S64HR_CHANGED) " in \
				*" $$path "*) ;; \
				*) echo "s64hr-patch-check: FAIL $$patch touches $$path"; failed=1 ;; \
			esac; \
		done; \
	done; \
	test $$failed = 0 && echo "s64hr-patch-check: PASS $(words $(S64HR_OWN_PATCHES)) patches touch only $(S64HR_CHANGED)"

# Copy the checkout and apply the 3.1 patches, then those of 3.2.1
$(S64HR_DIR)/inputs.sha256: FORCE
	@mkdir -p $(S64HR_DIR)
	@find . -path ./build -prune -o -path ./.git -prune -o -type f -print | LC_ALL=C sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "s64hr: the checkout changed, the copy will be made again"; fi

s64hr-tree:
	@$(MAKE) --no-print-directory s64lp-patch-check
	@$(MAKE) --no-print-directory s64hr-patch-check
	@$(MAKE) --no-print-directory $(S64HR_DIR)/tree.done

$(S64HR_DIR)/tree.done: $(S64HR_DIR)/inputs.sha256
	rm -rf $(S64HR_DIR)/stage $@
	mkdir -p $(S64HR_DIR)/stage $(S64HR_TREE)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(S64HR_DIR)/stage
	@for patch in $(S64HR_PATCHES); do \
		echo "s64hr-tree: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -s -d $(S64HR_DIR)/stage < $$patch || { echo "s64hr-tree: FAIL $$patch does not apply"; exit 1; }; \
	done
	rsync -rlc --delete $(S64HR_DIR)/stage/ $(S64HR_TREE)/
	rm -rf $(S64HR_DIR)/stage
	python3 eco/design_file.py $(S64HR_TREE)/design.json $(S64HR_TREE) $(S64HR_DIR)/design.json $(S64HR_CONFIG)
	touch $@

# Check that the 3.2.1 copy differs from the 3.1 copy only in the patched files
s64hr-source-check: s64hr-tree s64lp-tree
	@diff -r -q $(S64LP_TREE) $(S64HR_TREE) > $(S64HR_DIR)/source_check.txt 2>&1; \
		cat $(S64HR_DIR)/source_check.txt; \
		expected=$$(for path in $(S64HR_CHANGED); do echo "Files $(S64LP_TREE)/$$path and $(S64HR_TREE)/$$path differ"; done); \
		test "$$(cat $(S64HR_DIR)/source_check.txt)" = "$$expected" || \
			{ echo "s64hr-source-check: FAIL the 3.2.1 copy differs from the 3.1 copy in other files than $(S64HR_CHANGED)"; exit 1; }
	@echo "s64hr-source-check: PASS the 3.2.1 copy equals the 3.1 copy but for $(S64HR_CHANGED)"

# Synthesize the 3.2.1 copy with the 1.0 script and settings at three round units
# The checks are those of the 3.1 synthesis, and the netlist must hold the two request marks of the mend.
S64HR_SYNTH_INPUTS = $(wildcard $(S64HR_TREE)/rtl/*.v) $(wildcard $(addprefix $(S64HR_TREE)/,constraints/oce_endpoint.sdc \
	tools/synth.tcl tools/synth.mk flow/tech_setup.tcl))

s64hr-synth: s64hr-tree
	@test -f $(S64HR_NETLIST) -a -f $(S64HR_WORK)/synth/oce_endpoint.v || rm -f $(S64HR_WORK)/synth.done
	@$(MAKE) --no-print-directory $(S64HR_WORK)/synth.done

$(S64HR_WORK)/synth.done: SHELL = /bin/bash
$(S64HR_WORK)/synth.done: $(S64HR_SYNTH_INPUTS) $(S64LP_GATES)
	$(S64HR_MAKE_SETUP) tech
	rm -rf $(S64HR_WORK)/synth
	mkdir -p $(S64HR_WORK)/synth $(S64HR_WORK)/netlist
	set -o pipefail; cd $(S64HR_TREE) && gatesyn --run-record $(S64HR_WORK)/synth/synth.run.json tools/synth.tcl $(S64HR_WORK) \
		$(S64LP_UNITS) $(SYNTH_THREADS) $(SYNTH_LIBS) 2>&1 | tee $(S64HR_WORK)/synth/synth.log
	@set -o pipefail; cd $(S64HR_TREE) && python3 $(CURDIR)/tools/synth_inputs.py $(S64HR_WORK)/synth/synth.run.json \
		rtl/oce_axil_slave.v $(abspath $(S64HR_TREE))/rtl/oce_axil_slave.v $(CURDIR)/rtl/oce_axil_slave.v | tee -a $(S64HR_WORK)/synth/synth.log
	@grep -q '^synth: reading the RTL with ROUND_UNITS = 3$$' $(S64HR_WORK)/synth/synth.log || \
		{ echo "s64hr-synth: FAIL the log does not show the RTL read at three round units"; exit 1; }
	@grep -q 'u_keystream_engine\.g_unit\[2\]\.' $(S64HR_WORK)/synth/oce_endpoint.v || \
		{ echo "s64hr-synth: FAIL the netlist holds no u_keystream_engine.g_unit[2]"; exit 1; }
	@set -o pipefail; python3 scripts/gate_names.py $(S64HR_WORK)/synth/oce_endpoint.v --check $(S64LP_GATES) | \
		tee -a $(S64HR_WORK)/synth/synth.log || { echo "s64hr-synth: FAIL the netlist lacks clock gates of 2.1"; exit 1; }
	@missing=""; for gate in $(S64LP_MACRO_GATES); do \
		grep -qF "$$gate.u_cell" $(S64HR_WORK)/synth/oce_endpoint.v || missing="$$missing $$gate"; done; \
		test -z "$$missing" || { echo "s64hr-synth: FAIL the netlist lacks the macro clock gates$$missing"; exit 1; }
	@missing=""; for mark in write_stale read_stale; do \
		grep -qF "u_axil_slave.$$mark" $(S64HR_WORK)/synth/oce_endpoint.v || missing="$$missing $$mark"; done; \
		test -z "$$missing" || { echo "s64hr-synth: FAIL the netlist lacks the request marks$$missing of u_axil_slave"; exit 1; }
	@echo "s64hr-synth: PASS the 3.2.1 copy was read at three round units, with g_unit[2], the 2.1 clock gates, 16 macro clock gates and both request marks"
	@if cmp -s $(S64HR_WORK)/synth/oce_endpoint.v $(S64HR_NETLIST); then echo "s64hr-synth: the netlist is unchanged"; \
		else cp $(S64HR_WORK)/synth/oce_endpoint.v $(S64HR_NETLIST); fi
	touch $@

# Equivalence of a 3.2.1 netlist with the 3.2.1 RTL, at the copy's RTL default
S64HR_EQUIV_NETLIST ?= $(S64HR_WORK)/synth/oce_endpoint.v

s64hr-equiv: s64hr-synth
	@echo "s64hr-equiv: $(abspath $(S64HR_EQUIV_NETLIST)) against the RTL of $(S64HR_TREE) at its default parameters"
	@$(S64HR_MAKE_SETUP) equiv EQUIV_PARAMETERS= EQUIV_NETLIST=$(abspath $(S64HR_EQUIV_NETLIST)) || \
		{ echo "s64hr-equiv: FAIL the netlist is not equivalent to the 3.2.1 RTL"; exit 1; }
	@echo "s64hr-equiv: PASS"

# Layout stages, in the 3.2.1 build folder
s64hr-floorplan: s64hr-synth
	$(S64HR_MAKE) floorplan

s64hr-place: s64hr-synth
	$(S64HR_MAKE) place

# The outline, core and pins are held to the table of the released 3.0 layout.
s64hr-check-floorplan: s64hr-synth
	$(S64HR_MAKE) check-floorplan CHECK_OUTLINE=$(abspath $(S64LP_OUTLINE))

s64hr-cts: s64hr-synth
	$(S64HR_MAKE) cts

s64hr-grt: s64hr-synth
	$(S64HR_MAKE) grt

s64hr-route: s64hr-synth
	$(S64HR_MAKE) route

s64hr-final s64hr-layout: s64hr-synth
	$(S64HR_MAKE) final

s64hr-place-image: s64hr-synth
	$(S64HR_MAKE) place-image

s64hr-route-image: s64hr-synth
	$(S64HR_MAKE) route-image

# Project checks and records on the 3.2.1 layout
S64HR_PASSTHROUGH = s64hr-scan-flush s64hr-clock-report s64hr-slvt-share s64hr-correlate-rc s64hr-correlate-slack \
	s64hr-fourstate s64hr-bench-fourstate s64hr-views s64hr-reset-clear s64hr-flow-settings \
	s64hr-macro-clock-check s64hr-macro-clock-report s64hr-rx-recovery s64hr-correlate-hold s64hr-scan-leaf-order \
	s64hr-unit-test

.PHONY: $(S64HR_PASSTHROUGH)

$(S64HR_PASSTHROUGH): s64hr-synth
	@echo "$@: in $(S64HR_TREE) with BUILD=$(S64HR_WORK)"
	@$(S64HR_MAKE) $(patsubst s64hr-%,%,$@) || { echo "$@: FAIL"; exit 1; }

# Worst paths of the 3.2.1 layout in both modes, with the worst setup path into each macro clock gate's enable
.PHONY: s64hr-worst-paths

s64hr-worst-paths: s64hr-synth
	@echo "$@: in $(S64HR_TREE) with BUILD=$(S64HR_WORK)"
	@$(S64HR_MAKE) worst-paths PATH_GROUPS="$(S64LP_GATE_GROUPS)" || { echo "$@: FAIL"; exit 1; }

# Cell lists of the 3.2.1 layout
S64HR_LIST_STAGES ?= 2_floorplan 3_place 6_final
S64HR_LIST_LAYOUTS = $(foreach stage,$(S64HR_LIST_STAGES),$(S64HR_WORK)/pnr/$(stage).def)

.PHONY: s64hr-cell-lists

s64hr-cell-lists: s64hr-synth
	@$(S64HR_MAKE) cell-lists CELL_LISTS_HOLD=require CELL_LISTS_DEFS="$(S64HR_LIST_LAYOUTS)" || { echo "$@: FAIL"; exit 1; }

# Planted fault: one hold buffer removed from the routed 3.2.1 database, as for 3.2
S64HR_FAULT_BUFFER ?= hold0
S64HR_PNR_RESULTS = $(S64HR_WORK)/pnr/results/asap7/oce_endpoint/base
S64HR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(S64HR_TREE)/$(S64HR_CONFIG)) \
	WORK_HOME=$(S64HR_WORK)/pnr OCE_BUILD=$(S64HR_WORK) OPENROAD_EXE=$(LAYPNR) DONT_USE_CELLS="$(S64HR_DONT_USE)" \
	SYNTH_NETLIST_FILES=$(S64HR_NETLIST) SDC_FILE=$(abspath $(S64HR_TREE))/constraints/oce_endpoint.sdc \
	-o $(S64HR_PNR_RESULTS)/1_2_yosys.v -o $(S64HR_PNR_RESULTS)/1_2_yosys.sdc

.PHONY: s64hr-fault-hold-buffer-removal

s64hr-fault-hold-buffer-removal: SHELL = /bin/bash
s64hr-fault-hold-buffer-removal:
	@test -f $(S64HR_WORK)/pnr/6_final.odb || { echo "$@: FAIL no final 3.2.1 layout"; exit 1; }
	set -o pipefail; $(S64HR_FLOW) run RUN_SCRIPT=$(abspath scripts/hold_buffer_removal.tcl) RUN_LOG_NAME_STEM=hold_buffer_removal \
		REMOVAL_BUFFER='$(S64HR_FAULT_BUFFER)' REMOVAL_START_ODB=$(S64HR_WORK)/pnr/6_final.odb \
		REMOVAL_START_SDC=$(S64HR_WORK)/pnr/6_final.sdc REMOVAL_OUT_ODB=$(S64HR_WORK)/pnr/6_final.odb \
		REMOVAL_OUT_DEF=$(S64HR_WORK)/pnr/6_final.def
	@grep -h '^hold_buffer_removal:' $(S64HR_WORK)/pnr/logs/asap7/oce_endpoint/base/hold_buffer_removal.log
	@grep -q '^hold_buffer_removal: wrote' $(S64HR_WORK)/pnr/logs/asap7/oce_endpoint/base/hold_buffer_removal.log || \
		{ echo "$@: FAIL the removal stopped"; exit 1; }
