# Release 3.2.1 layout settings: the 3.2 settings with hold repaired last at global route
# Only what differs from the 3.2 settings stands here, with its reason.

S64HR_SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(S64HR_SETTINGS_DIR)/../slot64_ar/config.mk

# Global route
# The 3.2 hook repairs slew and capacitance after its hold repair, and that repair may size a hold buffer to a
# faster cell with nothing after it to repair hold again. The 3.2.1 hook repairs hold once more at the end.
export OCE_AR_GLOBAL_ROUTE_TCL := $(PRE_GLOBAL_ROUTE_TCL)
export PRE_GLOBAL_ROUTE_TCL = $(S64HR_SETTINGS_DIR)/global_route.tcl

# Clock tree
# The 3.2 tree hook runs first. The 3.2.1 hook then splits a tree net whose sinks read over 75 ps of slew at SS,
# because with the 3.2.1 placement the 3.2 hook hung four macro clock gates' input buffers on one tree net,
# whose sinks then read up to 85 ps against the constraints' 80 ps clock slew limit.
export POST_CTS_TCL = $(S64HR_SETTINGS_DIR)/cts_post.tcl
export OCE_CLOCK_TREE_BUFFERS = $(CLOCK_TREE_BUFFERS)
