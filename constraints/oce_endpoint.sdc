# Nelson-OCE endpoint constraints

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock
# The divider's clock gate opens on alternate clk cycles, so axi_clk is high for the first half of one clk cycle
# in two. It is declared on the output of the only clock gate inside u_clock_divider.
set divider_gate [get_cells -filter "ref_name =~ ICG*" u_clock_divider*]
set divider_output [get_pins -of_objects $divider_gate -filter "direction == output"]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $divider_output
set_clock_uncertainty -setup 35 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Clock-path slew
# The flip-flops' clock pins are characterized from 5 to 320 ps of slew and the SRAMs' from 9 to 227 ps. The
# limit is the flip-flop tables' 80 ps breakpoint, above which their clock-to-output and checks are read
# between points 80 ps apart, and it lies well inside the SRAMs' range.
set_max_transition -clock_path 80 [get_clocks {clk axi_clk}]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have only a typical view, so their delays take 10% instead of 5%.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers
set on_clk [at_mean_arrival clk]
set on_axi_clk [at_mean_arrival axi_clk]

# Link adapter
set link_inputs [get_ports {link_rx_data[*] link_rx_valid link_rx_last link_tx_ready}]
set link_outputs [get_ports {link_rx_ready link_tx_data[*] link_tx_valid link_tx_last}]
set_input_delay {*}$on_clk -max 470 $link_inputs
set_input_delay {*}$on_clk -min 0 $link_inputs
set_output_delay {*}$on_clk -max 470 $link_outputs
set_output_delay {*}$on_clk -min 0 $link_outputs

# DRAM controller
set memory_inputs [get_ports {mc_cmd_ready mc_wdata_ready mc_rdata[*] mc_rdata_tag[*] mc_rdata_valid mc_rdata_last}]
set memory_outputs [get_ports {mc_cmd_data[*] mc_cmd_valid mc_wdata[*] mc_wdata_valid mc_wdata_last mc_rdata_ready}]
set_input_delay {*}$on_clk -max 590 $memory_inputs
set_input_delay {*}$on_clk -min 0 $memory_inputs
set_output_delay {*}$on_clk -max 590 $memory_outputs
set_output_delay {*}$on_clk -min 0 $memory_outputs

# AXI4-Lite slave
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$on_axi_clk -max 1180 $axil_inputs
set_input_delay {*}$on_axi_clk -min 0 $axil_inputs
set_output_delay {*}$on_axi_clk -max 1180 $axil_outputs
set_output_delay {*}$on_axi_clk -min 0 $axil_outputs

# Interrupt and divider phase
set status_outputs [get_ports {irq axi_clk_phase}]
set_output_delay {*}$on_clk -max 470 $status_outputs
set_output_delay {*}$on_clk -min 0 $status_outputs

# Test ports
# test_mode and scan_en stay free here, so that the layout repairs hold on the shift paths too.
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$on_clk -max 470 $test_inputs
set_input_delay {*}$on_clk -min 0 $test_inputs
set_output_delay {*}$on_clk -max 470 $test_outputs
set_output_delay {*}$on_clk -min 0 $test_outputs

# Resets
set resets [get_ports {rst_n axi_rst_n}]

# Both resets are asserted asynchronously and released through the reset synchronizers. Their paths are bounded
# to one clk period from the pin, whatever the tree's latency, and take no hold check.
set_max_delay 1176 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
