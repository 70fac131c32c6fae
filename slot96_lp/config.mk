# Release 2.1 layout settings: the 96-cycle grade with clock gates
# Only what differs from the 2.0 settings stands here, each with its reason. The 2.0 settings file is read
# first, so the die, core, pins, macros and supply grid are those of 2.0.

LP_SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(LP_SETTINGS_DIR)/../slot96/config.mk

# Placement
# Cells are downsized and swapped to a higher threshold voltage for power once, after detailed placement and
# under the placement margin, before the placement checks record the stage's slack. No later stage trades
# slack for power, because the stage-slack correlation reads each stage's shift to the final layout.
export OCE_PLACE_CHECK_TCL := $(POST_DETAIL_PLACE_TCL)
export POST_DETAIL_PLACE_TCL = $(LP_SETTINGS_DIR)/place_power.tcl
