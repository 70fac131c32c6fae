# Release 3.2, hold-repair area recovery at the 64-cycle grade: source copy and layout with laypnr

S64AR_DIR = $(BUILD)/slot64_ar
S64AR_TREE = $(S64AR_DIR)/tree
S64AR_WORK = $(abspath $(S64AR_DIR))
S64AR_CONFIG = slot64_ar/config.mk
S64AR_NETLIST = $(S64AR_WORK)/netlist/oce_endpoint.v

# The 3.2 rules run make inside the copy with the 3.2 settings file and hooks, on the 3.1 netlist. The
# technology set-up's don't-use list is given on make's command line, because the stock platform settings would
# otherwise overwrite it. The chains are read from the tree stage's log, where the 3.2 hook stitches them again.
S64AR_DONT_USE = $$(sed -n 's/^TECH_DONT_USE = //p' $(S64AR_WORK)/tech/tech.mk)
S64AR_MAKE_SETUP = cd $(S64AR_TREE) && $(MAKE) --no-print-directory BUILD=$(S64AR_WORK) ROUND_UNITS=$(S64LP_UNITS) \
	PNR_CONFIG=$(S64AR_CONFIG) PNR_NETLIST=$(S64AR_NETLIST) \
	LAYOUT_CONFIGS="flow/config.mk slot96/config.mk slot96_lp/config.mk slot64/config.mk slot64_lp/config.mk $(S64AR_CONFIG) slot64_ar/hold.mk" \
	PLACE_SCRIPTS="flow/config.mk slot64_lp/config.mk $(S64AR_CONFIG) slot64_ar/floorplan_pre.tcl slot64_ar/place_gp_pre.tcl slot64_ar/place_pre.tcl \
		$(addprefix flow/,floorplan.tcl scan_swap.tcl macros.tcl pins.tcl pdn.tcl scan_stitch.tcl check_place.tcl)" \
	CTS_SCRIPTS="flow/route.mk slot64_lp/cts_pre.tcl slot64_ar/cts_post.tcl slot64_ar/hold_repair.tcl slot64_ar/hold.mk" \
	GRT_SCRIPTS="flow/route.mk flow/global_route.tcl flow/global_route_post.tcl slot64_ar/global_route.tcl slot64_ar/hold_repair.tcl slot64_ar/hold.mk" \
	RX_RECOVERY_UNITS=3 RX_RECOVERY_BOUND=$(S64LP_RX_BOUND) RX_RECOVERY_LOWERED=$(S64LP_RX_LOWERED) \
	SCAN_CHAIN_LIST=$(S64AR_WORK)/pnr/logs/asap7/oce_endpoint/base/4_1_cts.log \
	$(if $(S64AR_HOLD_MARGIN_CTS),S64AR_HOLD_MARGIN_CTS=$(S64AR_HOLD_MARGIN_CTS)) \
	$(if $(S64AR_HOLD_MARGIN_GRT),S64AR_HOLD_MARGIN_GRT=$(S64AR_HOLD_MARGIN_GRT))
S64AR_MAKE = $(S64AR_MAKE_SETUP) DONT_USE_CELLS="$(S64AR_DONT_USE)"

.PHONY: s64ar-tree s64ar-synth s64ar-source-check s64ar-floorplan s64ar-place s64ar-check-floorplan s64ar-cts s64ar-grt \
	s64ar-route s64ar-final s64ar-layout s64ar-place-image s64ar-route-image

# Copy the checkout and apply the 3.1 patches
# 3.2 has no patch of its own, so its copy is made exactly as the 3.1 copy is.
$(S64AR_DIR)/inputs.sha256: FORCE
	@mkdir -p $(S64AR_DIR)
	@find . -path ./build -prune -o -path ./.git -prune -o -type f -print | LC_ALL=C sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "s64ar: the checkout changed, the copy will be made again"; fi

s64ar-tree:
	@$(MAKE) --no-print-directory s64lp-patch-check
	@$(MAKE) --no-print-directory $(S64AR_DIR)/tree.done

