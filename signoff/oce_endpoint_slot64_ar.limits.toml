# Nelson-OCE endpoint, 64-cycle grade with gated macro clocks and recovered hold repair: the specification's limits and goals
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.176

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets by interface, ahead of each mode's default
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "mc_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Macro power for the IR-drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeregfile_64x64 = 1.0

# Throughput at three round units, a 64-cycle slot
[[goal]]
figure = "bench_packet_cycles"
max = 64

# Cell area 363 um2 below the gated grade's 15,063 um2, about 40% of the 911 um2 of its hold buffers
[[goal]]
figure = "cell_area_um2"
max = 14700

# Power on the workload no worse than the gated grade's 40.34 mW
[[goal]]
figure = "power_mw"
max = 40.4

# Outline no larger than the gated grade's own
[[goal]]
figure = "die_area_um2"
max = 42045
