# Hold-repair measurements with laypnr

LAYPNR ?= /usr/local/bin/laypnr
HOLD_WORK ?= $(BUILD)/hold_measure
HOLD_SLACK_DIR = $(HOLD_WORK)/slack
hold_field = $(word $(2),$(subst :, ,$(1)))
HOLD_RUN = $(HOLD_WORK_ABS)/cts_run
HOLD_RUN_RESULTS = $(HOLD_RUN)/results/asap7/oce_endpoint/base
HOLD_LAYOUT_RESULTS = $(HOLD_PNR)/results/asap7/oce_endpoint/base

.PHONY: hold-cts-run hold-cts-compare

# Run the layout's tree stage again from its placement, with the database written before the repair
# The settings and hooks are the layout's own, read from its source copy. The wrapper hook only writes the
# database ahead of repair_timing_helper and then calls it.
hold-cts-run: SHELL = /bin/bash
hold-cts-run:
	@for file in $(HOLD_LAYOUT_RESULTS)/3_place.odb $(HOLD_LAYOUT_RESULTS)/3_place.sdc $(HOLD_TREE)/$(HOLD_CONFIG) \
		$(HOLD_TREE)/$(HOLD_CTS_HOOK) $(HOLD_PNR)/logs/asap7/oce_endpoint/base/4_1_cts.log; do \
		test -f $$file || { echo "hold-cts-run: FAIL no $$file"; exit 1; }; done
	rm -rf $(HOLD_RUN)
	mkdir -p $(HOLD_RUN_RESULTS)
	cp -p $(HOLD_LAYOUT_RESULTS)/3_place.odb $(HOLD_LAYOUT_RESULTS)/3_place.sdc $(HOLD_RUN_RESULTS)/
	@echo "hold-cts-run: tree stage of $(HOLD_LAYOUT) in $(HOLD_RUN)"
	set -o pipefail; cd $(HOLD_TREE) && HOLD_PRE_REPAIR_ODB=$(HOLD_RUN)/4_cts_pre_repair.odb \
		HOLD_PRE_REPAIR_DEF=$(HOLD_RUN)/4_cts_pre_repair.def HOLD_FLOW_CTS_POST=$(HOLD_TREE)/$(HOLD_CTS_HOOK) \
		timeout 3600 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(HOLD_TREE)/$(HOLD_CONFIG) \
		WORK_HOME=$(HOLD_RUN) OCE_BUILD=$(HOLD_LAYOUT) OPENROAD_EXE=$(LAYPNR) NUM_CORES=4 \
		SYNTH_NETLIST_FILES=$(HOLD_LAYOUT)/netlist/oce_endpoint.v SDC_FILE=$(HOLD_TREE)/constraints/oce_endpoint.sdc \
		POST_CTS_TCL=$(CURDIR)/scripts/hold_cts_post.tcl do-4_1_cts > $(HOLD_WORK_ABS)/cts_run.log 2>&1
	@test -f $(HOLD_RUN)/4_cts_pre_repair.odb -a -f $(HOLD_RUN)/4_cts_pre_repair.def || \
		{ echo "hold-cts-run: FAIL the run wrote no database before the repair"; exit 1; }
	@test -f $(HOLD_RUN_RESULTS)/4_1_cts.odb || { echo "hold-cts-run: FAIL the tree stage did not finish"; exit 1; }
	@layout=$$(sed -n 's/.*Inserted \([0-9]*\) hold buffers.*/\1/p' $(HOLD_PNR)/logs/asap7/oce_endpoint/base/4_1_cts.log); \
		run=$$(sed -n 's/.*Inserted \([0-9]*\) hold buffers.*/\1/p' $(HOLD_RUN)/logs/asap7/oce_endpoint/base/4_1_cts.log); \
		test -n "$$layout" -a -n "$$run" || { echo "hold-cts-run: FAIL no hold buffer count in the tree stage logs"; exit 1; }; \
		echo "hold-cts-run: $$run hold buffers in this run, $$layout in the layout's tree stage" | tee $(HOLD_WORK_ABS)/cts_run_count.txt

