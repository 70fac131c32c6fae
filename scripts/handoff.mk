# Hand-off package

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_NEGATIVE_DIR = $(BUILD)/handoff_negative
HANDOFF_VIEWS = oce_endpoint.gds oce_endpoint.lef oce_endpoint_slow.lib oce_endpoint_fast.lib oce_endpoint.v \
	oce_endpoint.spef oce_endpoint_func.sdc oce_endpoint_shift.sdc

.PHONY: handoff handoff-negative

# Collect the views, the technology set-up and the hooks, check them and write the manifest
handoff: views
	tclsh scripts/handoff.tcl build $(BUILD) $(HANDOFF_DIR)

# Show that the checks fail on bad input
# Each bad copy is made from the package's own functional SDC and views, which must pass unchanged first.
handoff-negative:
	@test -s $(HANDOFF_DIR)/oce_endpoint_func.sdc || { echo "handoff-negative: FAIL run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_NEGATIVE_DIR)
	mkdir -p $(HANDOFF_NEGATIVE_DIR)/views $(HANDOFF_NEGATIVE_DIR)/bad_views
	cp $(HANDOFF_DIR)/oce_endpoint_func.sdc $(HANDOFF_NEGATIVE_DIR)/good.sdc
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_DIR)/oce_endpoint_func.sdc; } > $(HANDOFF_NEGATIVE_DIR)/sourced.sdc
	{ cat $(HANDOFF_DIR)/oce_endpoint_func.sdc; echo 'set_output_delay 470 {*}[at_mean_arrival clk] -max [get_ports {irq}]'; } \
		> $(HANDOFF_NEGATIVE_DIR)/helper.sdc
	{ cat $(HANDOFF_DIR)/oce_endpoint_func.sdc; echo '# read from $(abspath $(BUILD))/pnr/6_final.odb'; } \
		> $(HANDOFF_NEGATIVE_DIR)/build_path.sdc
	for view in $(HANDOFF_VIEWS); do \
		ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_NEGATIVE_DIR)/views/$$view; \
		ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_NEGATIVE_DIR)/bad_views/$$view; done
	rm $(HANDOFF_NEGATIVE_DIR)/bad_views/oce_endpoint.lef $(HANDOFF_NEGATIVE_DIR)/bad_views/oce_endpoint_fast.lib
	touch $(HANDOFF_NEGATIVE_DIR)/bad_views/oce_endpoint_fast.lib
	@cd $(HANDOFF_NEGATIVE_DIR) && \
	tclsh $(CURDIR)/scripts/handoff.tcl check-sdc good.sdc > good.log && \
		tclsh $(CURDIR)/scripts/handoff.tcl check-views views > views.log || \
		{ echo "handoff-negative: FAIL the unchanged SDC or views do not pass"; cat good.log views.log; exit 1; }; \
	echo "handoff-negative: the unchanged SDC and views pass"; \
	for case in sourced helper build_path; do \
		if tclsh $(CURDIR)/scripts/handoff.tcl check-sdc $$case.sdc > $$case.log; then \
			echo "handoff-negative: FAIL $$case.sdc passed"; exit 1; fi; \
		echo "handoff-negative: $$case.sdc is refused:"; grep 'FAIL' $$case.log | sed 's/^/    /'; done; \
	if tclsh $(CURDIR)/scripts/handoff.tcl check-views bad_views > bad_views.log; then \
		echo "handoff-negative: FAIL a missing and an empty view passed"; exit 1; fi; \
	echo "handoff-negative: the views with a missing and an empty file are refused:"; grep 'FAIL' bad_views.log | sed 's/^/    /'
	@echo "handoff-negative: PASS, every bad input was refused"
