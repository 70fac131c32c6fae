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

.PHONY: s64hr-checks

# Run every 3.2.1 check, even after a failure
s64hr-checks:
	@test -n "$(S64HR_PROJECT_CHECKS)" || { echo "s64hr-checks: FAIL no 3.2.1 project checks are listed"; exit 1; }
	@failed=""; for check in $(S64HR_PROJECT_CHECKS); do \
		echo "s64hr-checks: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "s64hr-checks: FAIL$$failed"; exit 1; fi; \
	echo "s64hr-checks: PASS $(words $(S64HR_PROJECT_CHECKS)) checks"