# Compare the hold buffers of the run with those of the layout's tree stage, by name, cell and place
HOLD_CTS_REFERENCE ?= $(HOLD_WORK)/4_cts.def

hold-cts-compare: SHELL = /bin/bash
hold-cts-compare: hold-stage-defs
	@test -f $(HOLD_RUN_RESULTS)/4_1_cts.odb || { echo "hold-cts-compare: FAIL no tree stage run, run hold-cts-run first"; exit 1; }
	@ODB_FILE=$(HOLD_RUN_RESULTS)/4_1_cts.odb DEF_FILE=$(HOLD_RUN)/4_cts.def $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl \
		> $(HOLD_RUN)/4_cts.def.log 2>&1 || { echo "hold-cts-compare: FAIL see $(HOLD_RUN)/4_cts.def.log"; exit 1; }
	@for def in $(HOLD_RUN)/4_cts.def $(HOLD_CTS_REFERENCE); do \
		awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} inside && $$2 ~ /^hold/' $$def | sort > $$def.hold; done
	@count=$$(wc -l < $(HOLD_RUN)/4_cts.def.hold); \
	if cmp -s $(HOLD_RUN)/4_cts.def.hold $(HOLD_CTS_REFERENCE).hold; then \
		echo "hold-cts-compare: PASS the run's $$count hold buffers match the layout's tree stage in name, cell and place"; \
	else \
		echo "hold-cts-compare: FAIL $$(diff $(HOLD_RUN)/4_cts.def.hold $(HOLD_CTS_REFERENCE).hold | grep -c '^[<>]') hold buffer lines differ"; exit 1; fi

# Write the clock tree and global route databases of the layout as DEF
# The buffer table tells the stage that inserted a hold buffer from the instances of these two stages.
HOLD_STAGE_DEFS = $(HOLD_WORK)/4_cts.def $(HOLD_WORK)/5_1_grt.def

.PHONY: hold-stage-defs

hold-stage-defs:
	@for stage in 4_cts 5_1_grt; do \
		test -f $(HOLD_PNR)/$$stage.odb || { echo "hold-stage-defs: FAIL no $(HOLD_PNR)/$$stage.odb"; exit 1; }; \
		if [ $(HOLD_WORK)/$$stage.def -nt $(HOLD_PNR)/$$stage.odb ]; then echo "hold-stage-defs: $$stage.def is up to date"; continue; fi; \
		mkdir -p $(HOLD_WORK); \
		echo "hold-stage-defs: writing $(HOLD_WORK)/$$stage.def"; \
		ODB_FILE=$(HOLD_PNR)/$$stage.odb DEF_FILE=$(HOLD_WORK_ABS)/$$stage.def $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl \
			> $(HOLD_WORK)/$$stage.def.log 2>&1 || { tail -5 $(HOLD_WORK)/$$stage.def.log; echo "hold-stage-defs: FAIL $$stage"; exit 1; }; \
	done

# Time every scan input of the tree stage before its repair, at FF in each mode
# The flow's own constraints leave scan_en and test_mode free. The functional and shift modes hold them by case
# analysis, as sign-off does.
HOLD_MODES = flow:oce_endpoint func:func shift:shift
HOLD_PRE_REPAIR = $(HOLD_RUN)/4_cts_pre_repair

.PHONY: hold-hop-timing

