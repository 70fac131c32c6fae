# Release 3.1 measurements: macro strobe duty of the 3.0 copy on the workload, in Verilator and in poppy

BUILD ?= build
MEASURE_DIR = $(BUILD)/slot64_lp_measure
MEASURE_WORK = $(abspath $(MEASURE_DIR))
MEASURE_PROBE = $(CURDIR)/tests/slot64_lp/oce_macro_duty_probe.sv
MEASURE_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MEASURE_RUN = +test=workload +seed=1 +period_ns=1.176

# Sources of the 3.0 copy's bench, from its design file
measure_sources = $$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
	tb/macros/*.v $(MEASURE_PROBE)

.PHONY: s64lp-duty

# Run the workload as the sign-off's power item does, with the duty probe bound into the SRAM wrappers
# The bench draws its stimulus from one generator shared by processes that wake together, so the simulator's
# process order moves the draws. The duty log comes from Verilator with the sign-off's build options and seed,
# and the poppy run beside it shows how far another order moves the figures.
s64lp-duty: SHELL = /bin/bash
s64lp-duty: s64-tree
	@mkdir -p $(MEASURE_WORK)
	@echo "s64lp-duty: building the 3.0 copy's bench with the duty probe"
	@set -o pipefail; cd $(S64_TREE) && verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
		-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
		--top-module oce_endpoint_tb -Mdir $(MEASURE_WORK)/obj -o bench -Irtl -Itb $(measure_sources) \
		-v $(MEASURE_CELLS) > $(MEASURE_WORK)/duty_build.log 2>&1 || \
		{ echo "s64lp-duty: FAIL the bench did not build, see $(MEASURE_WORK)/duty_build.log"; exit 1; }
	@echo "s64lp-duty: running $(MEASURE_RUN)"
	@cd $(S64_TREE) && timeout 600 $(MEASURE_WORK)/obj/bench +verilator+seed+1 $(MEASURE_RUN) > $(MEASURE_WORK)/duty.log 2>&1; \
		grep -q '^BENCH PASS' $(MEASURE_WORK)/duty.log && ! grep -q 'BENCH FAIL' $(MEASURE_WORK)/duty.log || \
		{ echo "s64lp-duty: FAIL the workload run did not pass, see $(MEASURE_WORK)/duty.log"; exit 1; }
	@test $$(grep -c '^MACRO_DUTY' $(MEASURE_WORK)/duty.log) = 16 || \
		{ echo "s64lp-duty: FAIL the probe did not report 16 macro clock pins"; exit 1; }
	@echo "s64lp-duty: the same run in poppy"
	@cd $(S64_TREE) && timeout 600 poppy sim $(measure_sources) -v $(MEASURE_CELLS) --top oce_endpoint_tb --seed 1 \
		$(MEASURE_RUN) > $(MEASURE_WORK)/duty_poppy.log 2>&1; \
		grep -q '^BENCH PASS' $(MEASURE_WORK)/duty_poppy.log || \
		{ echo "s64lp-duty: FAIL the poppy run did not pass, see $(MEASURE_WORK)/duty_poppy.log"; exit 1; }
	@paste <(grep '^MACRO_DUTY' $(MEASURE_WORK)/duty.log | awk '{print $$2, $$4, $$8}') \
		<(grep '^MACRO_DUTY' $(MEASURE_WORK)/duty_poppy.log | awk '{print $$8}') | \
		sed 's/^oce_endpoint_tb\.dut\./  /; s/\.u_[a-z]*_duty / /' | awk '{printf "  %-8s %-5s asserted %5d of 3841, poppy %5d\n", $$1, $$2, $$3, $$4}'
	@echo "s64lp-duty: PASS wrote $(MEASURE_WORK)/duty.log and duty_poppy.log"
