# Release 3.1, the 64-cycle grade with gated macro clocks: source copy and synthesis with gatesyn, layout with laypnr

BUILD ?= build
S64LP_DIR = $(BUILD)/slot64_lp
S64LP_TREE = $(S64LP_DIR)/tree
S64LP_WORK = $(abspath $(S64LP_DIR))
S64LP_UNITS = 3
S64LP_OWN_PATCHES = $(sort $(wildcard slot64_lp/patches/*.patch))
S64LP_PATCHES = $(sort $(wildcard eco/patches/*.patch)) $(sort $(wildcard slot96/patches/*.patch)) \
	$(sort $(wildcard slot96_lp/patches/*.patch)) $(sort $(wildcard slot64/patches/*.patch)) $(S64LP_OWN_PATCHES)
S64LP_CONFIG = slot64_lp/config.mk
S64LP_GATES = slot64/gates_2_1.txt
S64LP_OUTLINE = slot64_lp/outline_3_0.tsv
# The 3.0 unit testbenches are files of the checkout, run against the copy's RTL
S64LP_BENCHES = $(sort $(basename $(notdir $(wildcard tests/slot64/*_tb.f))))
# The sixteen macro clock gates of patch 01, by instance
S64LP_MACRO_GATES = $(foreach m,cmdq0 cmdq1 cmdq2 cmdq3 stage0 stage1,u_$(m).u_rclk_gate u_$(m).u_wclk_gate) \
	$(foreach m,wdb rob keys0 keys1,u_$(m).u_clk_gate)

# The 3.1 rules run make inside the copy, on its patched RTL, with the 3.1 settings file, its clock-tree hooks
# and three round units
S64LP_MAKE = cd $(S64LP_TREE) && $(MAKE) --no-print-directory BUILD=$(S64LP_WORK) ROUND_UNITS=$(S64LP_UNITS) \
	PNR_CONFIG=$(S64LP_CONFIG) PNR_NETLIST=$(S64LP_WORK)/netlist/oce_endpoint.v \
	LAYOUT_CONFIGS="flow/config.mk slot96/config.mk slot96_lp/config.mk slot64/config.mk $(S64LP_CONFIG)" \
	CTS_SCRIPTS="flow/route.mk slot64_lp/cts_pre.tcl slot64_lp/cts_post.tcl" \
	RX_RECOVERY_UNITS=3 RX_RECOVERY_BOUND=$(S64LP_RX_BOUND) RX_RECOVERY_LOWERED=$(S64LP_RX_LOWERED)

.PHONY: s64lp-tree s64lp-synth s64lp-equiv s64lp-floorplan s64lp-place s64lp-check-floorplan s64lp-cts s64lp-grt s64lp-route \
	s64lp-final s64lp-layout s64lp-place-image s64lp-route-image s64lp-patch-check s64lp-unit-test s64lp-new-unit-test

# Sum the checkout's files
# The copy is made again only when a file's content changes, not its date.
$(S64LP_DIR)/inputs.sha256: FORCE
	@mkdir -p $(S64LP_DIR)
	@find . -path ./build -prune -o -path ./.git -prune -o -type f -print | LC_ALL=C sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "s64lp: the checkout changed, the copy will be made again"; fi

# Check what the 3.1 patches touch
# A 3.1 patch changes RTL, or ties the SRAM wrappers' new test input low in the SRAM unit testbench. The
# top-level testbench, the other unit testbenches, the earlier releases' patches and settings and the rest of
# the checkout stay as they are.
s64lp-patch-check:
	@test -n "$(S64LP_OWN_PATCHES)" || { echo "s64lp-patch-check: FAIL no patches in slot64_lp/patches"; exit 1; }
	@failed=0; for patch in $(S64LP_OWN_PATCHES); do \
		for path in $$(sed -n 's|^+++ b/||p; s|^--- a/||p' $$patch | sort -u); do \
			case $$path in \
				rtl/*.v) ;; \
				tests/unit/oce_sram_tb.sv) \
					if grep -E '^[-+][^-+]' $$patch | grep -vqE "^\+ *\.scan_en +\(1'b0\),$$"; then \
						echo "s64lp-patch-check: FAIL $$patch changes $$path beyond tying scan_en low"; failed=1; fi ;; \
				*) echo "s64lp-patch-check: FAIL $$patch touches $$path"; failed=1 ;; \
			esac; \
		done; \
	done; \
	test $$failed = 0 && echo "s64lp-patch-check: PASS $(words $(S64LP_OWN_PATCHES)) patches touch only RTL and the scan_en ties of the SRAM unit testbench"

# Copy the checkout and apply the 1.1, 2.0, 2.1, 3.0 and 3.1 patches, each folder in name order
# The copy is assembled beside the tree and synced into it by content, so a file of the tree keeps its date
# unless its content changed, and the layout stages in the tree redo only what a changed file feeds.
s64lp-tree:
	@$(MAKE) --no-print-directory s64lp-patch-check
	@$(MAKE) --no-print-directory $(S64LP_DIR)/tree.done

$(S64LP_DIR)/tree.done: $(S64LP_DIR)/inputs.sha256
	rm -rf $(S64LP_DIR)/stage $@
	mkdir -p $(S64LP_DIR)/stage $(S64LP_TREE)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(S64LP_DIR)/stage
	@for patch in $(S64LP_PATCHES); do \
		echo "s64lp-tree: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -s -d $(S64LP_DIR)/stage < $$patch || { echo "s64lp-tree: FAIL $$patch does not apply"; exit 1; }; \
	done
	rsync -rlc --delete $(S64LP_DIR)/stage/ $(S64LP_TREE)/
	rm -rf $(S64LP_DIR)/stage
	python3 eco/design_file.py $(S64LP_TREE)/design.json $(S64LP_TREE) $(S64LP_DIR)/design.json $(S64LP_CONFIG)
	touch $@

# Synthesize the 3.1 copy with the 1.0 script and settings at three round units
# The target fails unless the log shows the RTL read at three units, the run record shows the copy's patched
# SRAM wrapper read, and the netlist holds the third round unit, every clock gate cell of the 2.1 netlist and
# the sixteen macro clock gates.
# The layout reads a copy of the netlist that changes only with its content.
S64LP_NETLIST = $(S64LP_WORK)/netlist/oce_endpoint.v
S64LP_SYNTH_INPUTS = $(wildcard $(S64LP_TREE)/rtl/*.v) $(wildcard $(addprefix $(S64LP_TREE)/,constraints/oce_endpoint.sdc \
	tools/synth.tcl tools/synth.mk flow/tech_setup.tcl))

s64lp-synth: s64lp-tree
	@test -f $(S64LP_NETLIST) -a -f $(S64LP_WORK)/synth/oce_endpoint.v || rm -f $(S64LP_WORK)/synth.done
	@$(MAKE) --no-print-directory $(S64LP_WORK)/synth.done

$(S64LP_WORK)/synth.done: SHELL = /bin/bash
$(S64LP_WORK)/synth.done: $(S64LP_SYNTH_INPUTS) $(S64LP_GATES)
	$(S64LP_MAKE) tech
	rm -rf $(S64LP_WORK)/synth
	mkdir -p $(S64LP_WORK)/synth $(S64LP_WORK)/netlist
	set -o pipefail; cd $(S64LP_TREE) && gatesyn --run-record $(S64LP_WORK)/synth/synth.run.json tools/synth.tcl $(S64LP_WORK) \
		$(S64LP_UNITS) $(SYNTH_THREADS) $(SYNTH_LIBS) 2>&1 | tee $(S64LP_WORK)/synth/synth.log
	@set -o pipefail; cd $(S64LP_TREE) && python3 $(CURDIR)/tools/synth_inputs.py $(S64LP_WORK)/synth/synth.run.json \
		rtl/oce_sram_64x64.v $(abspath $(S64LP_TREE))/rtl/oce_sram_64x64.v $(CURDIR)/rtl/oce_sram_64x64.v | tee -a $(S64LP_WORK)/synth/synth.log
	@grep -q '^synth: reading the RTL with ROUND_UNITS = 3$$' $(S64LP_WORK)/synth/synth.log || \
		{ echo "s64lp-synth: FAIL the log does not show the RTL read at three round units"; exit 1; }
	@grep -q 'u_keystream_engine\.g_unit\[2\]\.' $(S64LP_WORK)/synth/oce_endpoint.v || \
		{ echo "s64lp-synth: FAIL the netlist holds no u_keystream_engine.g_unit[2]"; exit 1; }
	@set -o pipefail; python3 scripts/gate_names.py $(S64LP_WORK)/synth/oce_endpoint.v --check $(S64LP_GATES) | \
		tee -a $(S64LP_WORK)/synth/synth.log || { echo "s64lp-synth: FAIL the netlist lacks clock gates of 2.1"; exit 1; }
	@missing=""; for gate in $(S64LP_MACRO_GATES); do \
		grep -qF "$$gate.u_cell" $(S64LP_WORK)/synth/oce_endpoint.v || missing="$$missing $$gate"; done; \
		test -z "$$missing" || { echo "s64lp-synth: FAIL the netlist lacks the macro clock gates$$missing"; exit 1; }
	@echo "s64lp-synth: PASS the 3.1 copy was read at three round units, with g_unit[2], the 2.1 clock gates and 16 macro clock gates"
	@if cmp -s $(S64LP_WORK)/synth/oce_endpoint.v $(S64LP_NETLIST); then echo "s64lp-synth: the netlist is unchanged"; \
		else cp $(S64LP_WORK)/synth/oce_endpoint.v $(S64LP_NETLIST); fi
	touch $@

# Equivalence of a 3.1 netlist with the 3.1 RTL, at the copy's RTL default
S64LP_EQUIV_NETLIST ?= $(S64LP_WORK)/synth/oce_endpoint.v

s64lp-equiv: s64lp-synth
	@echo "s64lp-equiv: $(abspath $(S64LP_EQUIV_NETLIST)) against the RTL of $(S64LP_TREE) at its default parameters"
	@$(S64LP_MAKE) equiv EQUIV_PARAMETERS= EQUIV_NETLIST=$(abspath $(S64LP_EQUIV_NETLIST)) || \
		{ echo "s64lp-equiv: FAIL the netlist is not equivalent to the 3.1 RTL"; exit 1; }
	@echo "s64lp-equiv: PASS"

# Layout stages, in the copy's build folder, with the 3.1 clock-tree hooks
s64lp-floorplan: s64lp-synth
	$(S64LP_MAKE) floorplan

s64lp-place: s64lp-synth
	$(S64LP_MAKE) place

# The outline, core and pins are held to the table of the released 3.0 layout, not to the 52% band.
s64lp-check-floorplan: s64lp-synth
	$(S64LP_MAKE) check-floorplan CHECK_OUTLINE=$(abspath $(S64LP_OUTLINE))

s64lp-cts: s64lp-synth
	$(S64LP_MAKE) cts

s64lp-grt: s64lp-synth
	$(S64LP_MAKE) grt

s64lp-route: s64lp-synth
	$(S64LP_MAKE) route

s64lp-final s64lp-layout: s64lp-synth
	$(S64LP_MAKE) final

s64lp-place-image: s64lp-synth
	$(S64LP_MAKE) place-image

s64lp-route-image: s64lp-synth
	$(S64LP_MAKE) route-image

# Receive recovery at three units, from the keystream unit test of the 3.1 copy
S64LP_RX_BOUND ?= 54
S64LP_RX_LOWERED ?= 53

s64lp-rx-recovery s64lp-rx-recovery-negative: s64lp-tree
	$(S64LP_MAKE) $(patsubst s64lp-%,%,$@)

# The 3.0 unit testbenches, run in poppy against the copy's RTL
s64lp-new-unit-test: SHELL = /bin/bash
s64lp-new-unit-test: s64lp-tree
	@test -n "$(S64LP_BENCHES)" || { echo "s64lp-new-unit-test: FAIL no testbenches in tests/slot64"; exit 1; }
	@mkdir -p $(S64LP_WORK)/unit64
	@set -o pipefail; for bench in $(S64LP_BENCHES); do \
		echo "s64lp-new-unit-test: $$bench"; \
		(cd $(S64LP_TREE) && poppy sim $$(grep -v '^#' tests/slot64/$$bench.f) tests/slot64/$$bench.sv $(UNIT_LIBRARY) \
			--top $$bench --seed 1) > $(S64LP_WORK)/unit64/$$bench.log 2>&1 || \
			{ tail -20 $(S64LP_WORK)/unit64/$$bench.log; echo "s64lp-new-unit-test: FAIL $$bench"; exit 1; }; \
		grep -E '^PASS' $(S64LP_WORK)/unit64/$$bench.log | tail -1; \
	done
	@echo "s64lp-new-unit-test: PASS"

# Every unit testbench of the copy, the locked ones and the 3.0 ones
s64lp-unit-test: s64lp-tree
	$(S64LP_MAKE) unit-test
	@$(MAKE) --no-print-directory s64lp-new-unit-test

# Project checks and records on the 3.1 layout and source
S64LP_PASSTHROUGH = s64lp-scan-flush s64lp-clock-report s64lp-slvt-share s64lp-correlate-rc s64lp-correlate-slack s64lp-fourstate \
	s64lp-bench-fourstate s64lp-views s64lp-reset-clear s64lp-scan-flush-negative \
	s64lp-clock-report-negative s64lp-slvt-share-negative s64lp-correlate-rc-negative s64lp-correlate-slack-negative \
	s64lp-reset-clear-negative s64lp-flow-settings s64lp-bench s64lp-unit-place s64lp-cell-lists \
	s64lp-cell-lists-negative s64lp-correlate-hold s64lp-correlate-hold-negative s64lp-scan-leaf-order \
	s64lp-scan-leaf-order-negative

.PHONY: $(S64LP_PASSTHROUGH) s64lp-checks

$(S64LP_PASSTHROUGH): s64lp-tree
	@echo "$@: in $(S64LP_TREE) with BUILD=$(S64LP_WORK)"
	$(S64LP_MAKE) $(patsubst s64lp-%,%,$@)

S64LP_CHECKS = s64lp-check-floorplan s64lp-scan-flush s64lp-reset-clear s64lp-clock-report s64lp-slvt-share s64lp-fourstate \
	s64lp-correlate-rc s64lp-correlate-slack s64lp-rx-recovery s64lp-macro-clock-check s64lp-macro-clock-report

s64lp-checks:
	@failed=""; for check in $(S64LP_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "s64lp-checks: FAIL$$failed"; exit 1; fi; echo "s64lp-checks: PASS"


# Worst paths of the 3.1 layout, with the worst setup path into each macro clock gate's enable
S64LP_GATE_GROUPS = $(foreach gate,$(S64LP_MACRO_GATES),$(subst .u_,.,$(patsubst u_%,%,$(gate)))==$(gate).u_cell/ENA)

.PHONY: s64lp-worst-paths

s64lp-worst-paths: s64lp-tree
	$(S64LP_MAKE) worst-paths PATH_GROUPS="$(S64LP_GATE_GROUPS)"
