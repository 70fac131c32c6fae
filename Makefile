# Nelson-OCE endpoint build

BUILD ?= build
ROUND_UNITS ?= 1
SIGNOFF_JOBS ?= 4
SIGNOFF_CONFIG = signoff/oce_endpoint.toml

.PHONY: all help model model-test signoff-function signoff-early ci

all: help

help:
	@echo "design:    model-test unit-test bench bench-fourstate fourstate model"
	@echo "layout:    tech synth equiv floorplan place check-floorplan place-image cts route final views handoff"
	@echo "checks:    scan-flush clock-report slvt-share signoff-function signoff-early signoff"
	@echo "eco:       eco-tree eco-synth eco-unit-test eco-fourstate eco-layout eco-views eco-handoff eco-checks signoff-function-eco"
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

# Landing checks
ci:
	$(MAKE) model-test
	$(MAKE) unit-test
	$(MAKE) fourstate
	$(MAKE) bench-fourstate
	$(MAKE) signoff-function
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/pnr/3_place.v
	$(MAKE) signoff-early
	$(MAKE) eco-unit-test
	$(MAKE) signoff-function-eco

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
-include scripts/correlate.mk
-include scripts/handoff.mk
-include scripts/paths.mk
-include signoff/signoff.mk
-include tb/bench.mk
