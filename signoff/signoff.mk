# Full sign-off

SIGNOFF_CONFIG ?= signoff/oce_endpoint.toml
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
PROJECT_CHECKS = check-floorplan scan-flush clock-report slvt-share fourstate correlate-rc correlate-slack

.PHONY: signoff

# The sign-off configuration reads its layout from build/, so this target always builds there. It empties the
# folder first (keeping it, since it may be a link), so that every stage from synthesis to the GDS runs again.
# Every check runs even after a failure, and the target fails if any of them failed or has no target.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
signoff:
	mkdir -p build
	find build/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +
	$(MAKE) BUILD=build final views
	@failed=""; \
	echo "signoff: signoff run $(SIGNOFF_CONFIG)"; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG) || failed="$$failed signoff-run"; \
	targets=$$($(MAKE) -pRrq : 2>/dev/null | sed -n 's/^\([a-z][a-z-]*\):.*/\1/p' | sort -u); \
	for check in $(PROJECT_CHECKS); do \
		if echo "$$targets" | grep -qx "$$check"; then \
			echo "signoff: make $$check"; \
			$(MAKE) BUILD=build $$check || failed="$$failed $$check"; \
		else \
			echo "signoff: no target $$check, which counts as a failure"; failed="$$failed $$check"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS"
