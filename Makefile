# Nelson-OCE endpoint build

BUILD ?= build
ROUND_UNITS ?= 2

.PHONY: all help
all: help

help:
	@echo "targets: synth eqcheck floorplan place check-floorplan bench fourstate model signoff ci"

-include tools/synth.mk
-include tools/pnr.mk
-include tools/fourstate.mk
-include tb/bench.mk