hold-hop-timing: SHELL = /bin/bash
hold-hop-timing:
	@test -f $(HOLD_PRE_REPAIR).odb || { echo "hold-hop-timing: FAIL no $(HOLD_PRE_REPAIR).odb, run hold-cts-run first"; exit 1; }
	@set -o pipefail; for entry in $(HOLD_MODES); do \
		mode=$${entry%%:*}; sdc=$${entry#*:}; \
		echo "hold-hop-timing: $$mode mode from constraints/$$sdc.sdc"; \
		LAYOUT=$(HOLD_PRE_REPAIR).odb LIBERTY="$(call corner_libs,FF)" SDC=$(HOLD_TREE)/constraints/$$sdc.sdc \
			LAYER_RC=$(HOLD_LAYOUT)/tech/layer_rc.tcl OUTPUT=$(HOLD_WORK_ABS)/hops_$$mode.slack \
			timeout 1800 $(LAYPNR) -threads 4 -exit scripts/hold_hops.tcl 2>&1 | tee $(HOLD_WORK)/hops_$$mode.log | \
			grep -E '^hold_hops:|^worst slack' || exit 1; \
		grep -q '^hold_hops: wrote' $(HOLD_WORK)/hops_$$mode.log || { echo "hold-hop-timing: FAIL see $(HOLD_WORK)/hops_$$mode.log"; exit 1; }; \
	done

# Hold slack of every endpoint of the clock tree and global route databases at FF, with the stage's own
# wire estimate, in each mode
HOLD_STAGE_RUNS = cts_func:4_cts:func:placement cts_shift:4_cts:shift:placement \
	grt_func:5_1_grt:func:global_route grt_shift:5_1_grt:shift:global_route

define hold_stage_rule
$(HOLD_SLACK_DIR)/$(call hold_field,$(1),1).slack:
	@test -f $$(HOLD_PNR)/$(call hold_field,$(1),2).odb || { echo "hold-correlate: FAIL no $$(HOLD_PNR)/$(call hold_field,$(1),2).odb"; exit 1; }
	@mkdir -p $$(HOLD_SLACK_DIR)
	@echo "hold-correlate: $(call hold_field,$(1),2).odb, $(call hold_field,$(1),3) constraints, $(call hold_field,$(1),4)"
	@LAYOUT=$$(HOLD_PNR)/$(call hold_field,$(1),2).odb LIBERTY="$$(call corner_libs,FF)" \
		SDC=$$(HOLD_TREE)/constraints/$(call hold_field,$(1),3).sdc ENDPOINTS=all PARASITICS=$(call hold_field,$(1),4) \
		LAYER_RC=$$(HOLD_LAYOUT)/tech/layer_rc.tcl OUTPUT=$$(abspath $$@).new \
		timeout 1800 $$(LAYPNR) -threads 4 -exit scripts/hold_hops.tcl > $$(basename $$@).log 2>&1 || \
		{ tail -5 $$(basename $$@).log; echo "hold-correlate: FAIL see $$(basename $$@).log"; exit 1; }
	@grep -q '^hold_hops: wrote' $$(basename $$@).log || { echo "hold-correlate: FAIL see $$(basename $$@).log"; exit 1; }
	@grep -E '^worst slack' $$(basename $$@).log | sed 's/^/  $(call hold_field,$(1),1): /'
	@mv $$@.new $$@
endef
$(foreach run,$(HOLD_STAGE_RUNS),$(eval $(call hold_stage_rule,$(run))))

# The global route stage's hold buffers stand in for a run that does not reproduce the tree stage
.PHONY: hold-cts-compare-negative

hold-cts-compare-negative: hold-stage-defs
	@mkdir -p $(HOLD_WORK)/negative
	@if $(MAKE) --no-print-directory hold-cts-compare HOLD_CTS_REFERENCE=$(HOLD_WORK)/5_1_grt.def \
		> $(HOLD_WORK)/negative/cts_compare.log 2>&1; then \
		echo "hold-cts-compare-negative: FAIL the comparison passed the global route stage's buffers"; exit 1; fi
	@grep '^hold-cts-compare: FAIL .* hold buffer lines differ' $(HOLD_WORK)/negative/cts_compare.log || \
		{ echo "hold-cts-compare-negative: FAIL the comparison stopped before it compared the buffers"; exit 1; }
	@echo "hold-cts-compare-negative: PASS, the global route stage's buffers were caught"
