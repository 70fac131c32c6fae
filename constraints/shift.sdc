# Scan shift mode constraints

# Shift runs with test mode and the scan enable asserted.
set_case_analysis 1 [get_ports {test_mode scan_en}]

source /opt/signoff/sdc.tcl

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Clock-path slew
# The same tree carries scan_clk, so it keeps the functional mode's 80 ps limit.
set_max_transition -clock_path 80 [get_clocks scan_clk]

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

# Ports
# In test mode the domains follow the test guard, and the reset pins reach only the synchronizers' first two
# stages, which test_mode holds in reset. The tester drives them like any other input on scan_clk.
set on_scan_clk [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$on_scan_clk -max 2500 $inputs
set_input_delay {*}$on_scan_clk -min 0 $inputs
set_output_delay {*}$on_scan_clk -max 2500 $outputs
set_output_delay {*}$on_scan_clk -min 0 $outputs
