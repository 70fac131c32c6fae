# Release 3.0 layout settings: the 64-cycle grade at three round units
# Only what differs from the 2.1 settings stands here, each with its reason. The 2.1 settings file is read
# first, so the hooks, pins, supply grid and placement density are those of 2.1.

S64_SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(S64_SETTINGS_DIR)/../slot96_lp/config.mk

# Floorplan
# The outline is derived by the plan's Outline method from the 3.0 netlist after the scan swap: cells of
# 13,268 um2 and macros of 7,326 um2 at 52% give 39,604 um2 of core. At 2:1 that is 140.72 um tall, rounded to
# 521 rows of 0.27 um (140.67 um), and 5,210 sites of 0.054 um wide (281.34 um), which starts at 52.0%. The
# die keeps the 1.0 margins, 2.16 um above and below and 4.32 um east and west, so it stays exactly 2:1:
# 289.98 x 144.99 um, 42,044 um2.
export CORE_AREA = 4.32 2.16 285.66 142.83
export DIE_AREA = 0 0 289.98 144.99

# Macros
# The key band holds three round units between the key stores' pin edges, so it is wider than the 110 um of
# 1.x and 2.x. At 110 um the three units crowded the 43 um between the stores and placement missed the path
# from the engine's block register to a unit's state by 117 ps. At 130 um (63 um between the stores) the units'
# registers centre 17 um from the west store's pins and 46 um from the east one's, and global routing ends with
# 74.6 ps of setup slack and no overflow. At 150 um global routing ended at 63.4 ps, with the units 65 um from
# the east store (3.0 layout record).
export MACRO_PLACEMENT_TCL = $(S64_SETTINGS_DIR)/macros.tcl
export OCE_KEY_BAND ?= 130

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
