# Top-level testbench

BENCH_DIR = $(BUILD)/bench

.PHONY: bench

# Build the testbench in Verilator and run every entry of the run list in design.json
bench:
	tb/run_bench.sh $(BENCH_DIR)
