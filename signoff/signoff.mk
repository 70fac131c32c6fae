# Full sign-off of releases 1.0, 1.1 (the counter ECO), 2.0 (the 96-cycle grade), 2.1 (its clock gates), 3.0
# (the 64-cycle grade), 3.1 (its macro clock gates), 3.2 (its recovered hold repair) and 3.2.1 (its AXI4-Lite
# reset mend)

SIGNOFF_CONFIG ?= signoff/oce_endpoint.toml
ECO_SIGNOFF_CONFIG = signoff/oce_endpoint-satcount.toml
SLOT96_SIGNOFF_CONFIG = signoff/oce_endpoint_slot96.toml
LP_SIGNOFF_CONFIG = signoff/oce_endpoint_slot96_lp.toml
S64_SIGNOFF_CONFIG = signoff/oce_endpoint_slot64.toml
S64LP_SIGNOFF_CONFIG = signoff/oce_endpoint_slot64_lp.toml
S64AR_SIGNOFF_CONFIG = signoff/oce_endpoint_slot64_ar.toml
S64HR_SIGNOFF_CONFIG = signoff/oce_endpoint_slot64_ar-heldreset.toml
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
PROJECT_CHECKS = check-floorplan scan-flush clock-report slvt-share fourstate correlate-rc correlate-slack
ECO_PROJECT_CHECKS = eco-scan-flush eco-clock-report eco-slvt-share eco-correlate-rc eco-fourstate
SLOT96_PROJECT_CHECKS = slot96-check-floorplan slot96-scan-flush slot96-clock-report slot96-slvt-share slot96-fourstate \
	slot96-correlate-rc slot96-correlate-slack slot96-rx-recovery
LP_PROJECT_CHECKS = lp-check-floorplan lp-scan-flush lp-reset-clear lp-clock-report lp-slvt-share lp-fourstate \
	lp-correlate-rc lp-correlate-slack lp-rx-recovery
S64_PROJECT_CHECKS = s64-check-floorplan s64-scan-flush s64-reset-clear s64-clock-report s64-slvt-share s64-fourstate \
	s64-correlate-rc s64-correlate-slack s64-rx-recovery
S64LP_PROJECT_CHECKS = s64lp-check-floorplan s64lp-scan-flush s64lp-reset-clear s64lp-clock-report s64lp-slvt-share \
	s64lp-fourstate s64lp-correlate-rc s64lp-correlate-slack s64lp-rx-recovery s64lp-macro-clock-check \
	s64lp-macro-clock-report
S64AR_PROJECT_CHECKS = s64ar-source-check s64ar-cell-lists s64ar-check-floorplan s64ar-scan-flush s64ar-reset-clear \
	s64ar-scan-leaf-order s64ar-clock-report s64ar-slvt-share s64ar-fourstate s64ar-correlate-rc s64ar-correlate-slack \
	s64ar-correlate-hold s64ar-rx-recovery s64ar-macro-clock-check s64ar-macro-clock-report
S64HR_PROJECT_CHECKS = s64hr-source-check s64hr-cell-lists s64hr-check-floorplan s64hr-scan-flush s64hr-reset-clear \
	s64hr-scan-leaf-order s64hr-clock-report s64hr-slvt-share s64hr-fourstate s64hr-correlate-rc s64hr-correlate-slack \
	s64hr-correlate-hold s64hr-rx-recovery s64hr-macro-clock-check s64hr-macro-clock-report

# Configurations run one after another. SIGNOFF_PARALLEL=1 runs them side by side, each with its own log,
# which can need more than the machine's 47 GB: in the 2.0 release run the kernel stopped one of the three
# side by side, out of memory, while three DRC draws shared the machine. Runs that record their figures write
# to the same file, so they never run side by side.
SIGNOFF_PARALLEL ?= 0
override SIGNOFF_PARALLEL := $(if $(findstring --record,$(SIGNOFF_ARGS)),0,$(SIGNOFF_PARALLEL))

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-2.0 signoff-2.1 signoff-3.0 signoff-3.1 signoff-3.2 signoff-3.2.1 signoff-clean \
	signoff-function-eco

