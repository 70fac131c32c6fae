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
