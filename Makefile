# Nelson-OCE endpoint build

BUILD ?= build
ROUND_UNITS ?= 1
SIGNOFF_JOBS ?= 4
SIGNOFF_CONFIG = signoff/oce_endpoint.toml
SLOT96_SIGNOFF_CONFIG = signoff/oce_endpoint_slot96.toml
LP_SIGNOFF_CONFIG = signoff/oce_endpoint_slot96_lp.toml
S64_SIGNOFF_CONFIG = signoff/oce_endpoint_slot64.toml
S64LP_SIGNOFF_CONFIG = signoff/oce_endpoint_slot64_lp.toml
S64AR_SIGNOFF_CONFIG = signoff/oce_endpoint_slot64_ar.toml
S64HR_SIGNOFF_CONFIG = signoff/oce_endpoint_slot64_ar-heldreset.toml

.PHONY: all help model model-test signoff-function signoff-early signoff-function-slot96 signoff-early-slot96 \
	signoff-function-lp signoff-early-lp signoff-function-s64 signoff-early-s64 signoff-function-s64lp \
	signoff-early-s64lp signoff-early-s64ar signoff-function-s64hr signoff-early-s64hr ci ci-1x ci-2x ci-21 ci-30 ci-32 \
	ci-321

all: help

help:
	@echo "design:    model-test unit-test bench bench-fourstate fourstate model interface-figures receive-check-bound"
	@echo "layout:    tech synth equiv floorplan place check-floorplan place-image cts route final views handoff"
	@echo "checks:    scan-flush clock-report slvt-share cell-lists cell-lists-negative signoff-function signoff-early signoff"
	@echo "eco:       eco-tree eco-synth eco-unit-test eco-fourstate eco-layout eco-views eco-handoff eco-checks signoff-function-eco"
	@echo "2.0:       slot96-tree slot96-synth slot96-equiv slot96-place slot96-check-floorplan slot96-final slot96-views"
	@echo "           slot96-checks slot96-rx-recovery slot96-unit-test signoff-function-slot96 signoff-early-slot96"
	@echo "2.1:       lp-tree lp-synth lp-equiv lp-place lp-check-floorplan lp-final lp-views lp-checks lp-reset-clear"
	@echo "           lp-unit-test lp-rx-recovery signoff-function-lp signoff-early-lp"
	@echo "3.0:       s64-tree s64-synth s64-equiv s64-place s64-check-floorplan s64-final s64-views s64-checks s64-reset-clear"
	@echo "           s64-unit-test s64-new-unit-test s64-rx-recovery s64-slot-record workload-seeds workload-lost-rate"
	@echo "           signoff-function-s64 signoff-early-s64"
	@echo "3.1:       s64lp-tree s64lp-synth s64lp-equiv s64lp-place s64lp-check-floorplan s64lp-final s64lp-views"
	@echo "           s64lp-checks s64lp-unit-test s64lp-macro-clock-check s64lp-macro-clock-report"
	@echo "           signoff-function-s64lp signoff-early-s64lp"
	@echo "3.2:       s64ar-tree s64ar-synth s64ar-source-check s64ar-place s64ar-check-floorplan s64ar-final s64ar-views"
	@echo "           s64ar-checks s64ar-cell-lists s64ar-scan-leaf-order s64ar-correlate-hold s64ar-worst-paths"
	@echo "           signoff-early-s64ar"
	@echo "3.2.1:     s64hr-tree s64hr-synth s64hr-source-check s64hr-place s64hr-check-floorplan s64hr-final s64hr-views"
	@echo "           s64hr-checks s64hr-cell-lists s64hr-scan-leaf-order s64hr-correlate-hold s64hr-worst-paths"
	@echo "           signoff-function-s64hr signoff-early-s64hr"
	@echo "releases:  signoff signoff-1.0 signoff-1.1 signoff-2.0 signoff-2.1 signoff-3.0 signoff-3.1 signoff-3.2"
	@echo "           signoff-3.2.1 release-layouts handoff-1.0 handoff-1.1 handoff-2.0 handoff-2.1 handoff-3.0"
	@echo "           handoff-3.1 handoff-3.2 handoff-3.2.1"
	@echo "hold:      hold-buffer-table hold-cts-run hold-cts-compare hold-hop-table hold-correlate hold-cell-lists"
	@echo "enable:    enable-timing enable-timing-negative enable-mutant-bench"
	@echo "ci:        everything that runs at every landing"

# Murphi protocol models, outside CI
model:
	BUILD=$(BUILD) model/murphi/run.sh

