# Nelson-OCE endpoint layout settings

OCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OCE_BUILD ?= $(OCE_ROOT)/build

export DESIGN_NAME = oce_endpoint
export DESIGN_NICKNAME = oce_endpoint
export PLATFORM = asap7

# Libraries
# RVT comes first, so flip-flops, tie cells and clock buffers are RVT. LVT comes from synthesis, and SLVT is
# offered to timing repair. The placement checks hold the SLVT share to 35% of the cells.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeregfile_64x64 fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Technology set-up
# The cell lists, layer values and stage margins come from the technology set-up in the build folder.
-include $(OCE_BUILD)/tech/tech.mk
ifneq ($(TECH_DONT_USE),)
export DONT_USE_CELLS = $(TECH_DONT_USE)
export LAYER_PARASITICS_FILE = $(TECH_LAYER_RC)
export SETUP_SLACK_MARGIN = $(TECH_SETUP_MARGIN_PLACE)
endif

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(OCE_BUILD)/synth/oce_endpoint.v
export SDC_FILE ?= $(OCE_ROOT)/constraints/oce_endpoint.sdc

# Floorplan
# The core and the die are both 2:1, the core at 52% utilization of cells and macros after the scan swap.
# The core's sides are whole sites (0.054 um) and rows (0.27 um). A margin of 2.16 um above and below keeps
# the edge pins clear of the rows, and the east and west margins are twice that to keep the die 2:1.
export CORE_AREA ?= 4.32 2.16 266.76 133.38
export DIE_AREA ?= 0 0 271.08 135.54
export POST_FLOORPLAN_TCL = $(OCE_ROOT)/flow/floorplan.tcl
export REMOVE_ABC_BUFFERS = 0

# Scan
# The chains are stitched after global placement. The test guard and the reset synchronizers stay out of them.
# A scanned synchronizer stage would hold shifted data as test mode ends, so the domain would run for up to
# three cycles on scrambled state before the reset from the held synchronizer reached it.
export SCAN_CHAINS = 8
export SCAN_ENABLE_NET = scan_en_int
export SCAN_EXCLUDE = u_test_guard.* u_core_reset.* u_axi_reset.*
export SCAN_NO_TAIL = u_core_reset.* u_axi_reset.*

# Macros
# Rows stop 2.16 um short of a macro's sides, where its pins are, and 1.08 um short of its top and bottom.
# The macro script leaves at least 19 um between macros side by side, so every row segment beside a macro
# is over 14 um long and gets its own taps.
export MACRO_PLACEMENT_TCL = $(OCE_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 2.16 1.08

# Pins
# The pins are placed after the macros, because the south pins run clear of the reorder data buffer.
export POST_MACRO_PLACE_TCL = $(OCE_ROOT)/flow/pins.tcl

# Power grid
export PDN_TCL = $(OCE_ROOT)/flow/pdn.tcl

# Placement
# Port buffers are RVT, so the SLVT share is left to timing repair. The scan ports get the same buffer
# when the chains are stitched. A target density of 0.60 left one gcell edge over capacity by one track beside
# the key stores' and staging buffers' pin edges after the reset synchronizers grew by two flip-flops, and
# 0.56 routes with no overflow.
export PLACE_DENSITY = 0.56
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R
export BUFFER_PORTS_ARGS = -buffer_cell $(PORT_BUFFER_CELL)
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(OCE_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(OCE_ROOT)/flow/check_place.tcl

# Routing layers
# Signals use M2 to M7. M8 and M9 carry the supply mesh.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Run
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1

# Clock tree and routing
include $(OCE_ROOT)/flow/route.mk