# The sign-off configurations read their layouts from build/, so these targets always build there. Each
# empties the folder first (keeping it, since it may be a link), so that every stage from synthesis to the GDS
# runs again. Every check runs even after a failure, and the target fails if any of them failed or has no
# target, or if a run ends in any verdict but SIGNOFF PASS: SIGNOFF OPEN exits 0 with items still pending.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
signoff-clean:
	mkdir -p build
	find build/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +

# Run the configurations, then the project checks: configurations, checks
define signoff_judge
	@failed=""; \
	targets=$$($(MAKE) -pRrq : 2>/dev/null | sed -n 's/^\([a-z0-9][a-z0-9.-]*\):.*/\1/p' | sort -u); \
	for config in $(1); do \
		name=$$(basename $$config .toml); \
		if [ "$(SIGNOFF_PARALLEL)" = 1 ]; then \
			echo "signoff: signoff run $$config, side by side, log build/signoff_$$name.log"; \
			( signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $$config > build/signoff_$$name.log 2>&1; \
				echo $$? > build/signoff_$$name.status ) & \
		else \
			echo "signoff: signoff run $$config"; \
			signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $$config 2>&1 | tee build/signoff_$$name.log; \
			echo $${PIPESTATUS[0]} > build/signoff_$$name.status; \
		fi; \
	done; \
	wait; \
	for config in $(1); do \
		name=$$(basename $$config .toml); \
		if [ "$(SIGNOFF_PARALLEL)" = 1 ]; then echo "signoff: log of $$config"; cat build/signoff_$$name.log; fi; \
		test "$$(cat build/signoff_$$name.status 2>/dev/null)" = 0 || failed="$$failed signoff-run:$$config"; \
		grep -q '^SIGNOFF PASS ' build/signoff_$$name.log || failed="$$failed not-signed-off:$$config"; \
	done; \
	for check in $(2); do \
		if echo "$$targets" | grep -qx "$$check"; then \
			echo "signoff: make $$check"; \
			$(MAKE) BUILD=build $$check || failed="$$failed $$check"; \
		else \
			echo "signoff: no target $$check, which counts as a failure"; failed="$$failed $$check"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS"
endef

# Every release
# The ECO runs no stage before routing, so the floorplan check and the stage-slack correlation, which read the
# floorplan and placement databases, are not run on it. They stand from 1.0, because the ECO's frozen check
# keeps the outline, pins, pin order and placement of every unchanged cell.
signoff: SHELL = /bin/bash
signoff: signoff-clean
	$(MAKE) BUILD=build final views
	$(MAKE) BUILD=build eco-layout eco-views
	$(MAKE) BUILD=build slot96-final slot96-views
	$(MAKE) BUILD=build lp-final lp-views
	$(MAKE) BUILD=build s64-final s64-views
	$(MAKE) BUILD=build s64lp-final s64lp-views
	$(MAKE) BUILD=build s64ar-final s64ar-views s64ar-correlate-slack
	$(MAKE) BUILD=build s64hr-final s64hr-views s64hr-correlate-slack
	$(call signoff_judge,$(SIGNOFF_CONFIG) $(ECO_SIGNOFF_CONFIG) $(SLOT96_SIGNOFF_CONFIG) $(LP_SIGNOFF_CONFIG) $(S64_SIGNOFF_CONFIG) \
		$(S64LP_SIGNOFF_CONFIG) $(S64AR_SIGNOFF_CONFIG) $(S64HR_SIGNOFF_CONFIG),$(PROJECT_CHECKS) $(ECO_PROJECT_CHECKS) \
		$(SLOT96_PROJECT_CHECKS) $(LP_PROJECT_CHECKS) $(S64_PROJECT_CHECKS) $(S64LP_PROJECT_CHECKS) $(S64AR_PROJECT_CHECKS) \
		$(S64HR_PROJECT_CHECKS))
	@echo "signoff: check-floorplan and correlate-slack judged build/pnr, build/slot96/pnr, build/slot96_lp/pnr, build/slot64/pnr, build/slot64_lp/pnr, build/slot64_ar/pnr and build/slot64_hr/pnr; for build/eco/pnr they stand from 1.0"

