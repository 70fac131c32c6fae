# Full sign-off of release 1.0 and the counter ECO

SIGNOFF_CONFIG ?= signoff/oce_endpoint.toml
ECO_SIGNOFF_CONFIG = signoff/oce_endpoint-satcount.toml
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
PROJECT_CHECKS = check-floorplan scan-flush clock-report slvt-share fourstate correlate-rc correlate-slack
ECO_PROJECT_CHECKS = eco-scan-flush eco-clock-report eco-slvt-share eco-correlate-rc eco-fourstate

.PHONY: signoff signoff-function-eco

# The sign-off configurations read their layouts from build/, so this target always builds there. It empties
# the folder first (keeping it, since it may be a link), so that every stage from synthesis to both GDS files
# runs again. Every check runs even after a failure, and the target fails if any of them failed or has no
# target. SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
# The ECO runs no stage before routing, so the floorplan check and the stage-slack correlation, which read the
# floorplan and placement databases, are not run on it. They stand from 1.0, because the ECO's frozen check
# keeps the outline, pins, pin order and placement of every unchanged cell.
signoff:
	mkdir -p build
	find build/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +
	$(MAKE) BUILD=build final views
	$(MAKE) BUILD=build eco-layout eco-views
	@failed=""; \
	targets=$$($(MAKE) -pRrq : 2>/dev/null | sed -n 's/^\([a-z][a-z-]*\):.*/\1/p' | sort -u); \
	for config in $(SIGNOFF_CONFIG) $(ECO_SIGNOFF_CONFIG); do \
		echo "signoff: signoff run $$config"; \
		signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $$config || failed="$$failed signoff-run:$$config"; \
	done; \
	for check in $(PROJECT_CHECKS) $(ECO_PROJECT_CHECKS); do \
		if echo "$$targets" | grep -qx "$$check"; then \
			echo "signoff: make $$check"; \
			$(MAKE) BUILD=build $$check || failed="$$failed $$check"; \
		else \
			echo "signoff: no target $$check, which counts as a failure"; failed="$$failed $$check"; \
		fi; \
	done; \
	echo "signoff: check-floorplan and correlate-slack judged build/pnr only; for build/eco/pnr they stand from 1.0"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS"

# Testbench, coverage and mutants on the patched RTL and bench
signoff-function-eco: eco-tree
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function_eco
