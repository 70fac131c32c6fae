# Saturating counter ECO: patched copy with gatesyn and poppy, layout edit with laypnr

BUILD ?= build
LAYPNR ?= /usr/local/bin/laypnr
ECO_DIR = $(BUILD)/eco
ECO_TREE = $(ECO_DIR)/tree
ECO_WORK = $(abspath $(ECO_DIR))
ECO_PNR = $(ECO_DIR)/pnr
ECO_PATCHES = $(sort $(wildcard eco/patches/*.patch))
ECO_REGISTERS = u_regs.drop_count u_regs.replay_count u_regs.stray_count

# Where the ECO's synthesis runs, and the check of the files that it read
ECO_SYNTH_FROM = $(ECO_TREE)
ECO_SYNTH_CHECK = python3 $(CURDIR)/tools/synth_inputs.py
ECO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef fakeregfile_64x64.lef)

.PHONY: eco eco-tree eco-synth eco-unit-test eco-fourstate eco-bench-fourstate eco-layout eco-views eco-handoff \
	eco-scan-flush eco-clock-report eco-slvt-share eco-correlate-rc eco-checks eco-image FORCE

eco: eco-layout

# Sum the checkout's files
# The copy is made again only when a file's content changes, not its date.
$(ECO_DIR)/inputs.sha256: FORCE
	@mkdir -p $(ECO_DIR)
	@find . -path ./build -prune -o -path ./.git -prune -o -type f -print | LC_ALL=C sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: the checkout changed, the copy will be made again"; fi

# Copy the checkout and apply the patches in name order
# The sign-off configuration reads the patched design through a design file whose paths lead into the copy.
eco-tree: $(ECO_DIR)/tree.done

$(ECO_DIR)/tree.done: $(ECO_DIR)/inputs.sha256
	@test -n "$(ECO_PATCHES)" || { echo "eco-tree: FAIL no patches in eco/patches"; exit 1; }
	rm -rf $(ECO_TREE) $@
	mkdir -p $(ECO_TREE)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(ECO_TREE)
	@for patch in $(ECO_PATCHES); do \
		echo "eco-tree: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -s -d $(ECO_TREE) < $$patch || { echo "eco-tree: FAIL $$patch does not apply"; exit 1; }; \
	done
	python3 eco/design_file.py $(ECO_TREE)/design.json $(ECO_TREE) $(ECO_DIR)/design.json
	touch $@

# Synthesize the patched RTL in the copy with the 1.0 script and settings
# The run record lists every file that synthesis read with its sum. The log names the oce_regs.v that was read,
# and the target fails if that file is the checkout's unpatched one.
# A netlist equal to the last one keeps its date, so that a change to the tests alone does not redo the layout.
eco-synth: $(ECO_WORK)/synth/oce_endpoint.v

$(ECO_WORK)/synth/oce_endpoint.v: $(ECO_WORK)/synth.done
	@true

$(ECO_WORK)/synth.done: SHELL = /bin/bash
$(ECO_WORK)/synth.done: $(ECO_DIR)/tree.done
	cd $(ECO_TREE) && $(MAKE) --no-print-directory BUILD=$(ECO_WORK) tech
	rm -f $(ECO_WORK)/last_synth.v
	if [ -f $(ECO_WORK)/synth/oce_endpoint.v ]; then cp -p $(ECO_WORK)/synth/oce_endpoint.v $(ECO_WORK)/last_synth.v; fi
	rm -rf $(ECO_WORK)/synth
	mkdir -p $(ECO_WORK)/synth
	set -o pipefail; cd $(ECO_SYNTH_FROM) && gatesyn --run-record $(ECO_WORK)/synth/synth.run.json tools/synth.tcl $(ECO_WORK) \
		$(ROUND_UNITS) $(SYNTH_THREADS) $(SYNTH_LIBS) 2>&1 | tee $(ECO_WORK)/synth/synth.log
	@set -o pipefail; cd $(ECO_SYNTH_FROM) && $(ECO_SYNTH_CHECK) $(ECO_WORK)/synth/synth.run.json rtl/oce_regs.v \
		$(abspath $(ECO_TREE))/rtl/oce_regs.v $(CURDIR)/rtl/oce_regs.v | tee -a $(ECO_WORK)/synth/synth.log
	if cmp -s $(ECO_WORK)/synth/oce_endpoint.v $(ECO_WORK)/last_synth.v; then \
		touch -r $(ECO_WORK)/last_synth.v $(ECO_WORK)/synth/oce_endpoint.v; echo "eco-synth: the netlist is unchanged"; fi
	touch $@

# Unit benches and four-state runs of the patched copy
eco-unit-test: $(ECO_DIR)/tree.done
	cd $(ECO_TREE) && $(MAKE) --no-print-directory BUILD=$(ECO_WORK) unit-test

eco-fourstate: $(ECO_DIR)/tree.done
	@echo "eco-fourstate: the patched RTL in $(ECO_TREE)"
	cd $(ECO_TREE) && $(MAKE) --no-print-directory BUILD=$(ECO_WORK) fourstate

eco-bench-fourstate: $(ECO_DIR)/tree.done
	cd $(ECO_TREE) && $(MAKE) --no-print-directory BUILD=$(ECO_WORK) bench-fourstate

# Cones of the changed registers in the patched netlist
$(ECO_DIR)/cones.tcl: $(ECO_WORK)/synth/oce_endpoint.v eco/cones.py
	python3 eco/cones.py --netlist $< $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --register ,$(ECO_REGISTERS)) --out $@

# Edit the 1.0 routed database
# The edit runs in the stock flow's environment, with its libraries, corners and fill cells, on the database
# that make builds from the frozen scripts. The stock flow then writes the final database, parasitics and GDS
# from the edited route in the ECO's own folder.
ECO_WORK_HOME = $(abspath $(ECO_PNR))/work
ECO_RESULTS = $(ECO_WORK_HOME)/results/asap7/oce_endpoint/base
ECO_LOGS = $(ECO_WORK_HOME)/logs/asap7/oce_endpoint/base
ECO_THREADS ?= 8
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(ECO_WORK_HOME) OCE_BUILD=$(ECO_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS) \
	SYNTH_NETLIST_FILES=$(ECO_WORK)/synth/oce_endpoint.v SDC_FILE=$(abspath constraints/oce_endpoint.sdc) \
	-o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc

$(ECO_PNR)/5_route.odb: $(PNR_DIR)/6_final.gds $(ECO_DIR)/cones.tcl eco/eco.tcl
	rm -rf $(ECO_PNR)
	mkdir -p $(ECO_RESULTS) $(ECO_PNR)/reports
	cp $(PNR_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=eco \
		ECO_START_ODB=$(abspath $(PNR_DIR))/6_final.odb ECO_START_SDC=$(abspath $(PNR_DIR))/6_final.sdc ECO_START_SPEF=$(abspath $(PNR_DIR))/6_final.spef \
		ECO_CONES=$(abspath $(ECO_DIR))/cones.tcl ECO_REPORT_DIR=$(abspath $(ECO_PNR))/reports \
		ECO_OUT_ODB=$(ECO_RESULTS)/5_route.odb
	@grep -q '^eco: wrote' $(ECO_LOGS)/eco.log || { echo "eco-layout: FAIL the edit stopped, see $(ECO_LOGS)/eco.log"; exit 1; }
	cp $(ECO_RESULTS)/5_route.odb $@

eco-layout: $(ECO_PNR)/6_final.gds

$(ECO_PNR)/6_final.gds: $(ECO_PNR)/5_route.odb $(FINAL_SCRIPTS)
	rm -f $(ECO_RESULTS)/6_* $(ECO_LOGS)/6_*
	$(ECO_FLOW) do-finish
	$(ECO_FLOW) do-gds
	@grep -E '^final_report|^worst slack|^tns' $(ECO_LOGS)/6_report.log
	cp $(addprefix $(ECO_RESULTS)/6_final.,odb def v sdc spef) $(ECO_PNR)/
	cp $(ECO_RESULTS)/6_final.gds $@

# Hand-off views and package of the ECO's layout
eco-views: $(ECO_PNR)/6_final.gds flow/views.tcl constraints/func.sdc constraints/shift.sdc constraints/oce_endpoint.sdc
	$(call write_views,$(ECO_FLOW),$(ECO_PNR),$(ECO_DIR)/views)

eco-handoff: eco-views
	tclsh scripts/handoff.tcl build $(ECO_DIR) $(ECO_DIR)/handoff oce_endpoint-satcount -eco

# Project checks on the ECO's layout
# The chains keep their order, because the edit rewires only D pins, so the flush reads the 1.0 chain list.
eco-scan-flush:
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(ECO_PNR)/6_final.v SCAN_DIR=$(ECO_DIR)/scan \
		SCAN_CHAIN_LIST=$(PNR_LOGS)/3_3_place_gp.log

eco-clock-report:
	$(MAKE) --no-print-directory clock-report CLOCK_LAYOUT=$(ECO_PNR)/6_final.odb CLOCK_SPEF=$(ECO_PNR)/6_final.spef \
		CHECK_DIR=$(ECO_DIR)/checks

eco-slvt-share:
	$(MAKE) --no-print-directory slvt-share SLVT_LAYOUT=$(ECO_PNR)/6_final.odb CHECK_DIR=$(ECO_DIR)/checks

eco-correlate-rc:
	$(MAKE) --no-print-directory correlate-rc CORRELATE_DEF=$(ECO_PNR)/6_final.def CORRELATE_DIR=$(ECO_DIR)/correlate

ECO_CHECKS = eco-scan-flush eco-clock-report eco-slvt-share eco-correlate-rc eco-fourstate

eco-checks:
	@failed=""; for check in $(ECO_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "eco-checks: FAIL$$failed"; exit 1; fi; echo "eco-checks: PASS"

# Pictures of the ECO's layout with the added cells marked
eco-image: $(ECO_PNR)/6_final.gds
	LAYOUT_DEF=$(abspath $(ECO_PNR)/6_final.def) ECO_ADDED=$(abspath $(ECO_PNR)/reports/added.txt) \
		LAYOUT_IMAGE=$(abspath $(ECO_PNR)/eco_full.png) LAYOUT_ZOOM_IMAGE=$(abspath $(ECO_PNR)/eco_zoom.png) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/eco_image.tcl
	magick $(ECO_PNR)/eco_full.png -draw "$$(cat $(ECO_PNR)/eco_full.png.mvg)" -resize 1000x -colors 32 PNG8:$(ECO_PNR)/eco_route.png
	magick $(ECO_PNR)/eco_zoom.png -draw "$$(cat $(ECO_PNR)/eco_zoom.png.mvg)" -resize 800x -colors 32 PNG8:$(ECO_PNR)/eco_cells.png
	@echo "eco-image: wrote $(ECO_PNR)/eco_route.png and $(ECO_PNR)/eco_cells.png"
