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
