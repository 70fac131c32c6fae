# Cell list check

CELL_LISTS_SHOW ?= 8
CELL_LISTS_LOGS ?= $(PNR_LOGS)
# Set CELL_LISTS_HOLD=require where the settings must give OCE_HOLD_BUFFERS
CELL_LISTS_HOLD ?=
# Layouts (DEF) or netlists whose cells are held to the set-up's list as well, by absolute path through a
# grade's pass-through, which runs in the copy
CELL_LISTS_DEFS ?=

.PHONY: cell-lists cell-lists-negative

# Compare the lists that the layout flow reads with the technology set-up's
cell-lists: cell-lists-settings
	python3 scripts/cell_lists.py $(PNR_DIR)/cell_lists.txt --logs $(CELL_LISTS_LOGS) --show $(CELL_LISTS_SHOW)$(if \
		$(filter require,$(CELL_LISTS_HOLD)), --require-hold-buffers)$(foreach def,$(CELL_LISTS_DEFS), --layout $(abspath $(def)))

# Run the check on the stock list, which must fail with differences
cell-lists-negative: cell-lists-stock-settings
	@python3 scripts/cell_lists.py $(PNR_DIR)/cell_lists_stock.txt --show $(CELL_LISTS_SHOW); status=$$?; \
	if [ $$status -eq 0 ]; then echo "cell-lists-negative: FAIL the check passed the stock list"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "cell-lists-negative: FAIL the check could not run (exit $$status)"; exit 1; fi; \
	echo "cell-lists-negative: PASS, the stock list was caught"