$(S64AR_DIR)/tree.done: $(S64AR_DIR)/inputs.sha256
	rm -rf $(S64AR_DIR)/stage $@
	mkdir -p $(S64AR_DIR)/stage $(S64AR_TREE)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(S64AR_DIR)/stage
	@for patch in $(S64LP_PATCHES); do \
		echo "s64ar-tree: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -s -d $(S64AR_DIR)/stage < $$patch || { echo "s64ar-tree: FAIL $$patch does not apply"; exit 1; }; \
	done
	rsync -rlc --delete $(S64AR_DIR)/stage/ $(S64AR_TREE)/
	rm -rf $(S64AR_DIR)/stage
	python3 eco/design_file.py $(S64AR_TREE)/design.json $(S64AR_TREE) $(S64AR_DIR)/design.json $(S64AR_CONFIG)
	touch $@

# Take the 3.1 netlist
# 3.2 lays out the netlist that synthesis made of the 3.1 copy, and its equivalence check reads the stages of
# that synthesis. The technology set-up is written in the 3.2 build folder from the 3.2 copy.
s64ar-synth: s64ar-tree s64lp-synth
	$(S64AR_MAKE_SETUP) tech
	@mkdir -p $(S64AR_WORK)/synth $(S64AR_WORK)/netlist
	@rsync -rlc --delete $(S64LP_WORK)/synth/ $(S64AR_WORK)/synth/
	@cmp -s $(S64LP_NETLIST) $(S64AR_NETLIST) || cp $(S64LP_NETLIST) $(S64AR_NETLIST)
	@echo "s64ar-synth: the 3.2 layout reads the 3.1 netlist, $$(sha256sum < $(S64AR_NETLIST) | cut -c1-16)"

# Check that the 3.2 source is the 3.1 copy
s64ar-source-check: s64ar-tree s64lp-tree
	@diff -r -q $(S64LP_TREE) $(S64AR_TREE) > $(S64AR_DIR)/source_check.txt 2>&1; status=$$?; \
		head -20 $(S64AR_DIR)/source_check.txt; \
		test $$status = 0 || { echo "s64ar-source-check: FAIL the 3.2 copy differs from the 3.1 copy"; exit 1; }
	@echo "s64ar-source-check: PASS $$(find $(S64AR_TREE) -type f | wc -l) files of the 3.2 copy equal the 3.1 copy's"

# Equivalence of a 3.2 netlist with the 3.2 RTL, at the copy's RTL default
S64AR_EQUIV_NETLIST ?= $(S64AR_WORK)/synth/oce_endpoint.v

.PHONY: s64ar-equiv

s64ar-equiv: s64ar-synth
	@echo "s64ar-equiv: $(abspath $(S64AR_EQUIV_NETLIST)) against the RTL of $(S64AR_TREE) at its default parameters"
	@$(S64AR_MAKE_SETUP) equiv EQUIV_PARAMETERS= EQUIV_NETLIST=$(abspath $(S64AR_EQUIV_NETLIST)) || \
		{ echo "s64ar-equiv: FAIL the netlist is not equivalent to the 3.2 RTL"; exit 1; }
	@echo "s64ar-equiv: PASS"

# Layout stages, in the 3.2 build folder
s64ar-floorplan: s64ar-synth
	$(S64AR_MAKE) floorplan

s64ar-place: s64ar-synth
	$(S64AR_MAKE) place

# The outline, core and pins are held to the table of the released 3.0 layout.
s64ar-check-floorplan: s64ar-synth
	$(S64AR_MAKE) check-floorplan CHECK_OUTLINE=$(abspath $(S64LP_OUTLINE))

s64ar-cts: s64ar-synth
	$(S64AR_MAKE) cts

s64ar-grt: s64ar-synth
	$(S64AR_MAKE) grt

s64ar-route: s64ar-synth
	$(S64AR_MAKE) route

s64ar-final s64ar-layout: s64ar-synth
	$(S64AR_MAKE) final

s64ar-place-image: s64ar-synth
	$(S64AR_MAKE) place-image

s64ar-route-image: s64ar-synth
	$(S64AR_MAKE) route-image

# Project checks and records on the 3.2 layout
S64AR_PASSTHROUGH = s64ar-scan-flush s64ar-clock-report s64ar-slvt-share s64ar-correlate-rc s64ar-correlate-slack \
	s64ar-fourstate s64ar-bench-fourstate s64ar-views s64ar-reset-clear s64ar-scan-flush-negative s64ar-flow-settings \
	s64ar-macro-clock-check s64ar-macro-clock-report s64ar-rx-recovery s64ar-correlate-hold \
	s64ar-correlate-hold-negative s64ar-scan-leaf-order s64ar-scan-leaf-order-negative