# One release each
signoff-1.0: SHELL = /bin/bash
signoff-1.0: signoff-clean
	$(MAKE) BUILD=build final views
	$(call signoff_judge,$(SIGNOFF_CONFIG),$(PROJECT_CHECKS))

signoff-1.1: SHELL = /bin/bash
signoff-1.1: signoff-clean
	$(MAKE) BUILD=build eco-layout eco-views
	$(call signoff_judge,$(ECO_SIGNOFF_CONFIG),$(ECO_PROJECT_CHECKS))

signoff-2.0: SHELL = /bin/bash
signoff-2.0: signoff-clean
	$(MAKE) BUILD=build slot96-final slot96-views
	$(call signoff_judge,$(SLOT96_SIGNOFF_CONFIG),$(SLOT96_PROJECT_CHECKS))

# The 2.1 sign-off compares its pins and outline with the 2.0 routed layout, which is built first.
signoff-2.1: SHELL = /bin/bash
signoff-2.1: signoff-clean
	$(MAKE) BUILD=build slot96-final
	$(MAKE) BUILD=build lp-final lp-views
	$(call signoff_judge,$(LP_SIGNOFF_CONFIG),$(LP_PROJECT_CHECKS))

# Release 3.0 stands on an outline of its own, so no earlier layout is built for its sign-off.
signoff-3.0: SHELL = /bin/bash
signoff-3.0: signoff-clean
	$(MAKE) BUILD=build s64-final s64-views
	$(call signoff_judge,$(S64_SIGNOFF_CONFIG),$(S64_PROJECT_CHECKS))

# The 3.1 sign-off compares its pins and outline with the 3.0 routed layout, which is built first.
signoff-3.1: SHELL = /bin/bash
signoff-3.1: signoff-clean
	$(MAKE) BUILD=build s64-final
	$(MAKE) BUILD=build s64lp-final s64lp-views
	$(call signoff_judge,$(S64LP_SIGNOFF_CONFIG),$(S64LP_PROJECT_CHECKS))

# The 3.2 sign-off compares its pins and outline with the 3.1 routed layout, which is built first from the
# locked 3.1 sources. The stage-slack correlation runs before the sign-off as well, because the planted margin
# fault reads its extraction.
signoff-3.2: SHELL = /bin/bash
signoff-3.2: signoff-clean
	$(MAKE) BUILD=build s64lp-final
	$(MAKE) BUILD=build s64ar-final s64ar-views s64ar-correlate-slack
	$(call signoff_judge,$(S64AR_SIGNOFF_CONFIG),$(S64AR_PROJECT_CHECKS))

# The 3.2.1 sign-off compares its pins and outline with the 3.1 routed layout, as 3.2 does, and the stage-slack
# correlation runs first for its planted margin fault.
signoff-3.2.1: SHELL = /bin/bash
signoff-3.2.1: signoff-clean
	$(MAKE) BUILD=build s64lp-final
	$(MAKE) BUILD=build s64hr-final s64hr-views s64hr-correlate-slack
	$(call signoff_judge,$(S64HR_SIGNOFF_CONFIG),$(S64HR_PROJECT_CHECKS))

# Rebuild the 1.0, 1.1, 2.0, 2.1, 3.0, 3.1, 3.2 and 3.2.1 layouts and compare their final DEFs with the released ones
# runs/release_defs.sha256 holds the SHA-256 of each release's final DEF, as its release run rebuilt it.
.PHONY: release-layouts

release-layouts:
	$(MAKE) BUILD=build final
	$(MAKE) BUILD=build eco-layout
	$(MAKE) BUILD=build slot96-final
	$(MAKE) BUILD=build lp-final
	$(MAKE) BUILD=build s64-final
	$(MAKE) BUILD=build s64lp-final
	$(MAKE) BUILD=build s64ar-final
	$(MAKE) BUILD=build s64hr-final
	sha256sum -c runs/release_defs.sha256

# Testbench, coverage and mutants on the patched RTL and bench
signoff-function-eco: eco-tree
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function_eco
