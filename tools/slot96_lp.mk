# Release 2.1, the 96-cycle grade with clock gates: source copy and synthesis with gatesyn, layout with laypnr

BUILD ?= build
LP_DIR = $(BUILD)/slot96_lp
LP_TREE = $(LP_DIR)/tree
LP_WORK = $(abspath $(LP_DIR))
LP_UNITS = 2
LP_OWN_PATCHES = $(sort $(wildcard slot96_lp/patches/*.patch))
LP_PATCHES = $(sort $(wildcard eco/patches/*.patch)) $(sort $(wildcard slot96/patches/*.patch)) $(LP_OWN_PATCHES)
LP_CONFIG = slot96_lp/config.mk
LP_OUTLINE = slot96_lp/outline_2_0.tsv

# The 2.1 rules run make inside the copy, on its patched RTL, with the 2.1 settings file and two round units
LP_MAKE = cd $(LP_TREE) && $(MAKE) --no-print-directory BUILD=$(LP_WORK) ROUND_UNITS=$(LP_UNITS) \
	PNR_CONFIG=$(LP_CONFIG) PNR_NETLIST=$(LP_WORK)/netlist/oce_endpoint.v \
	LAYOUT_CONFIGS="flow/config.mk slot96/config.mk $(LP_CONFIG)"

.PHONY: lp-tree lp-synth lp-equiv lp-floorplan lp-place lp-check-floorplan lp-cts lp-grt lp-route lp-final lp-layout \
	lp-place-image lp-route-image lp-patch-check

# Sum the checkout's files
# The copy is made again only when a file's content changes, not its date.
$(LP_DIR)/inputs.sha256: FORCE
	@mkdir -p $(LP_DIR)
	@find . -path ./build -prune -o -path ./.git -prune -o -type f -print | LC_ALL=C sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "lp: the checkout changed, the copy will be made again"; fi

# Check what the 2.1 patches touch
# A 2.1 patch changes RTL, or ties scan_en low in a unit testbench. The top-level testbench, the earlier
# releases' patches and settings, and the rest of the checkout stay as they are.
lp-patch-check:
	@test -n "$(LP_OWN_PATCHES)" || { echo "lp-patch-check: FAIL no patches in slot96_lp/patches"; exit 1; }
	@failed=0; for patch in $(LP_OWN_PATCHES); do \
		for path in $$(sed -n 's|^+++ b/||p; s|^--- a/||p' $$patch | sort -u); do \
			case $$path in \
				rtl/*.v) ;; \
				tests/unit/*_tb.sv) \
					if grep -E '^[-+][^-+]' $$patch | grep -vqE "^\+ *(logic +scan_en = 1'b0;|\.scan_en +\(1'b0\),)$$"; then \
						echo "lp-patch-check: FAIL $$patch changes $$path beyond tying scan_en low"; failed=1; fi ;; \
				*) echo "lp-patch-check: FAIL $$patch touches $$path"; failed=1 ;; \
			esac; \
		done; \
	done; \
	test $$failed = 0 && echo "lp-patch-check: PASS $(words $(LP_OWN_PATCHES)) patches touch only RTL and scan_en ties in unit testbenches"

# Copy the checkout and apply the 1.1, 2.0 and 2.1 patches, each folder in name order
# The copy is assembled beside the tree and synced into it by content, so a file of the tree keeps its date
# unless its content changed, and the layout stages in the tree redo only what a changed file feeds.
lp-tree:
	@$(MAKE) --no-print-directory lp-patch-check
	@$(MAKE) --no-print-directory $(LP_DIR)/tree.done

$(LP_DIR)/tree.done: $(LP_DIR)/inputs.sha256
	rm -rf $(LP_DIR)/stage $@
	mkdir -p $(LP_DIR)/stage $(LP_TREE)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(LP_DIR)/stage
	@for patch in $(LP_PATCHES); do \
		echo "lp-tree: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -s -d $(LP_DIR)/stage < $$patch || { echo "lp-tree: FAIL $$patch does not apply"; exit 1; }; \
	done
	rsync -rlc --delete $(LP_DIR)/stage/ $(LP_TREE)/
	rm -rf $(LP_DIR)/stage
	python3 eco/design_file.py $(LP_TREE)/design.json $(LP_TREE) $(LP_DIR)/design.json $(LP_CONFIG)
	touch $@

# Synthesize the 2.1 copy with the 1.0 script and settings at two round units
# The target fails unless the log shows the RTL read at two units, the run record shows the copy's patched
# oce_reorder.v read, and the netlist holds the second round unit and a clock gate of the reorder table.
# The layout reads a copy of the netlist that changes only with its content.
LP_NETLIST = $(LP_WORK)/netlist/oce_endpoint.v
LP_SYNTH_INPUTS = $(wildcard $(LP_TREE)/rtl/*.v) $(wildcard $(addprefix $(LP_TREE)/,constraints/oce_endpoint.sdc \
	tools/synth.tcl tools/synth.mk flow/tech_setup.tcl))

lp-synth: lp-tree
	@test -f $(LP_NETLIST) -a -f $(LP_WORK)/synth/oce_endpoint.v || rm -f $(LP_WORK)/synth.done
	@$(MAKE) --no-print-directory $(LP_WORK)/synth.done

$(LP_WORK)/synth.done: SHELL = /bin/bash
$(LP_WORK)/synth.done: $(LP_SYNTH_INPUTS)
	$(LP_MAKE) tech
	rm -rf $(LP_WORK)/synth
	mkdir -p $(LP_WORK)/synth $(LP_WORK)/netlist
	set -o pipefail; cd $(LP_TREE) && gatesyn --run-record $(LP_WORK)/synth/synth.run.json tools/synth.tcl $(LP_WORK) \
		$(LP_UNITS) $(SYNTH_THREADS) $(SYNTH_LIBS) 2>&1 | tee $(LP_WORK)/synth/synth.log
	@set -o pipefail; cd $(LP_TREE) && python3 $(CURDIR)/tools/synth_inputs.py $(LP_WORK)/synth/synth.run.json \
		rtl/oce_reorder.v $(abspath $(LP_TREE))/rtl/oce_reorder.v $(CURDIR)/rtl/oce_reorder.v | tee -a $(LP_WORK)/synth/synth.log
	@grep -q '^synth: reading the RTL with ROUND_UNITS = 2$$' $(LP_WORK)/synth/synth.log || \
		{ echo "lp-synth: FAIL the log does not show the RTL read at two round units"; exit 1; }
	@grep -q 'u_keystream_engine\.g_unit\[1\]\.' $(LP_WORK)/synth/oce_endpoint.v || \
		{ echo "lp-synth: FAIL the netlist holds no u_keystream_engine.g_unit[1]"; exit 1; }
	@gates=$$(grep -c '^ *ICGx1_ASAP7_75t_R ' $(LP_WORK)/synth/oce_endpoint.v); \
		echo "lp-synth: $$gates clock gate cells in the netlist"; \
		grep -q 'u_reorder\..*ICG\|ICGx1_ASAP7_75t_R .*u_reorder\.' $(LP_WORK)/synth/oce_endpoint.v || \
		{ echo "lp-synth: FAIL the netlist holds no clock gate of the reorder table"; exit 1; }
	@echo "lp-synth: PASS the 2.1 copy was read at two round units, with the reorder table's clock gates"
	@if cmp -s $(LP_WORK)/synth/oce_endpoint.v $(LP_NETLIST); then echo "lp-synth: the netlist is unchanged"; \
		else cp $(LP_WORK)/synth/oce_endpoint.v $(LP_NETLIST); fi
	touch $@

# Equivalence of a 2.1 netlist with the 2.1 RTL at its default parameters
LP_EQUIV_NETLIST ?= $(LP_WORK)/synth/oce_endpoint.v

lp-equiv: lp-synth
	@echo "lp-equiv: $(abspath $(LP_EQUIV_NETLIST)) against the RTL of $(LP_TREE) at its default parameters"
	@$(LP_MAKE) equiv EQUIV_PARAMETERS= EQUIV_NETLIST=$(abspath $(LP_EQUIV_NETLIST)) || \
		{ echo "lp-equiv: FAIL the netlist is not equivalent to the 2.1 RTL"; exit 1; }
	@echo "lp-equiv: PASS"

# Layout stages, in the copy's build folder
lp-floorplan: lp-synth
	$(LP_MAKE) floorplan

lp-place: lp-synth
	$(LP_MAKE) place

# The outline, core and pins are held to the table of the released 2.0 layout, not to the 52% band.
lp-check-floorplan: lp-synth
	$(LP_MAKE) check-floorplan CHECK_OUTLINE=$(abspath $(LP_OUTLINE))

lp-cts: lp-synth
	$(LP_MAKE) cts

lp-grt: lp-synth
	$(LP_MAKE) grt

lp-route: lp-synth
	$(LP_MAKE) route

lp-final lp-layout: lp-synth
	$(LP_MAKE) final

lp-place-image: lp-synth
	$(LP_MAKE) place-image

lp-route-image: lp-synth
	$(LP_MAKE) route-image

# Receive recovery, from the keystream unit test of the 2.1 copy
lp-rx-recovery lp-rx-recovery-negative: lp-tree
	$(LP_MAKE) $(patsubst lp-%,%,$@)

# Project checks and records on the 2.1 layout and source
LP_PASSTHROUGH = lp-scan-flush lp-clock-report lp-slvt-share lp-correlate-rc lp-correlate-slack lp-fourstate \
	lp-bench-fourstate lp-unit-test lp-worst-paths lp-views lp-reset-clear lp-scan-flush-negative \
	lp-clock-report-negative lp-slvt-share-negative lp-correlate-rc-negative lp-correlate-slack-negative \
	lp-reset-clear-negative lp-flow-settings lp-bench lp-cell-lists lp-cell-lists-negative

.PHONY: $(LP_PASSTHROUGH) lp-checks

$(LP_PASSTHROUGH): lp-tree
	@echo "$@: in $(LP_TREE) with BUILD=$(LP_WORK)"
	$(LP_MAKE) $(patsubst lp-%,%,$@)

LP_CHECKS = lp-check-floorplan lp-scan-flush lp-reset-clear lp-clock-report lp-slvt-share lp-fourstate \
	lp-correlate-rc lp-correlate-slack lp-rx-recovery

lp-checks:
	@failed=""; for check in $(LP_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "lp-checks: FAIL$$failed"; exit 1; fi; echo "lp-checks: PASS"
