# Layout with laypnr

BUILD ?= build
PNR_DIR = $(BUILD)/pnr
PNR_WORK = $(abspath $(PNR_DIR))
PNR_RESULTS = $(PNR_WORK)/results/asap7/oce_endpoint/base
PNR_LOGS = $(PNR_WORK)/logs/asap7/oce_endpoint/base
PNR_REPORTS = $(PNR_WORK)/reports/asap7/oce_endpoint/base
PNR_NETLIST ?= $(BUILD)/synth/oce_endpoint.v
PNR_SDC ?= constraints/oce_endpoint.sdc
PNR_TECH ?= $(BUILD)/tech/tech.tcl
# The settings file of the layout; the 2.0 grade gives its own, which includes the 1.0 settings
PNR_CONFIG ?= flow/config.mk
LAYOUT_CONFIGS ?= $(PNR_CONFIG)
LAYPNR ?= /usr/local/bin/laypnr
PLACE_SCRIPTS = flow/config.mk $(PNR_CONFIG) $(addprefix flow/,floorplan.tcl scan_swap.tcl macros.tcl pins.tcl pdn.tcl scan_stitch.tcl check_place.tcl)
CTS_SCRIPTS = flow/route.mk flow/cts_pre.tcl flow/cts_post.tcl
GRT_SCRIPTS = flow/route.mk flow/global_route.tcl flow/global_route_post.tcl
FINAL_SCRIPTS = flow/route.mk flow/final_report.tcl

# The stock flow runs on laypnr from the synthesized netlist. Its own synthesis stays out of date on
# purpose (-o), so it never runs.
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) \
	WORK_HOME=$(PNR_WORK) OCE_BUILD=$(abspath $(BUILD)) OPENROAD_EXE=$(LAYPNR) \
	SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) SDC_FILE=$(abspath $(PNR_SDC)) \
	-o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

# A constraint that matches nothing leaves one of these warnings in the log of the step that reads the SDC.
SDC_UNMATCHED = STA-0349|STA-0351|STA-0361|STA-0363|STA-0366|STA-0471|STA-0473

.PHONY: floorplan place cts grt route final views check-floorplan place-image route-image flow-settings grt-overflow-negative

floorplan: $(PNR_DIR)/2_floorplan.def

place: $(PNR_DIR)/3_place.def

cts: $(PNR_DIR)/4_cts.odb

grt: $(PNR_DIR)/5_1_grt.odb

route: $(PNR_DIR)/5_route.odb

final: $(PNR_DIR)/6_final.gds

$(PNR_DIR)/2_floorplan.def: $(PNR_NETLIST) $(PNR_SDC) $(PNR_TECH) $(PLACE_SCRIPTS)
	@echo "floorplan: netlist $(PNR_NETLIST), constraints $(PNR_SDC)"
	rm -rf $(PNR_WORK)/results $(PNR_WORK)/logs $(PNR_WORK)/reports $(PNR_WORK)/objects
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) floorplan
	@if grep -E '$(SDC_UNMATCHED)' $(PNR_LOGS)/1_synth.log; then \
		echo "floorplan: FAIL the constraints name objects that do not exist"; exit 1; fi
	ODB_FILE=$(PNR_RESULTS)/2_floorplan.odb DEF_FILE=$(abspath $@) $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl
	cp $(PNR_RESULTS)/2_floorplan.odb $(PNR_DIR)/2_floorplan.odb

# The placement step ends with the project's placement checks, which stop the flow on an untimed endpoint,
# an illegal macro or a supply that does not reach every cell.
$(PNR_DIR)/3_place.def: $(PNR_DIR)/2_floorplan.def
	$(PNR_FLOW) place
	@grep -E 'check_place|worst slack|^tns' $(PNR_LOGS)/3_5_place_dp.log
	ODB_FILE=$(PNR_RESULTS)/3_place.odb DEF_FILE=$(abspath $@) $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl
	ODB_FILE=$(PNR_RESULTS)/3_place.odb VERILOG_FILE=$(abspath $(PNR_DIR)/3_place.v) $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_verilog.tcl
	cp $(PNR_RESULTS)/3_place.odb $(PNR_DIR)/3_place.odb
	cp $(PNR_REPORTS)/3_place_paths.rpt $(PNR_REPORTS)/3_place_endpoints.rpt $(PNR_DIR)/

# Each later stage clears its own results and those after it, so the stock flow runs from that stage on.
# Clock tree
$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/3_place.def $(CTS_SCRIPTS)
	rm -f $(PNR_RESULTS)/[456]_* $(PNR_LOGS)/[456]_* $(PNR_REPORTS)/[456]_*
	$(PNR_FLOW) cts
	@grep -E '^cts_(pre|post)|^worst slack|^tns' $(PNR_LOGS)/4_1_cts.log
	cp $(PNR_RESULTS)/4_cts.odb $@