# Reference model against the published vectors
model-test:
	python3 model/test_oce_gcm.py

# Testbench, coverage and mutants on the RTL
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

# Constraints and taps on the placed layout
signoff-early: $(BUILD)/pnr/3_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/pnr/3_place.def --out $(BUILD)/signoff_early

# The same on the 2.0 source and its placed layout
signoff-function-slot96: slot96-tree
	signoff run $(SLOT96_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff_function_slot96

signoff-early-slot96: slot96-place
	signoff run $(SLOT96_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/slot96/pnr/3_place.def \
		--out $(BUILD)/signoff_early_slot96

# The same on the 2.1 source and its placed layout
signoff-function-lp: lp-tree
	signoff run $(LP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff_function_lp

signoff-early-lp: lp-place
	signoff run $(LP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/slot96_lp/pnr/3_place.def \
		--out $(BUILD)/signoff_early_lp

# Slot figures of the 3.0 copy's bench runs workload and gaps, with the slot probe bound into the endpoint
.PHONY: s64-slot-record

s64-slot-record: s64-tree
	python3 scripts/slot_record.py --tree $(BUILD)/slot64/tree --out $(BUILD)/slot64/slot_record

# Throughput run at seeds 1 to 24 on every release's copy, with the released and the corrected workload start
.PHONY: workload-seeds
WORKLOAD_RELEASED ?= 47dd28b

workload-seeds: eco-tree slot96-tree lp-tree s64-tree
	mkdir -p $(BUILD)/workload_seeds
	git show $(WORKLOAD_RELEASED):tb/oce_endpoint_tb.sv > $(BUILD)/workload_seeds/oce_endpoint_tb_released.sv
	python3 scripts/workload_seeds.py --out $(BUILD)/workload_seeds --jobs $(SIGNOFF_JOBS) \
		--released $(BUILD)/workload_seeds/oce_endpoint_tb_released.sv \
		--copy 1.0=.:192 --copy 1.1=$(BUILD)/eco/tree:192 --copy 2.0=$(BUILD)/slot96/tree:96 \
		--copy 2.1=$(BUILD)/slot96_lp/tree:96 --copy 3.0=$(BUILD)/slot64/tree:64

# Workload figure of two 3.0 copies that lose rate, one on receive and one on transmit
# Set WORKLOAD_UNPATCHED=1 to build the 3.0 copy without a patch, which must fail the target.
WORKLOAD_SEEDS ?= 1 2 3 4 5 6
WORKLOAD_PATCHES = $(sort $(wildcard tests/workload/*.patch))
WORKLOAD_OUT = $(BUILD)/workload_lost_rate$(if $(WORKLOAD_UNPATCHED),_unpatched)

.PHONY: workload-lost-rate

workload-lost-rate: s64-tree
	python3 scripts/workload_lost_rate.py --tree $(BUILD)/slot64/tree --out $(WORKLOAD_OUT) --seeds "$(WORKLOAD_SEEDS)" \
		$(if $(WORKLOAD_UNPATCHED),--unpatched,$(WORKLOAD_PATCHES))

# Receive check time and empty transmit boundaries of the current source at one, two and three round units
# The record is generated into runs/ from every testbench run of the 3.2.1 copy with the interface probe.
.PHONY: interface-figures

interface-figures: s64hr-tree
	python3 scripts/interface_figures.py --tree $(BUILD)/slot64_hr/tree --out $(BUILD)/interface_figures --units 1,2,3 \
		--record runs/interface_figures.rst

# Bound on the receive check after the last beat at one, two and three round units, derived from the 3.2.1 copy's
# source. The record is generated into runs/.
.PHONY: receive-check-bound

receive-check-bound: s64hr-tree
	python3 scripts/receive_check_bound.py --tree $(BUILD)/slot64_hr/tree --record runs/receive_check_bound.rst

# The same on the 3.0 source and its placed layout
signoff-function-s64: s64-tree
	signoff run $(S64_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff_function_s64

signoff-early-s64: s64-place
	signoff run $(S64_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/slot64/pnr/3_place.def \
		--out $(BUILD)/signoff_early_s64

# The same on the 3.1 source and its placed layout
signoff-function-s64lp: s64lp-tree
	signoff run $(S64LP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff_function_s64lp

signoff-early-s64lp: s64lp-place
	signoff run $(S64LP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/slot64_lp/pnr/3_place.def \
		--out $(BUILD)/signoff_early_s64lp

# Lock, constraints and taps of the 3.2 configuration on its placed layout
# The 3.2 source equals the 3.1 copy, so the testbench, coverage and mutants run on the 3.1 configuration.
signoff-early-s64ar: s64ar-place
	signoff run $(S64AR_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/slot64_ar/pnr/3_place.def \
		--out $(BUILD)/signoff_early_s64ar

# The same on the 3.2.1 source and its placed layout
signoff-function-s64hr: s64hr-tree
	signoff run $(S64HR_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff_function_s64hr

signoff-early-s64hr: s64hr-place
	signoff run $(S64HR_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/slot64_hr/pnr/3_place.def \
		--out $(BUILD)/signoff_early_s64hr

# CTRL.ENABLE mutants of the 3.0 copy
# Each patch in tests/enable moves the enable that the transmit path sees by one cycle. The copies stay in the
# build folder. Every slot boundary of the testbench falls between axi_clk edges, so a boundary is never two
# cycles after an accept, and the early mutant is seen only by the probe, which also runs with boundaries on
# the edges.
ENABLE_DIR = $(BUILD)/enable
ENABLE_MUTANTS = $(basename $(notdir $(wildcard tests/enable/*.patch)))
ENABLE_BENCH_MUTANTS = enable_one_cycle_late

.PHONY: enable-mutant-trees enable-mutant-bench

# Copy the 3.0 source and plant each mutant
enable-mutant-trees: s64-tree
	@test -n "$(ENABLE_MUTANTS)" || { echo "enable-mutant-trees: FAIL no patches in tests/enable"; exit 1; }
	@for mutant in $(ENABLE_MUTANTS); do \
		rm -rf $(ENABLE_DIR)/$$mutant; \
		mkdir -p $(ENABLE_DIR)/$$mutant; \
		cp -r $(S64_TREE) $(ENABLE_DIR)/$$mutant/tree; \
		patch -p1 --no-backup-if-mismatch -s -d $(ENABLE_DIR)/$$mutant/tree < tests/enable/$$mutant.patch || \
			{ echo "enable-mutant-trees: FAIL $$mutant does not apply"; exit 1; }; \
		echo "enable-mutant-trees: $$mutant planted in $(ENABLE_DIR)/$$mutant/tree"; \
	done

# Run the whole testbench on the late mutant, which must fail
enable-mutant-bench: enable-mutant-trees
	@failed=""; for mutant in $(ENABLE_BENCH_MUTANTS); do \
		echo "enable-mutant-bench: $$mutant"; \
		if (cd $(ENABLE_DIR)/$$mutant/tree && tb/run_bench.sh $(abspath $(ENABLE_DIR))/$$mutant/bench) \
			> $(ENABLE_DIR)/$$mutant/bench.log 2>&1; then failed="$$failed $$mutant"; fi; \
		grep -E '^bench: .* FAIL|^bench: [0-9]+ passed' $(ENABLE_DIR)/$$mutant/bench.log | sed 's/^/  /'; \
		grep -m 3 '^ERROR' $(ENABLE_DIR)/$$mutant/bench.log | sed 's/^/  /'; \
	done; \
	if [ -n "$$failed" ]; then echo "enable-mutant-bench: FAIL the testbench passed$$failed"; exit 1; fi; \
	echo "enable-mutant-bench: PASS, the testbench failed $(ENABLE_BENCH_MUTANTS)"

# Landing checks
# The lanes of 1.x, 2.0, 2.1, 3.0, 3.1 with 3.2, and 3.2.1 run side by side, each step's output printed whole when it
# ends. Each step runs on one job, because the stock flow's floorplan stage fails to find its own SDC when make
# runs it in parallel.
# The enable probe reads every copy, and the macro trace comparison the 3.0 and 3.1 copies, so both run after the
# lanes, which make the copies.
ci:
	$(MAKE) -j6 --output-sync=line ci-1x ci-2x ci-21 ci-30 ci-32 ci-321
	$(MAKE) -j1 enable-timing
	$(MAKE) -j1 s64lp-trace-compare

ci-1x:
	$(MAKE) -j1 model-test
	$(MAKE) -j1 unit-test
	$(MAKE) -j1 fourstate
	$(MAKE) -j1 bench-fourstate
	$(MAKE) -j1 signoff-function
	$(MAKE) -j1 place
	$(MAKE) -j1 check-floorplan
	$(MAKE) -j1 equiv EQUIV_NETLIST=$(BUILD)/pnr/3_place.v
	$(MAKE) -j1 signoff-early
	$(MAKE) -j1 eco-unit-test
	$(MAKE) -j1 signoff-function-eco

ci-2x:
	$(MAKE) -j1 slot96-unit-test
	$(MAKE) -j1 slot96-rx-recovery
	$(MAKE) -j1 signoff-function-slot96
	$(MAKE) -j1 slot96-place
	$(MAKE) -j1 slot96-check-floorplan
	$(MAKE) -j1 slot96-equiv SLOT96_EQUIV_NETLIST=$(BUILD)/slot96/pnr/3_place.v
	$(MAKE) -j1 signoff-early-slot96

ci-21:
	$(MAKE) -j1 lp-unit-test
	$(MAKE) -j1 lp-rx-recovery
	$(MAKE) -j1 signoff-function-lp
	$(MAKE) -j1 lp-place
	$(MAKE) -j1 lp-check-floorplan
	$(MAKE) -j1 lp-equiv LP_EQUIV_NETLIST=$(BUILD)/slot96_lp/pnr/3_place.v
	$(MAKE) -j1 signoff-early-lp

ci-30:
	$(MAKE) -j1 s64-unit-test
	$(MAKE) -j1 s64-rx-recovery
	$(MAKE) -j1 signoff-function-s64
	$(MAKE) -j1 s64-place
	$(MAKE) -j1 s64-check-floorplan
	$(MAKE) -j1 s64-equiv S64_EQUIV_NETLIST=$(BUILD)/slot64/pnr/3_place.v
	$(MAKE) -j1 signoff-early-s64

# The 3.2 lane runs the 3.1 function items, since the sources are equal, and the 3.2 flow in place of the 3.1
# flow. make release-layouts rebuilds the 3.1 layout outside CI.
ci-32:
	$(MAKE) -j1 s64lp-unit-test
	$(MAKE) -j1 s64lp-sram-bench-unpatched
	$(MAKE) -j1 signoff-function-s64lp
	$(MAKE) -j1 s64ar-source-check
	$(MAKE) -j1 s64ar-place
	$(MAKE) -j1 s64ar-check-floorplan
	$(MAKE) -j1 s64ar-cell-lists S64AR_LIST_STAGES="2_floorplan 3_place"
	$(MAKE) -j1 s64ar-cell-lists-negative
	$(MAKE) -j1 s64ar-equiv S64AR_EQUIV_NETLIST=$(BUILD)/slot64_ar/pnr/3_place.v
	$(MAKE) -j1 signoff-early-s64ar
	$(MAKE) -j1 scan-leaf-order-negative

# The 3.2.1 lane runs the function items on the mended source, with the testbench run of held requests, and the
# 3.2.1 flow through placement. Its source check comes last, because it reads the 3.1 copy, which the 3.2 lane
# makes, and two makes must not copy one tree at once.
ci-321:
	$(MAKE) -j1 signoff-function-s64hr
	$(MAKE) -j1 s64hr-place
	$(MAKE) -j1 s64hr-check-floorplan
	$(MAKE) -j1 s64hr-cell-lists S64HR_LIST_STAGES="2_floorplan 3_place"
	$(MAKE) -j1 s64hr-equiv S64HR_EQUIV_NETLIST=$(BUILD)/slot64_hr/pnr/3_place.v
	$(MAKE) -j1 signoff-early-s64hr
	$(MAKE) -j1 s64hr-source-check

-include tools/tools.mk
-include tools/unit.mk
-include tools/synth.mk
-include tools/pnr.mk
-include tools/fourstate.mk
-include tools/scan.mk
-include tools/checks.mk
-include tools/correlate.mk
-include tools/eco.mk
-include tools/slot96.mk
-include tools/slot96_lp.mk
-include tools/slot64.mk
-include tools/slot64_lp.mk
-include tools/slot64_lp_clock.mk
-include tools/slot64_lp_function.mk
-include tools/slot64_lp_measure.mk
-include tools/slot64_ar.mk
-include tools/slot64_hr.mk
-include tools/hold_measure.mk
-include tools/enable.mk
-include tools/cell_lists.mk
-include tools/hold_checks.mk
-include scripts/correlate.mk
-include scripts/handoff.mk
-include scripts/paths.mk
-include scripts/macro_gate.mk
-include scripts/cell_lists.mk
-include scripts/hold_checks.mk
-include scripts/hold_measure.mk
-include scripts/hold_margins.mk
-include scripts/release_checks.mk
-include signoff/signoff.mk
-include tb/bench.mk