.PHONY: $(S64AR_PASSTHROUGH)

$(S64AR_PASSTHROUGH): s64ar-synth
	@echo "$@: in $(S64AR_TREE) with BUILD=$(S64AR_WORK)"
	@$(S64AR_MAKE) $(patsubst s64ar-%,%,$@) || { echo "$@: FAIL"; exit 1; }

# Worst paths of the 3.2 layout in both modes, with the worst setup path into each macro clock gate's enable
.PHONY: s64ar-worst-paths

s64ar-worst-paths: s64ar-synth
	@echo "$@: in $(S64AR_TREE) with BUILD=$(S64AR_WORK)"
	@$(S64AR_MAKE) worst-paths PATH_GROUPS="$(S64LP_GATE_GROUPS)" || { echo "$@: FAIL"; exit 1; }

# Cell lists of the 3.2 layout
# The lists that the flow reads must equal the set-up's, and the floorplan, placement and final layouts may hold
# no cell of the don't-use list.
S64AR_LIST_STAGES ?= 2_floorplan 3_place 6_final
S64AR_LIST_LAYOUTS = $(foreach stage,$(S64AR_LIST_STAGES),$(S64AR_WORK)/pnr/$(stage).def)

.PHONY: s64ar-cell-lists s64ar-cell-lists-negative

s64ar-cell-lists: s64ar-synth
	@$(S64AR_MAKE) cell-lists CELL_LISTS_HOLD=require CELL_LISTS_DEFS="$(S64AR_LIST_LAYOUTS)" || { echo "$@: FAIL"; exit 1; }

s64ar-cell-lists-negative: s64ar-synth
	@$(S64AR_MAKE) cell-lists-negative || { echo "$@: FAIL"; exit 1; }

# Planted fault: one hold buffer removed from the routed 3.2 database
# The buffer's load joins the driver's net, which is routed again, and the result takes the place of the final
# DEF in the build folder. Only the sign-off's fault copy runs this.
S64AR_FAULT_BUFFER ?= hold0
S64AR_PNR_RESULTS = $(S64AR_WORK)/pnr/results/asap7/oce_endpoint/base
S64AR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(S64AR_TREE)/$(S64AR_CONFIG)) \
	WORK_HOME=$(S64AR_WORK)/pnr OCE_BUILD=$(S64AR_WORK) OPENROAD_EXE=$(LAYPNR) DONT_USE_CELLS="$(S64AR_DONT_USE)" \
	SYNTH_NETLIST_FILES=$(S64AR_NETLIST) SDC_FILE=$(abspath $(S64AR_TREE))/constraints/oce_endpoint.sdc \
	-o $(S64AR_PNR_RESULTS)/1_2_yosys.v -o $(S64AR_PNR_RESULTS)/1_2_yosys.sdc

.PHONY: s64ar-fault-hold-buffer-removal

s64ar-fault-hold-buffer-removal: SHELL = /bin/bash
s64ar-fault-hold-buffer-removal:
	@test -f $(S64AR_WORK)/pnr/6_final.odb || { echo "$@: FAIL no final 3.2 layout"; exit 1; }
	set -o pipefail; $(S64AR_FLOW) run RUN_SCRIPT=$(abspath scripts/hold_buffer_removal.tcl) RUN_LOG_NAME_STEM=hold_buffer_removal \
		REMOVAL_BUFFER='$(S64AR_FAULT_BUFFER)' REMOVAL_START_ODB=$(S64AR_WORK)/pnr/6_final.odb \
		REMOVAL_START_SDC=$(S64AR_WORK)/pnr/6_final.sdc REMOVAL_OUT_ODB=$(S64AR_WORK)/pnr/6_final.odb \
		REMOVAL_OUT_DEF=$(S64AR_WORK)/pnr/6_final.def
	@grep -h '^hold_buffer_removal:' $(S64AR_WORK)/pnr/logs/asap7/oce_endpoint/base/hold_buffer_removal.log
	@grep -q '^hold_buffer_removal: wrote' $(S64AR_WORK)/pnr/logs/asap7/oce_endpoint/base/hold_buffer_removal.log || \
		{ echo "$@: FAIL the removal stopped"; exit 1; }