# Global route
# The stage fails on any overflow in the router's final congestion report. The stock flow writes no report
# file of the last repair on this flow, so the log's table is read.
$(PNR_DIR)/5_1_grt.odb: $(PNR_DIR)/4_cts.odb $(GRT_SCRIPTS)
	rm -f $(PNR_RESULTS)/[56]_* $(PNR_LOGS)/[56]_* $(PNR_REPORTS)/[56]_* $(PNR_REPORTS)/congestion*
	$(PNR_FLOW) grt
	@grep -E '^(worst slack|tns|global_route:)|GRT-9010' $(PNR_LOGS)/5_1_grt.log
	python3 scripts/grt_overflow.py $(PNR_LOGS)/5_1_grt.log
	cp $(PNR_RESULTS)/5_1_grt.odb $@

# Detailed route and filler cells
$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_1_grt.odb
	rm -f $(PNR_RESULTS)/5_[23]_* $(PNR_RESULTS)/5_route.* $(PNR_RESULTS)/6_* $(PNR_LOGS)/5_[23]_* $(PNR_LOGS)/6_*
	$(PNR_FLOW) route
	@count=$$(sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p' $(PNR_LOGS)/5_2_route.log | tail -1); \
		echo "route: $$count router violations"; test "$$count" = 0 || { echo "route: FAIL router violations"; exit 1; }
	ODB_FILE=$(PNR_RESULTS)/5_route.odb DEF_FILE=$(PNR_WORK)/5_route.def $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl
	cp $(PNR_RESULTS)/5_route.odb $@

# Final database, DEF, netlist, parasitics and GDS
# The GDS is streamed from the flow's own results folder, because its layer file finds the LEFs relative to
# the DEF.
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/5_route.odb $(FINAL_SCRIPTS)
	rm -f $(PNR_RESULTS)/6_* $(PNR_LOGS)/6_*
	$(PNR_FLOW) finish
	@grep -E '^final_report|^worst slack|^tns' $(PNR_LOGS)/6_report.log
	cp $(addprefix $(PNR_RESULTS)/6_final.,odb def v sdc spef) $(PNR_DIR)/
	cp $(PNR_RESULTS)/6_final.gds $@

# Hand-off views
# The views are read from the final database. Each timing view is written in a session of one corner, from the
# functional constraints without the driving cell of the inputs, which would otherwise count into every arc.
# Each mode's constraints are written from the mode's own SDC with both corners loaded. The stock flow's run
# target pipes the tool through tee and loses its exit code, so every view is checked for afterwards.
VIEWS_DIR = $(BUILD)/views
VIEWS_THREADS ?= 4
VIEWS_FILES = oce_endpoint.gds oce_endpoint.lef oce_endpoint_slow.lib oce_endpoint_fast.lib oce_endpoint.v \
	oce_endpoint.spef oce_endpoint_func.sdc oce_endpoint_shift.sdc oce_endpoint_slow.arrival oce_endpoint_fast.arrival

# Write the views of a final layout: the stock flow's command, the layout folder, the views folder
define write_views
	rm -rf $(3)
	mkdir -p $(3)
	sed -e '/^source constraints\/oce_endpoint.sdc/d' constraints/func.sdc > $(3)/views_input.sdc
	sed -e '/set_driving_cell/d' constraints/oce_endpoint.sdc >> $(3)/views_input.sdc
	$(1) run RUN_SCRIPT=$(abspath flow/views.tcl) VIEWS_DIR=$(abspath $(3)) VIEWS_ODB=$(abspath $(2))/6_final.odb \
		VIEWS_SPEF=$(abspath $(2))/6_final.spef NUM_CORES=$(VIEWS_THREADS) \
		CORNERS=slow VIEWS_KIND=timing VIEWS_SDC=$(abspath $(3))/views_input.sdc RUN_LOG_NAME_STEM=views_slow
	$(1) run RUN_SCRIPT=$(abspath flow/views.tcl) VIEWS_DIR=$(abspath $(3)) VIEWS_ODB=$(abspath $(2))/6_final.odb \
		VIEWS_SPEF=$(abspath $(2))/6_final.spef NUM_CORES=$(VIEWS_THREADS) \
		CORNERS=fast VIEWS_KIND=timing VIEWS_SDC=$(abspath $(3))/views_input.sdc RUN_LOG_NAME_STEM=views_fast
	$(1) run RUN_SCRIPT=$(abspath flow/views.tcl) VIEWS_DIR=$(abspath $(3)) VIEWS_ODB=$(abspath $(2))/6_final.odb \
		VIEWS_SPEF=$(abspath $(2))/6_final.spef NUM_CORES=$(VIEWS_THREADS) \
		VIEWS_KIND=constraints VIEWS_MODE=func VIEWS_SDC=$(abspath constraints/func.sdc) RUN_LOG_NAME_STEM=views_func
	$(1) run RUN_SCRIPT=$(abspath flow/views.tcl) VIEWS_DIR=$(abspath $(3)) VIEWS_ODB=$(abspath $(2))/6_final.odb \
		VIEWS_SPEF=$(abspath $(2))/6_final.spef NUM_CORES=$(VIEWS_THREADS) \
		VIEWS_KIND=constraints VIEWS_MODE=shift VIEWS_SDC=$(abspath constraints/shift.sdc) RUN_LOG_NAME_STEM=views_shift
	$(1) run RUN_SCRIPT=$(abspath flow/views.tcl) VIEWS_DIR=$(abspath $(3)) VIEWS_ODB=$(abspath $(2))/6_final.odb \
		VIEWS_SPEF=$(abspath $(2))/6_final.spef NUM_CORES=$(VIEWS_THREADS) \
		CORNERS=slow VIEWS_KIND=layout VIEWS_SDC=$(abspath $(3))/views_input.sdc RUN_LOG_NAME_STEM=views_layout
	cp $(2)/6_final.gds $(3)/oce_endpoint.gds
	cp $(2)/6_final.spef $(3)/oce_endpoint.spef
	rm $(3)/views_input.sdc
	@for view in $(VIEWS_FILES); do \
		test -s $(3)/$$view || { echo "views: FAIL no $$view"; exit 1; }; \
		echo "views: $(3)/$$view"; done
endef

views: $(PNR_DIR)/6_final.gds flow/views.tcl constraints/func.sdc constraints/shift.sdc constraints/oce_endpoint.sdc
	$(call write_views,$(PNR_FLOW),$(PNR_DIR),$(VIEWS_DIR))

check-floorplan: $(PNR_DIR)/2_floorplan.def $(PNR_DIR)/3_place.def
	CHECK_DEF=$(abspath $(PNR_DIR)/2_floorplan.def) CHECK_STAGE=floorplan LAYOUT_CONFIG="$(abspath $(LAYOUT_CONFIGS))" \
		$(LAYPNR) -exit scripts/check_floorplan.tcl
	CHECK_DEF=$(abspath $(PNR_DIR)/3_place.def) CHECK_STAGE=place LAYOUT_CONFIG="$(abspath $(LAYOUT_CONFIGS))" \
		$(LAYPNR) -exit scripts/check_floorplan.tcl

# The picture is drawn large enough to show the cells, then reduced to 16 colours to stay small.
place-image: $(PNR_DIR)/3_place.def
	LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $(PNR_DIR)/3_place_full.png) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/layout_image.tcl
	magick $(PNR_DIR)/3_place_full.png -resize 1000x -colors 16 PNG8:$(PNR_DIR)/3_place.png
	@echo "place-image: wrote $(PNR_DIR)/3_place.png"

