# Release 3.0 layout settings: the 64-cycle grade at three round units
# Only what differs from the 2.1 settings stands here, each with its reason. The 2.1 settings file is read
# first, so the hooks, pins, supply grid and placement density are those of 2.1.

S64_SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(S64_SETTINGS_DIR)/../slot96_lp/config.mk

# Floorplan
# Provisional outline from the plan's estimate of 40,500 um2 of core, until the 3.0 netlist is final.
export CORE_AREA = 4.32 2.16 288.90 144.45
export DIE_AREA = 0 0 293.22 146.61

# Macros
# The key band holds three round units between the key stores' pin edges.
export MACRO_PLACEMENT_TCL = $(S64_SETTINGS_DIR)/macros.tcl
export OCE_KEY_BAND ?= 110

# Stage margins
# The 3.0 margins are derived from 3.0 layouts built at candidate margins (3.0 correlation record). The
# candidates are built by giving these on make's command line, each in a build folder of its own.
S64_MARGIN_PLACE ?= $(TECH_SETUP_MARGIN_PLACE)
S64_MARGIN_CTS ?= $(TECH_SETUP_MARGIN_CTS)
S64_MARGIN_GRT ?= $(TECH_SETUP_MARGIN_GRT)
export SETUP_SLACK_MARGIN = $(S64_MARGIN_PLACE)
export OCE_SETUP_MARGIN_PLACE = $(S64_MARGIN_PLACE)
export OCE_SETUP_MARGIN_CTS = $(S64_MARGIN_CTS)
export OCE_SETUP_MARGIN_GRT = $(S64_MARGIN_GRT)
