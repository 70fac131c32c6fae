# Hold margins of release 3.2 from layouts built at candidate margins

S64AR_MARGIN_DIR = $(BUILD)/hold_margins
# Candidates as tree-stage:global-route margins in ps; the layout of record is built in build/slot64_ar
S64AR_MARGIN_CANDIDATES ?= 15:12 15:10 10:15 10:12 5:15
S64AR_MARGIN_TABLE = runs/slot64_ar_hold_margins.tsv

.PHONY: s64ar-margin-candidates s64ar-hold-margins

# Build each candidate in a folder of its own, with its stage-slack and hold-margin correlations
# The correlations fail where a margin is under its need, which is what the table records, so their verdicts do
# not stop the loop. A candidate whose layout fails stops it.
s64ar-margin-candidates:
	@for candidate in $(S64AR_MARGIN_CANDIDATES); do \
		cts=$${candidate%%:*}; grt=$${candidate##*:}; folder=$(S64AR_MARGIN_DIR)/c$${cts}_g$${grt}; \
		echo "s64ar-margin-candidates: tree stage $$cts ps, global route $$grt ps, in $$folder"; \
		$(MAKE) --no-print-directory BUILD=$$folder s64ar-final S64AR_HOLD_MARGIN_CTS=$$cts S64AR_HOLD_MARGIN_GRT=$$grt || exit 1; \
		$(MAKE) --no-print-directory BUILD=$$folder s64ar-correlate-slack S64AR_HOLD_MARGIN_CTS=$$cts S64AR_HOLD_MARGIN_GRT=$$grt || true; \
		$(MAKE) --no-print-directory BUILD=$$folder s64ar-correlate-hold S64AR_HOLD_MARGIN_CTS=$$cts S64AR_HOLD_MARGIN_GRT=$$grt || true; \
	done

# Tabulate the candidates beside the layout of record and choose each stage's margin
s64ar-hold-margins:
	python3 scripts/hold_margin_table.py --out $(S64AR_MARGIN_TABLE) \
		$$(sed -n 's/^S64AR_HOLD_MARGIN_CTS ?= //p' slot64_ar/hold.mk):$$(sed -n 's/^S64AR_HOLD_MARGIN_GRT ?= //p' slot64_ar/hold.mk):$(BUILD)/slot64_ar \
		$(foreach candidate,$(S64AR_MARGIN_CANDIDATES),$(candidate):$(S64AR_MARGIN_DIR)/c$(subst :,_g,$(candidate))/slot64_ar)

# A candidate that covers its needs but is not the least cell area, put in the settings' place, must fail.
.PHONY: s64ar-hold-margins-negative

s64ar-hold-margins-negative:
	@if python3 scripts/hold_margin_table.py --out $(BUILD)/hold_margins_negative.tsv 15:10:$(S64AR_MARGIN_DIR)/c15_g10/slot64_ar \
		$$(sed -n 's/^S64AR_HOLD_MARGIN_CTS ?= //p' slot64_ar/hold.mk):$$(sed -n 's/^S64AR_HOLD_MARGIN_GRT ?= //p' slot64_ar/hold.mk):$(BUILD)/slot64_ar \
		> $(BUILD)/hold_margins_negative.log 2>&1; then \
		echo "s64ar-hold-margins-negative: FAIL the table took 15/10 ps as the chosen pair"; exit 1; fi
	@grep "FAIL the settings' margins" $(BUILD)/hold_margins_negative.log || { cat $(BUILD)/hold_margins_negative.log; \
		echo "s64ar-hold-margins-negative: FAIL the table stopped before it chose"; exit 1; }
	@echo "s64ar-hold-margins-negative: PASS, a pair other than the chosen one was caught"
