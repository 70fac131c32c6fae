# Release 3.0 layout settings: the 64-cycle grade at three round units
# Only what differs from the 2.1 settings stands here, each with its reason. The 2.1 settings file is read
# first, so the hooks, pins and supply grid are those of 2.1.

S64_SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(S64_SETTINGS_DIR)/../slot96_lp/config.mk
