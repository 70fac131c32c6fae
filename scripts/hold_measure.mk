# Hold-repair measurements of a final layout

BUILD ?= build
# The layout folder holds pnr/, tech/ and the source copy tree/ that built it
HOLD_LAYOUT_DIR ?= $(BUILD)/slot64_lp
HOLD_LAYOUT = $(abspath $(HOLD_LAYOUT_DIR))
HOLD_TREE = $(HOLD_LAYOUT)/tree
HOLD_PNR = $(HOLD_LAYOUT)/pnr
HOLD_CONFIG ?= slot64_lp/config.mk
HOLD_CTS_HOOK ?= slot64_lp/cts_post.tcl
HOLD_OUT ?= runs/hold_3_1
HOLD_WORK ?= $(BUILD)/hold_measure
HOLD_WORK_ABS = $(abspath $(HOLD_WORK))
HOLD_SIGNOFF_DIR ?= $(BUILD)/signoff/oce_endpoint_slot64_lp
HOLD_SPEF ?= $(HOLD_SIGNOFF_DIR)/parasitics/FF.spef
HOLD_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
HOLD_LEFS = $(HOLD_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(HOLD_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeregfile_64x64 fakeram_256x128 fakeram7_64x256,$(HOLD_LEF_DIR)/$(macro).lef)

.PHONY: hold-buffer-table hold-buffer-table-negative

# Class every hold buffer of the final layout by cell, endpoint and inserting stage
hold-buffer-table: SHELL = /bin/bash
hold-buffer-table: hold-stage-defs
	@test -f $(HOLD_PNR)/6_final.def || { echo "hold-buffer-table: FAIL no $(HOLD_PNR)/6_final.def"; exit 1; }
	@mkdir -p $(HOLD_OUT)
	@set -o pipefail; python3 scripts/hold_buffer_table.py buffers --final $(HOLD_PNR)/6_final.def \
		--cts $(HOLD_WORK)/4_cts.def --grt $(HOLD_WORK)/5_1_grt.def --lef $(HOLD_LEFS) --out $(HOLD_OUT) \
		2>&1 | tee $(HOLD_WORK)/buffer_table.log

# Cut the output net of one hold buffer, which the table must refuse to class
hold-buffer-table-negative: SHELL = /bin/bash
hold-buffer-table-negative: hold-stage-defs
	@test -f $(HOLD_PNR)/6_final.def || { echo "hold-buffer-table-negative: FAIL no $(HOLD_PNR)/6_final.def"; exit 1; }
	@mkdir -p $(HOLD_WORK)/negative
	@buffer=$$(grep -m1 -o '^ *- hold[0-9]* ' $(HOLD_PNR)/6_final.def | awk '{print $$2}'); \
	echo "hold-buffer-table-negative: cutting the output net of $$buffer"; \
	sed -E "/^NETS/,/^END NETS/ s/ \( $$buffer Y \)//" $(HOLD_PNR)/6_final.def > $(HOLD_WORK)/negative/6_final_cut.def; \
	cmp -s $(HOLD_PNR)/6_final.def $(HOLD_WORK)/negative/6_final_cut.def && \
		{ echo "hold-buffer-table-negative: FAIL the planted DEF is unchanged"; exit 1; }; \
	if python3 scripts/hold_buffer_table.py buffers --final $(HOLD_WORK)/negative/6_final_cut.def \
		--cts $(HOLD_WORK)/4_cts.def --grt $(HOLD_WORK)/5_1_grt.def --lef $(HOLD_LEFS) --out $(HOLD_WORK)/negative \
		> $(HOLD_WORK)/negative/buffer_table.log 2>&1; then \
		echo "hold-buffer-table-negative: FAIL the table classed a buffer with no output net"; exit 1; fi; \
	grep "cannot class $$buffer" $(HOLD_WORK)/negative/buffer_table.log || \
		{ tail -3 $(HOLD_WORK)/negative/buffer_table.log; echo "hold-buffer-table-negative: FAIL the table stopped before it classed $$buffer"; exit 1; }; \
	echo "hold-buffer-table-negative: PASS, the cut buffer was refused"

.PHONY: hold-hop-table

# Class every scan hop of the tree stage before its repair and tabulate its FF hold slack in each mode
hold-hop-table: SHELL = /bin/bash
hold-hop-table: hold-hop-timing
	@mkdir -p $(HOLD_OUT)
	@set -o pipefail; python3 scripts/hold_buffer_table.py hops --layout $(HOLD_WORK)/cts_run/4_cts_pre_repair.def \
		$(foreach entry,$(HOLD_MODES),--slack $(word 1,$(subst :, ,$(entry)))=$(HOLD_WORK)/hops_$(word 1,$(subst :, ,$(entry))).slack) \
		--lef $(HOLD_LEFS) --margin 15 --out $(HOLD_OUT) --work $(HOLD_WORK) 2>&1 | tee $(HOLD_WORK)/hop_table.log

# Don't-use lists that each release's layout read, beside the technology set-up's
# Each release's settings are read by the stock flow as that release's rules pass them, with its own build
# folder for the set-up. The 1.0 and 1.1 layouts both read the 1.0 settings file.
HOLD_RELEASE_BUILD ?= $(BUILD)
HOLD_RELEASES = 1.0:flow/config.mk:. 1.1:flow/config.mk:eco 2.0:slot96/config.mk:slot96 2.1:slot96_lp/config.mk:slot96_lp \
	3.0:slot64/config.mk:slot64 3.1:slot64_lp/config.mk:slot64_lp
HOLD_LISTS_DIR = $(HOLD_WORK)/cell_lists

.PHONY: hold-cell-lists

hold-cell-lists: SHELL = /bin/bash
hold-cell-lists:
	@mkdir -p $(HOLD_LISTS_DIR) $(HOLD_OUT)
	@lists=""; for entry in $(HOLD_RELEASES); do \
		IFS=: read release config folder <<< "$$entry"; \
		build=$(abspath $(HOLD_RELEASE_BUILD))/$$folder; \
		test -f $$build/tech/tech.mk || { echo "hold-cell-lists: FAIL no set-up $$build/tech/tech.mk for $$release"; exit 1; }; \
		$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$$config OCE_BUILD=$$build \
			print-DONT_USE_CELLS > $(HOLD_LISTS_DIR)/flow_$$release.txt || { echo "hold-cell-lists: FAIL $$release"; exit 1; }; \
		echo "hold-cell-lists: $$release $$config with $$build: $$(cat $(HOLD_LISTS_DIR)/flow_$$release.txt)"; \
		lists="$$lists --list $$release-layout=$(HOLD_LISTS_DIR)/flow_$$release.txt:DONT_USE_CELLS"; \
		lists="$$lists --list $$release-set-up=$$build/tech/tech.mk:TECH_DONT_USE"; \
	done; \
	lists="$$lists --list 3.1-synthesis=$(abspath $(HOLD_RELEASE_BUILD))/slot64_lp/tech/tech.mk:TECH_DONT_USE_SYNTHESIS"; \
	python3 scripts/hold_buffer_table.py cell-lists $$lists --lef $(HOLD_LEFS) --out $(HOLD_OUT)

# Hold slack of every endpoint of the final layout at FF, with the flow's wire estimate and with the sign-off's
# extracted parasitics, common path pessimism removal on and off, in each mode and with the flow's constraints
# Each run is written as MODE_NAME:CONSTRAINTS:PARASITICS:CPPR.
HOLD_FINAL_RUNS = func_spef:func:spef:1 func_spef_nocppr:func:spef:0 func_estimate:func:placement:1 \
	shift_spef:shift:spef:1 shift_spef_nocppr:shift:spef:0 shift_estimate:shift:placement:1 flow_spef:oce_endpoint:spef:1

define hold_final_rule
$(HOLD_SLACK_DIR)/final_$(call hold_field,$(1),1).slack:
	@test -f $(HOLD_PNR)/6_final.def || { echo "hold-correlate: FAIL no $(HOLD_PNR)/6_final.def"; exit 1; }
	@test -f $(HOLD_SPEF) || { echo "hold-correlate: FAIL no sign-off parasitics $(HOLD_SPEF)"; exit 1; }
	@mkdir -p $(HOLD_SLACK_DIR)
	@echo "hold-correlate: final layout, $(call hold_field,$(1),2) constraints, $(call hold_field,$(1),3), CPPR $(call hold_field,$(1),4)"
	@LAYOUT=$(HOLD_PNR)/6_final.def LEF="$(HOLD_LEFS)" LIBERTY="$(call corner_libs,FF)" \
		SDC=$(HOLD_TREE)/constraints/$(call hold_field,$(1),2).sdc ENDPOINTS=all PARASITICS=$(call hold_field,$(1),3) \
		SPEF=$(abspath $(HOLD_SPEF)) CPPR=$(call hold_field,$(1),4) LAYER_RC=$(HOLD_LAYOUT)/tech/layer_rc.tcl \
		OUTPUT=$$(abspath $$@).new timeout 1800 openroad -no_init -threads 4 -exit scripts/hold_hops.tcl > $$(basename $$@).log 2>&1 || \
		{ tail -5 $$(basename $$@).log; echo "hold-correlate: FAIL see $$(basename $$@).log"; exit 1; }
	@grep -q '^hold_hops: wrote' $$(basename $$@).log || { echo "hold-correlate: FAIL see $$(basename $$@).log"; exit 1; }
	@grep -E '^worst slack' $$(basename $$@).log | sed 's/^/  final_$(call hold_field,$(1),1): /'
	@mv $$@.new $$@
endef
$(foreach run,$(HOLD_FINAL_RUNS),$(eval $(call hold_final_rule,$(run))))

# Shift of each flow setting against the sign-off's timing on the 1,000 worst endpoints
# The reference of every pair is the mode at FF with the extracted parasitics and common path pessimism
# removal, as sign-off times it. Run with -j3 to time three layouts at a time.
HOLD_FINAL_NAMES = $(foreach run,$(HOLD_FINAL_RUNS),final_$(call hold_field,$(run),1))
HOLD_STAGE_NAMES = $(foreach run,$(HOLD_STAGE_RUNS),$(call hold_field,$(run),1))
HOLD_PAIRS = parasitics_func=final_func_estimate:final_func_spef parasitics_shift=final_shift_estimate:final_shift_spef \
	cppr_off_func=final_func_spef_nocppr:final_func_spef cppr_off_shift=final_shift_spef_nocppr:final_shift_spef \
	flow_constraints_func=final_flow_spef:final_func_spef flow_constraints_shift=final_flow_spef:final_shift_spef \
	tree_stage_func=cts_func:final_func_spef tree_stage_shift=cts_shift:final_shift_spef \
	global_route_stage_func=grt_func:final_func_spef global_route_stage_shift=grt_shift:final_shift_spef

.PHONY: hold-correlate

hold-correlate: SHELL = /bin/bash
hold-correlate: $(foreach name,$(HOLD_FINAL_NAMES) $(HOLD_STAGE_NAMES),$(HOLD_SLACK_DIR)/$(name).slack)
	@mkdir -p $(HOLD_OUT)
	@set -o pipefail; python3 scripts/hold_buffer_table.py correlate \
		$(foreach name,$(HOLD_FINAL_NAMES) $(HOLD_STAGE_NAMES),--slack $(name)=$(HOLD_SLACK_DIR)/$(name).slack) \
		$(addprefix --pair ,$(HOLD_PAIRS)) --endpoints 1000 --out $(HOLD_OUT) 2>&1 | tee $(HOLD_WORK)/correlate.log
