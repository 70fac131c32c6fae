# Release 2.0 layout settings: the 96-cycle grade at two round units
# Only what differs from the 1.0 settings stands here, each with its reason. The 1.0 settings file is read
# after these and sets the rest; its die and core use ?=, so the values here stand.

# Floorplan
# The outline is derived by the plan's Outline method from the two-unit netlist after the scan swap: cells of
# 11,792 um2 and macros of 7,326 um2 at 52% give 36,765 um2 of core. At 2:1 that is 135.58 um tall, rounded to
# 502 rows of 0.27 um (135.54 um), and 5,020 sites of 0.054 um wide (271.08 um). The die keeps the 1.0 margins,
# 2.16 um above and below and 4.32 um east and west, so it stays exactly 2:1: 279.72 x 139.86 um.
export CORE_AREA = 4.32 2.16 275.40 137.70
export DIE_AREA = 0 0 279.72 139.86

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk
