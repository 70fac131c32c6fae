# Release 3.1 layout settings: the 64-cycle grade with gated macro clocks
# Only what differs from the 3.0 settings stands here, each with its reason. The 3.0 settings file is read
# first, so the outline, macro placement, key band, pins, supply grid, placement density and the stage margins
# (105, 90 and 50 ps, from the 3.0 correlation record) are those of 3.0.

S64LP_SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(S64LP_SETTINGS_DIR)/../slot64/config.mk

# Clock tree
# Each macro clock pin is driven by its own clock gate in 3.1. The 3.0 hooks take the macro clock pins off the
# tree and hang each on a buffer at the register leaves, and their walk stops at clock gates, so with a gate in
# front of the pin they find no leaf (design review, row M1). The 3.1 hooks take the sixteen gates' clock pins
# off the tree instead, hang each gate one stage above the leaf that 3.0 hangs its macro pin at, and give each
# gate a leaf buffer of its own beside the macro pin, since a gate cell driving a 25 fF macro pin alone breaks
# the 80 ps clock slew limit (row M2). The 3.0 hooks stay as they are for the earlier releases.
export PRE_CTS_TCL = $(S64LP_SETTINGS_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(S64LP_SETTINGS_DIR)/cts_post.tcl
