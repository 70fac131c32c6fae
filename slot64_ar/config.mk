# Release 3.2 layout settings: the 64-cycle grade with recovered hold repair
# Only what differs from the 3.1 settings stands here, each with its reason. The 3.1 settings file is read first,
# so the outline, macro placement, key band, pins, supply grid, placement density, setup stage margins and the
# macro clock gates with their leaf buffers are those of 3.1.

S64AR_SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(S64AR_SETTINGS_DIR)/../slot64_lp/config.mk

# Cell lists
# The technology set-up's don't-use list reaches the flow only from make's command line, because the stock
# platform settings are read after these and overwrite DONT_USE_CELLS with their own list, which bars the hold
# buffers HB1xp67 to HB4xp67 (design review, row H1). The 3.2 make rules give it there. The stock floorplan and
# detailed placement stages set no list of their own before they resize cells, so the 3.2 hooks of those
# stages set it.
export OCE_FLOORPLAN_PRE_TCL := $(PRE_FLOORPLAN_TCL)
export PRE_FLOORPLAN_TCL = $(S64AR_SETTINGS_DIR)/floorplan_pre.tcl
export PRE_DETAIL_PLACE_TCL = $(S64AR_SETTINGS_DIR)/place_pre.tcl

# Global placement
# The registers keep their floorplan size through timing-driven global placement, as the stock list kept the
# scan cells in 3.1, so that the tree is built for the clock pins of the registers it will drive.
export PRE_GLOBAL_PLACE_TCL = $(S64AR_SETTINGS_DIR)/place_gp_pre.tcl

# Clock tree
# The tree is prepared as in 3.1. The 3.2 tree hook hangs the macro clock gates as 3.1 does, stitches the scan
# chains again by clock leaf before the tree stage's repair, and repairs hold with the hold buffers alone.
export PRE_CTS_TCL = $(S64AR_SETTINGS_DIR)/../slot64_lp/cts_pre.tcl
export POST_CTS_TCL = $(S64AR_SETTINGS_DIR)/cts_post.tcl

# Global route
# The stage's own setup margin and layer settings are those of 3.1. Its hook repairs hold with the hold buffers
# alone, at the global-route hold margin.
export OCE_GLOBAL_ROUTE_TCL := $(PRE_GLOBAL_ROUTE_TCL)
export PRE_GLOBAL_ROUTE_TCL = $(S64AR_SETTINGS_DIR)/global_route.tcl

# Hold margins and the hold-buffer list
include $(S64AR_SETTINGS_DIR)/hold.mk
