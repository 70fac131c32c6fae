# Project checks of a release

.PHONY: s64ar-checks

# Run every 3.2 check, even after a failure
s64ar-checks:
	@test -n "$(S64AR_PROJECT_CHECKS)" || { echo "s64ar-checks: FAIL no 3.2 project checks are listed"; exit 1; }
	@failed=""; for check in $(S64AR_PROJECT_CHECKS); do \
		echo "s64ar-checks: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "s64ar-checks: FAIL$$failed"; exit 1; fi; \
	echo "s64ar-checks: PASS $(words $(S64AR_PROJECT_CHECKS)) checks"
