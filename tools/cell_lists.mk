# Cell lists as the stock flow reads them on laypnr

CELL_LISTS_VARIABLES = DONT_USE_CELLS TECH_DONT_USE TECH_HOLD_BUFFERS OCE_HOLD_BUFFERS SLOW_LIB_FILES FAST_LIB_FILES
CELL_LISTS_PRINT = $(PNR_FLOW) $(addprefix print-,$(CELL_LISTS_VARIABLES))

.PHONY: cell-lists-settings cell-lists-stock-settings

# Print the lists with this call's settings, a list on make's command line included
cell-lists-settings: $(PNR_TECH)
	@mkdir -p $(PNR_DIR)
	$(CELL_LISTS_PRINT) > $(PNR_DIR)/cell_lists.txt

# Print them again with DONT_USE_CELLS taken off make's command line
# Command-line variables reach the stock flow through MAKEFLAGS, so the list is cut out of it there. Every other
# setting of the call stays, and the platform's own list stands.
cell-lists-stock-settings: $(PNR_TECH)
	@mkdir -p $(PNR_DIR)
	MAKEFLAGS="$$(printf '%s' "$$MAKEFLAGS" | sed -e 's/ DONT_USE_CELLS=\([^ \\]\|\\.\)*//')" \
		$(CELL_LISTS_PRINT) > $(PNR_DIR)/cell_lists_stock.txt
