# Four-state reset simulation with poppy

FOURSTATE_DIR = $(BUILD)/fourstate
FOURSTATE_BENCH = tests/fourstate/oce_fourstate_tb.sv

.PHONY: fourstate

# Run the reset bench from an all-X start; poppy exits 1 on $error, and the last line must be the pass line
fourstate:
	@command -v poppy > /dev/null || { echo "fourstate: FAIL poppy is not installed"; exit 1; }
	@mkdir -p $(FOURSTATE_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(FOURSTATE_DIR)/files.f
	@ls tb/macros/*.v >> $(FOURSTATE_DIR)/files.f
	@# The clock gate wrapper instantiates the kit's gate cell, read from the kit where it lies
	@echo "-v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $(FOURSTATE_DIR)/files.f
	@echo "fourstate: poppy sim, top oce_fourstate_tb"
	@poppy sim -f $(FOURSTATE_DIR)/files.f $(FOURSTATE_BENCH) --top oce_fourstate_tb --seed 1 +period_ns=1.176 \
		> $(FOURSTATE_DIR)/fourstate.log 2>&1; status=$$?; \
	grep -E '^cycle|^ERROR|unknown control' $(FOURSTATE_DIR)/fourstate.log; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^$$' $(FOURSTATE_DIR)/fourstate.log | tail -1)" != "FOURSTATE PASS" ]; then \
		echo "fourstate: FAIL (exit $$status), see $(FOURSTATE_DIR)/fourstate.log"; exit 1; fi
	@echo "fourstate: PASS"

.PHONY: bench-fourstate

# Run every testbench run of design.json in poppy, four-state from X
bench-fourstate: SHELL = /bin/bash
bench-fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(FOURSTATE_DIR)/bench_files.f
	@ls tb/macros/*.v >> $(FOURSTATE_DIR)/bench_files.f
	@echo "-v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $(FOURSTATE_DIR)/bench_files.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(FOURSTATE_DIR)/runs.txt
	@test -s $(FOURSTATE_DIR)/runs.txt || { echo "bench-fourstate: FAIL no runs"; exit 1; }
	@failed=0; while read -r run; do \
		log=$(FOURSTATE_DIR)/bench_$$(echo "$$run" | tr -c 'A-Za-z0-9=\n' '_').log; \
		poppy sim -f $(FOURSTATE_DIR)/bench_files.f tb/oce_crypto_pkg.sv tb/oce_endpoint_tb.sv --top oce_endpoint_tb --seed 1 \
			$$run +period_ns=1.176 > $$log 2>&1; status=$$?; \
		last=$$(grep -v '^$$' $$log | tail -1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "bench-fourstate: PASS $$run"; \
		else echo "bench-fourstate: FAIL $$run (exit $$status), see $$log"; failed=1; fi; \
	done < $(FOURSTATE_DIR)/runs.txt; exit $$failed
