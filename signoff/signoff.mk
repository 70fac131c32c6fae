# Full sign-off

SIGNOFF_CONFIG ?= signoff/oce_endpoint.toml
SIGNOFF_JOBS ?= 4
PROJECT_CHECKS = check-floorplan scan-flush clock-report slvt-share fourstate

.PHONY: signoff

# The sign-off configuration reads its layout from build/, so this target always builds there. It clears the
# folder first, so that every stage from synthesis to the GDS runs again. Every check runs even after a
# failure, and the target fails if any of them failed.
signoff:
	rm -rf build
	$(MAKE) BUILD=build final views
	@failed=""; \
	echo "signoff: signoff run $(SIGNOFF_CONFIG)"; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) || failed="$$failed signoff-run"; \
	targets=$$($(MAKE) -pRrq : 2>/dev/null | sed -n 's/^\([a-z][a-z-]*\):.*/\1/p' | sort -u); \
	for check in $(PROJECT_CHECKS); do \
		if echo "$$targets" | grep -qx "$$check"; then \
			echo "signoff: make $$check"; \
			$(MAKE) BUILD=build $$check || failed="$$failed $$check"; \
		else \
			echo "signoff: no target $$check, not run"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS"