route-image: $(PNR_DIR)/6_final.gds
	LAYOUT_DEF=$(abspath $(PNR_DIR)/6_final.def) LAYOUT_IMAGE=$(abspath $(PNR_DIR)/6_final_full.png) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/layout_image.tcl
	magick $(PNR_DIR)/6_final_full.png -resize 1000x -colors 16 PNG8:$(PNR_DIR)/6_final.png
	@echo "route-image: wrote $(PNR_DIR)/6_final.png"

# Every setting that the layout's settings files give, as the stock flow reads it
FLOW_SETTINGS_FILES = flow/config.mk flow/route.mk $(filter-out flow/config.mk,$(LAYOUT_CONFIGS))

flow-settings: $(PNR_DIR)/flow_settings.txt

$(PNR_DIR)/flow_settings.txt: $(FLOW_SETTINGS_FILES) $(PNR_TECH)
	@mkdir -p $(PNR_DIR)
	$(PNR_FLOW) $(addprefix print-,$(sort $(shell sed -n 's/^export \([A-Z_0-9]*\).*/\1/p' $(FLOW_SETTINGS_FILES)))) > $@.new
	mv $@.new $@
	@echo "flow-settings: wrote $@ from $(FLOW_SETTINGS_FILES)"

# A copy of the global route log with overflow written into its final report must fail the overflow check.
grt-overflow-negative:
	@test -f $(PNR_LOGS)/5_1_grt.log || { echo "grt-overflow-negative: FAIL no global route log"; exit 1; }
	@sed 's/^Total\(.*\) 0 \/  0 \/  0$$/Total\1 3 \/  1 \/  4/' $(PNR_LOGS)/5_1_grt.log > $(PNR_DIR)/grt_overflow_bad.log
	@if python3 scripts/grt_overflow.py $(PNR_DIR)/grt_overflow_bad.log; then \
		echo "grt-overflow-negative: FAIL the check passed a report with overflow"; exit 1; fi
	@echo "grt-overflow-negative: PASS, the overflow was caught"
