# Release 2.1 layout settings: the 96-cycle grade with clock gates
# Only what differs from the 2.0 settings stands here, each with its reason. The 2.0 settings file is read
# first, so the die, core, pins, macros and supply grid are those of 2.0.

LP_SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(LP_SETTINGS_DIR)/../slot96/config.mk

# Floorplan
# The clock gates' test-input net is kept whole through the floorplan's timing repair and freed for the scan
# swap, which recognizes the scan enable by its driver. A netlist whose repaired net left no such copy
# stopped the flow there.
export PRE_FLOORPLAN_TCL = $(LP_SETTINGS_DIR)/floorplan_pre.tcl
export OCE_FLOORPLAN_TCL := $(POST_FLOORPLAN_TCL)
export POST_FLOORPLAN_TCL = $(LP_SETTINGS_DIR)/floorplan_post.tcl

# Placement
# The gates take the hold multiplexers out, so the placer sees 39.1% of the free area filled where 2.0 had
# 43.3%. At 2.0's target density of 0.56 the cells then gathered more tightly than in 2.0, and one M3 gcell
# edge at the pin edge of the receive staging buffer u_stage1 was one track over capacity after global
# routing. The target keeps 2.0's ratio of density to fill: 0.56 x 39.1 / 43.3 = 0.51.
export PLACE_DENSITY = 0.51

# After detailed placement, a hook renames the tie nets that the scan stitch leaves with a scan output's name,
# and recovers power once: cells are downsized and swapped to a higher threshold voltage under the placement
# margin, before the placement checks record the stage's slack. No later stage trades slack for power,
# because the stage-slack correlation reads each stage's shift to the final layout. The stock flow clears
# SETUP_SLACK_MARGIN by then, so the margin travels under a name of its own.
export OCE_PLACE_CHECK_TCL := $(POST_DETAIL_PLACE_TCL)
export OCE_SETUP_MARGIN_PLACE = $(TECH_SETUP_MARGIN_PLACE)
export POST_DETAIL_PLACE_TCL = $(LP_SETTINGS_DIR)/place_post.tcl
