# Floorplan and placement with laypnr

BUILD ?= build
PNR_DIR = $(BUILD)/pnr
PNR_WORK = $(abspath $(PNR_DIR))
PNR_RESULTS = $(PNR_WORK)/results/asap7/oce_endpoint/base
PNR_LOGS = $(PNR_WORK)/logs/asap7/oce_endpoint/base
PNR_REPORTS = $(PNR_WORK)/reports/asap7/oce_endpoint/base
PNR_NETLIST ?= $(BUILD)/synth/oce_endpoint.v
PNR_SDC ?= constraints/oce_endpoint.sdc
PNR_TECH ?= $(BUILD)/tech/tech.tcl
LAYPNR ?= /usr/local/bin/laypnr
LAYOUT_SCRIPTS = flow/config.mk $(wildcard flow/*.tcl)

# The stock flow runs on laypnr from the synthesized netlist. Its own synthesis stays out of date on
# purpose (-o), so it never runs.
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(PNR_WORK) OCE_BUILD=$(abspath $(BUILD)) OPENROAD_EXE=$(LAYPNR) \
	SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) SDC_FILE=$(abspath $(PNR_SDC)) \
	-o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

# A constraint that matches nothing leaves one of these warnings in the log of the step that reads the SDC.
SDC_UNMATCHED = STA-0349|STA-0351|STA-0361|STA-0363|STA-0366|STA-0471|STA-0473

.PHONY: floorplan place check-floorplan place-image

floorplan: $(PNR_DIR)/2_floorplan.def

place: $(PNR_DIR)/3_place.def

$(PNR_DIR)/2_floorplan.def: $(PNR_NETLIST) $(PNR_SDC) $(PNR_TECH) $(LAYOUT_SCRIPTS)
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

check-floorplan: $(PNR_DIR)/2_floorplan.def $(PNR_DIR)/3_place.def
	CHECK_DEF=$(abspath $(PNR_DIR)/2_floorplan.def) CHECK_STAGE=floorplan LAYOUT_CONFIG=$(abspath flow/config.mk) \
		$(LAYPNR) -exit scripts/check_floorplan.tcl
	CHECK_DEF=$(abspath $(PNR_DIR)/3_place.def) CHECK_STAGE=place LAYOUT_CONFIG=$(abspath flow/config.mk) \
		$(LAYPNR) -exit scripts/check_floorplan.tcl

# The picture is drawn large enough to show the cells, then reduced to 16 colours to stay small.
place-image: $(PNR_DIR)/3_place.def
	LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $(PNR_DIR)/3_place_full.png) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/layout_image.tcl
	magick $(PNR_DIR)/3_place_full.png -resize 1000x -colors 16 PNG8:$(PNR_DIR)/3_place.png
	@echo "place-image: wrote $(PNR_DIR)/3_place.png"
