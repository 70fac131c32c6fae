# Release 2.0, the 96-cycle grade at two round units: source copy and synthesis with gatesyn, layout with laypnr

BUILD ?= build
SLOT96_DIR = $(BUILD)/slot96
SLOT96_TREE = $(SLOT96_DIR)/tree
SLOT96_WORK = $(abspath $(SLOT96_DIR))
SLOT96_UNITS = 2
SLOT96_PATCHES = $(sort $(wildcard eco/patches/*.patch)) $(sort $(wildcard slot96/patches/*.patch))
SLOT96_CONFIG = slot96/config.mk
SLOT96_THREADS ?= 8

# The 2.0 rules run make inside the copy, on its patched RTL, with the 2.0 settings file and two round units
SLOT96_MAKE = cd $(SLOT96_TREE) && $(MAKE) --no-print-directory BUILD=$(SLOT96_WORK) ROUND_UNITS=$(SLOT96_UNITS) \
	PNR_CONFIG=$(SLOT96_CONFIG) PNR_NETLIST=$(SLOT96_WORK)/netlist/oce_endpoint.v LAYOUT_CONFIGS="flow/config.mk $(SLOT96_CONFIG)"

.PHONY: slot96-tree slot96-synth slot96-equiv slot96-floorplan slot96-place slot96-check-floorplan \
	slot96-cts slot96-grt slot96-route slot96-final slot96-layout slot96-place-image slot96-route-image FORCE

# Sum the checkout's files
# The copy is made again only when a file's content changes, not its date.
$(SLOT96_DIR)/inputs.sha256: FORCE
	@mkdir -p $(SLOT96_DIR)
	@find . -path ./build -prune -o -path ./.git -prune -o -type f -print | LC_ALL=C sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "slot96: the checkout changed, the copy will be made again"; fi

# Copy the checkout and apply the 1.1 patches, then the 2.0 patches, each in name order
# The copy is assembled beside the tree and synced into it by content, so a file of the tree keeps its date
# unless its content changed, and the layout stages in the tree redo only what a changed file feeds.
slot96-tree:
	@$(MAKE) --no-print-directory $(SLOT96_DIR)/tree.done

$(SLOT96_DIR)/tree.done: $(SLOT96_DIR)/inputs.sha256
	@test -n "$(wildcard slot96/patches/*.patch)" || { echo "slot96-tree: FAIL no patches in slot96/patches"; exit 1; }
	rm -rf $(SLOT96_DIR)/stage $@
	mkdir -p $(SLOT96_DIR)/stage $(SLOT96_TREE)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(SLOT96_DIR)/stage
	@for patch in $(SLOT96_PATCHES); do \
		echo "slot96-tree: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -s -d $(SLOT96_DIR)/stage < $$patch || { echo "slot96-tree: FAIL $$patch does not apply"; exit 1; }; \
	done
	rsync -rlc --delete $(SLOT96_DIR)/stage/ $(SLOT96_TREE)/
	rm -rf $(SLOT96_DIR)/stage
	python3 eco/design_file.py $(SLOT96_TREE)/design.json $(SLOT96_TREE) $(SLOT96_DIR)/design.json $(SLOT96_CONFIG)
	touch $@

# Synthesize the 2.0 copy with the 1.0 script and settings at two round units
# The target fails unless the log shows the RTL read at two units, the run record shows the copy's patched
# oce_endpoint.v read, and the netlist holds the second round unit.
# The layout reads a copy of the netlist that changes only with its content, so a synthesis that gives the same
# netlist redoes no layout stage. A copy of the project without the netlists synthesizes again.
SLOT96_NETLIST = $(SLOT96_WORK)/netlist/oce_endpoint.v
SLOT96_SYNTH_INPUTS = $(wildcard $(SLOT96_TREE)/rtl/*.v) $(wildcard $(addprefix $(SLOT96_TREE)/,constraints/oce_endpoint.sdc \
	tools/synth.tcl tools/synth.mk flow/tech_setup.tcl))

slot96-synth: slot96-tree
	@test -f $(SLOT96_NETLIST) -a -f $(SLOT96_WORK)/synth/oce_endpoint.v || rm -f $(SLOT96_WORK)/synth.done
	@$(MAKE) --no-print-directory $(SLOT96_WORK)/synth.done

$(SLOT96_WORK)/synth.done: SHELL = /bin/bash
$(SLOT96_WORK)/synth.done: $(SLOT96_SYNTH_INPUTS)
	$(SLOT96_MAKE) tech
	rm -rf $(SLOT96_WORK)/synth
	mkdir -p $(SLOT96_WORK)/synth $(SLOT96_WORK)/netlist
	set -o pipefail; cd $(SLOT96_TREE) && gatesyn --run-record $(SLOT96_WORK)/synth/synth.run.json tools/synth.tcl $(SLOT96_WORK) \
		$(SLOT96_UNITS) $(SYNTH_THREADS) $(SYNTH_LIBS) 2>&1 | tee $(SLOT96_WORK)/synth/synth.log
	@set -o pipefail; cd $(SLOT96_TREE) && python3 $(CURDIR)/tools/synth_inputs.py $(SLOT96_WORK)/synth/synth.run.json \
		rtl/oce_endpoint.v $(abspath $(SLOT96_TREE))/rtl/oce_endpoint.v $(CURDIR)/rtl/oce_endpoint.v | tee -a $(SLOT96_WORK)/synth/synth.log
	@grep -q '^synth: reading the RTL with ROUND_UNITS = 2$$' $(SLOT96_WORK)/synth/synth.log || \
		{ echo "slot96-synth: FAIL the log does not show the RTL read at two round units"; exit 1; }
	@grep -q 'u_keystream_engine\.g_unit\[1\]\.' $(SLOT96_WORK)/synth/oce_endpoint.v || \
		{ echo "slot96-synth: FAIL the netlist holds no u_keystream_engine.g_unit[1]"; exit 1; }
	@echo "slot96-synth: PASS the 2.0 copy was read at two round units and the netlist holds u_keystream_engine.g_unit[1]"
	@if cmp -s $(SLOT96_WORK)/synth/oce_endpoint.v $(SLOT96_NETLIST); then echo "slot96-synth: the netlist is unchanged"; \
		else cp $(SLOT96_WORK)/synth/oce_endpoint.v $(SLOT96_NETLIST); fi
	touch $@

# Equivalence of a 2.0 netlist with the 2.0 RTL
# The reference is elaborated at the copy's RTL default, so a netlist synthesized at any other unit count fails.
# The command line is not echoed, since its failure message would then show in every log.
SLOT96_EQUIV_NETLIST ?= $(SLOT96_WORK)/synth/oce_endpoint.v

slot96-equiv: slot96-synth
	@echo "slot96-equiv: $(abspath $(SLOT96_EQUIV_NETLIST)) against the RTL of $(SLOT96_TREE) at its default parameters"
	@$(SLOT96_MAKE) equiv EQUIV_PARAMETERS= EQUIV_NETLIST=$(abspath $(SLOT96_EQUIV_NETLIST)) || \
		{ echo "slot96-equiv: FAIL the netlist is not equivalent to the 2.0 RTL"; exit 1; }
	@echo "slot96-equiv: PASS"

# Layout stages, in the copy's build folder
slot96-floorplan: slot96-synth
	$(SLOT96_MAKE) floorplan

slot96-place: slot96-synth
	$(SLOT96_MAKE) place

slot96-check-floorplan: slot96-synth
	$(SLOT96_MAKE) check-floorplan

slot96-cts: slot96-synth
	$(SLOT96_MAKE) cts

slot96-grt: slot96-synth
	$(SLOT96_MAKE) grt

slot96-route: slot96-synth
	$(SLOT96_MAKE) route

slot96-final slot96-layout: slot96-synth
	$(SLOT96_MAKE) final

slot96-place-image: slot96-synth
	$(SLOT96_MAKE) place-image

slot96-route-image: slot96-synth
	$(SLOT96_MAKE) route-image

# Receive recovery, from the keystream unit test of the 2.0 copy
slot96-rx-recovery slot96-rx-recovery-negative: slot96-tree
	$(SLOT96_MAKE) $(patsubst slot96-%,%,$@)

# Project checks and records on the 2.0 layout and source
# Each runs in the copy on the grade's own build folder, so the scan flush, the clock report, the SLVT share,
# the layer RC and stage-slack correlations and the worst paths read build/slot96/pnr, and the four-state runs
# and unit tests read the 2.0 RTL.
SLOT96_PASSTHROUGH = slot96-scan-flush slot96-clock-report slot96-slvt-share slot96-correlate-rc slot96-correlate-slack \
	slot96-fourstate slot96-bench-fourstate slot96-unit-test slot96-worst-paths slot96-unit-place slot96-views \
	slot96-scan-flush-negative slot96-clock-report-negative slot96-slvt-share-negative slot96-correlate-rc-negative \
	slot96-correlate-slack-negative slot96-flow-settings slot96-cell-lists slot96-cell-lists-negative

.PHONY: $(SLOT96_PASSTHROUGH) slot96-checks

$(SLOT96_PASSTHROUGH): slot96-tree
	@echo "$@: in $(SLOT96_TREE) with BUILD=$(SLOT96_WORK)"
	$(SLOT96_MAKE) $(patsubst slot96-%,%,$@)

SLOT96_CHECKS = slot96-check-floorplan slot96-scan-flush slot96-clock-report slot96-slvt-share slot96-fourstate \
	slot96-correlate-rc slot96-correlate-slack slot96-rx-recovery

slot96-checks:
	@failed=""; for check in $(SLOT96_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "slot96-checks: FAIL$$failed"; exit 1; fi; echo "slot96-checks: PASS"
