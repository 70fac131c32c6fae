# Release 3.0, the 64-cycle grade at three round units: source copy and synthesis with gatesyn, layout with laypnr

BUILD ?= build
S64_DIR = $(BUILD)/slot64
S64_TREE = $(S64_DIR)/tree
S64_WORK = $(abspath $(S64_DIR))
S64_UNITS = 3
S64_OWN_PATCHES = $(sort $(wildcard slot64/patches/*.patch))
S64_PATCHES = $(sort $(wildcard eco/patches/*.patch)) $(sort $(wildcard slot96/patches/*.patch)) \
	$(sort $(wildcard slot96_lp/patches/*.patch)) $(S64_OWN_PATCHES)
S64_CONFIG = slot64/config.mk
S64_GATES = slot64/gates_2_1.txt
# The 3.0 unit testbenches are files of the checkout, run against the copy's RTL
S64_BENCHES = $(sort $(basename $(notdir $(wildcard tests/slot64/*_tb.f))))

# The 3.0 rules run make inside the copy, on its patched RTL, with the 3.0 settings file and three round units
S64_MAKE = cd $(S64_TREE) && $(MAKE) --no-print-directory BUILD=$(S64_WORK) ROUND_UNITS=$(S64_UNITS) \
	PNR_CONFIG=$(S64_CONFIG) PNR_NETLIST=$(S64_WORK)/netlist/oce_endpoint.v \
	LAYOUT_CONFIGS="flow/config.mk slot96/config.mk slot96_lp/config.mk $(S64_CONFIG)" \
	RX_RECOVERY_UNITS=3 RX_RECOVERY_BOUND=$(S64_RX_BOUND) RX_RECOVERY_LOWERED=$(S64_RX_LOWERED)

.PHONY: s64-tree s64-synth s64-equiv s64-floorplan s64-place s64-check-floorplan s64-cts s64-grt s64-route \
	s64-final s64-layout s64-place-image s64-route-image s64-patch-check s64-unit-test s64-new-unit-test

# Sum the checkout's files
# The copy is made again only when a file's content changes, not its date.
$(S64_DIR)/inputs.sha256: FORCE
	@mkdir -p $(S64_DIR)
	@find . -path ./build -prune -o -path ./.git -prune -o -type f -print | LC_ALL=C sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "s64: the checkout changed, the copy will be made again"; fi

# Check what the 3.0 patches touch
# A 3.0 patch changes RTL only. The testbench, the unit testbenches, the earlier releases' patches and settings
# and the rest of the checkout stay as they are. The 3.0 unit testbenches are new files of the checkout.
s64-patch-check:
	@test -n "$(S64_OWN_PATCHES)" || { echo "s64-patch-check: FAIL no patches in slot64/patches"; exit 1; }
	@failed=0; for patch in $(S64_OWN_PATCHES); do \
		for path in $$(sed -n 's|^+++ b/||p; s|^--- a/||p' $$patch | sort -u); do \
			case $$path in \
				rtl/*.v) ;; \
				*) echo "s64-patch-check: FAIL $$patch touches $$path"; failed=1 ;; \
			esac; \
		done; \
	done; \
	test $$failed = 0 && echo "s64-patch-check: PASS $(words $(S64_OWN_PATCHES)) patches touch only RTL"

# Copy the checkout and apply the 1.1, 2.0, 2.1 and 3.0 patches, each folder in name order
# The copy is assembled beside the tree and synced into it by content, so a file of the tree keeps its date
# unless its content changed, and the layout stages in the tree redo only what a changed file feeds.
s64-tree:
	@$(MAKE) --no-print-directory s64-patch-check
	@$(MAKE) --no-print-directory $(S64_DIR)/tree.done

$(S64_DIR)/tree.done: $(S64_DIR)/inputs.sha256
	rm -rf $(S64_DIR)/stage $@
	mkdir -p $(S64_DIR)/stage $(S64_TREE)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(S64_DIR)/stage
	@for patch in $(S64_PATCHES); do \
		echo "s64-tree: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -s -d $(S64_DIR)/stage < $$patch || { echo "s64-tree: FAIL $$patch does not apply"; exit 1; }; \
	done
	rsync -rlc --delete $(S64_DIR)/stage/ $(S64_TREE)/
	rm -rf $(S64_DIR)/stage
	python3 eco/design_file.py $(S64_TREE)/design.json $(S64_TREE) $(S64_DIR)/design.json $(S64_CONFIG)
	touch $@

# Synthesize the 3.0 copy with the 1.0 script and settings at three round units
# The target fails unless the log shows the RTL read at three units, the run record shows the copy's patched
# oce_endpoint.v read, and the netlist holds the third round unit and every clock gate cell of the 2.1 netlist.
# The layout reads a copy of the netlist that changes only with its content.
S64_NETLIST = $(S64_WORK)/netlist/oce_endpoint.v
S64_SYNTH_INPUTS = $(wildcard $(S64_TREE)/rtl/*.v) $(wildcard $(addprefix $(S64_TREE)/,constraints/oce_endpoint.sdc \
	tools/synth.tcl tools/synth.mk flow/tech_setup.tcl))

s64-synth: s64-tree
	@test -f $(S64_NETLIST) -a -f $(S64_WORK)/synth/oce_endpoint.v || rm -f $(S64_WORK)/synth.done
	@$(MAKE) --no-print-directory $(S64_WORK)/synth.done

$(S64_WORK)/synth.done: SHELL = /bin/bash
$(S64_WORK)/synth.done: $(S64_SYNTH_INPUTS) $(S64_GATES)
	$(S64_MAKE) tech
	rm -rf $(S64_WORK)/synth
	mkdir -p $(S64_WORK)/synth $(S64_WORK)/netlist
	set -o pipefail; cd $(S64_TREE) && gatesyn --run-record $(S64_WORK)/synth/synth.run.json tools/synth.tcl $(S64_WORK) \
		$(S64_UNITS) $(SYNTH_THREADS) $(SYNTH_LIBS) 2>&1 | tee $(S64_WORK)/synth/synth.log
	@set -o pipefail; cd $(S64_TREE) && python3 $(CURDIR)/tools/synth_inputs.py $(S64_WORK)/synth/synth.run.json \
		rtl/oce_endpoint.v $(abspath $(S64_TREE))/rtl/oce_endpoint.v $(CURDIR)/rtl/oce_endpoint.v | tee -a $(S64_WORK)/synth/synth.log
	@grep -q '^synth: reading the RTL with ROUND_UNITS = 3$$' $(S64_WORK)/synth/synth.log || \
		{ echo "s64-synth: FAIL the log does not show the RTL read at three round units"; exit 1; }
	@grep -q 'u_keystream_engine\.g_unit\[2\]\.' $(S64_WORK)/synth/oce_endpoint.v || \
		{ echo "s64-synth: FAIL the netlist holds no u_keystream_engine.g_unit[2]"; exit 1; }
	@set -o pipefail; python3 scripts/gate_names.py $(S64_WORK)/synth/oce_endpoint.v --check $(S64_GATES) | \
		tee -a $(S64_WORK)/synth/synth.log || { echo "s64-synth: FAIL the netlist lacks clock gates of 2.1"; exit 1; }
	@echo "s64-synth: PASS the 3.0 copy was read at three round units, with g_unit[2] and the 2.1 clock gates"
	@if cmp -s $(S64_WORK)/synth/oce_endpoint.v $(S64_NETLIST); then echo "s64-synth: the netlist is unchanged"; \
		else cp $(S64_WORK)/synth/oce_endpoint.v $(S64_NETLIST); fi
	touch $@

# Equivalence of a 3.0 netlist with the 3.0 RTL
# The reference is elaborated at the copy's RTL default, so a netlist synthesized at a unit count other than
# the copy's default fails, and so does a copy whose default was left at two units.
S64_EQUIV_NETLIST ?= $(S64_WORK)/synth/oce_endpoint.v

s64-equiv: s64-synth
	@echo "s64-equiv: $(abspath $(S64_EQUIV_NETLIST)) against the RTL of $(S64_TREE) at its default parameters"
	@$(S64_MAKE) equiv EQUIV_PARAMETERS= EQUIV_NETLIST=$(abspath $(S64_EQUIV_NETLIST)) || \
		{ echo "s64-equiv: FAIL the netlist is not equivalent to the 3.0 RTL"; exit 1; }
	@echo "s64-equiv: PASS"

# Layout stages, in the copy's build folder
s64-floorplan: s64-synth
	$(S64_MAKE) floorplan

s64-place: s64-synth
	$(S64_MAKE) place

# The outline is held to the 52% band and to 2:1, as in 1.0 and 2.0
s64-check-floorplan: s64-synth
	$(S64_MAKE) check-floorplan

s64-cts: s64-synth
	$(S64_MAKE) cts

s64-grt: s64-synth
	$(S64_MAKE) grt

s64-route: s64-synth
	$(S64_MAKE) route

s64-final s64-layout: s64-synth
	$(S64_MAKE) final

s64-place-image: s64-synth
	$(S64_MAKE) place-image

s64-route-image: s64-synth
	$(S64_MAKE) route-image

# Receive recovery at three units, from the keystream unit test of the 3.0 copy
S64_RX_BOUND ?= 54
S64_RX_LOWERED ?= 53

s64-rx-recovery s64-rx-recovery-negative: s64-tree
	$(S64_MAKE) $(patsubst s64-%,%,$@)

# The 3.0 unit testbenches, run in poppy against the copy's RTL
s64-new-unit-test: SHELL = /bin/bash
s64-new-unit-test: s64-tree
	@test -n "$(S64_BENCHES)" || { echo "s64-new-unit-test: FAIL no testbenches in tests/slot64"; exit 1; }
	@mkdir -p $(S64_WORK)/unit64
	@set -o pipefail; for bench in $(S64_BENCHES); do \
		echo "s64-new-unit-test: $$bench"; \
		(cd $(S64_TREE) && poppy sim $$(grep -v '^#' tests/slot64/$$bench.f) tests/slot64/$$bench.sv $(UNIT_LIBRARY) \
			--top $$bench --seed 1) > $(S64_WORK)/unit64/$$bench.log 2>&1 || \
			{ tail -20 $(S64_WORK)/unit64/$$bench.log; echo "s64-new-unit-test: FAIL $$bench"; exit 1; }; \
		grep -E '^PASS' $(S64_WORK)/unit64/$$bench.log | tail -1; \
	done
	@echo "s64-new-unit-test: PASS"

# Every unit testbench of the copy, the locked ones and the 3.0 ones
s64-unit-test: s64-tree
	$(S64_MAKE) unit-test
	@$(MAKE) --no-print-directory s64-new-unit-test

# Project checks and records on the 3.0 layout and source
S64_PASSTHROUGH = s64-scan-flush s64-clock-report s64-slvt-share s64-correlate-rc s64-correlate-slack s64-fourstate \
	s64-bench-fourstate s64-worst-paths s64-views s64-reset-clear s64-scan-flush-negative \
	s64-clock-report-negative s64-slvt-share-negative s64-correlate-rc-negative s64-correlate-slack-negative \
	s64-reset-clear-negative s64-flow-settings s64-bench s64-unit-place s64-cell-lists s64-cell-lists-negative

.PHONY: $(S64_PASSTHROUGH) s64-checks

$(S64_PASSTHROUGH): s64-tree
	@echo "$@: in $(S64_TREE) with BUILD=$(S64_WORK)"
	$(S64_MAKE) $(patsubst s64-%,%,$@)

S64_CHECKS = s64-check-floorplan s64-scan-flush s64-reset-clear s64-clock-report s64-slvt-share s64-fourstate \
	s64-correlate-rc s64-correlate-slack s64-rx-recovery

s64-checks:
	@failed=""; for check in $(S64_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "s64-checks: FAIL$$failed"; exit 1; fi; echo "s64-checks: PASS"

# GHASH alone at both digit widths, in the 3.0 copy, for the synthesis record
# Each width is synthesized on its own with the endpoint's libraries and technology set-up. The record reads
# cells, registers, area and the worst register-to-register slack of each.
.PHONY: s64-ghash-synth

s64-ghash-synth: SHELL = /bin/bash
s64-ghash-synth: s64-synth
	@for digit in 32 64; do \
		mkdir -p $(S64_WORK)/ghash_synth/$$digit; \
		( cd $(S64_TREE) && gatesyn $(CURDIR)/tools/ghash_synth.tcl $(S64_WORK) $(S64_WORK)/ghash_synth/$$digit $$digit \
			$(SYNTH_THREADS) $(SYNTH_LIBS) ) > $(S64_WORK)/ghash_synth/$$digit/synth.log 2>&1 || \
			{ tail -20 $(S64_WORK)/ghash_synth/$$digit/synth.log; echo "s64-ghash-synth: FAIL at $$digit bits"; exit 1; }; \
		grep -q "^ghash-synth: reading rtl/oce_ghash.v with DIGIT_WIDTH = $$digit$$" $(S64_WORK)/ghash_synth/$$digit/synth.log || \
			{ echo "s64-ghash-synth: FAIL the log does not show the unit read at $$digit bits"; exit 1; }; \
		for key in cells registers area "worst slack"; do \
			grep -q "^$$key " $(S64_WORK)/ghash_synth/$$digit/results.txt || \
				{ echo "s64-ghash-synth: FAIL no $$key in the $$digit-bit results"; exit 1; }; done; \
		echo "s64-ghash-synth: $$digit-bit digit: $$(grep -E '^(cells|registers|area|worst slack) ' $(S64_WORK)/ghash_synth/$$digit/results.txt | tr '\n' ' ')"; \
	done
