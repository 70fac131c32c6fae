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
