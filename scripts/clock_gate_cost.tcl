# Power of one macro clock gate at the typical corner

foreach name {LIBERTY OUTPUT PERIOD_PS SLEW_PS} {
    if {![info exists ::env($name)]} {
        puts "clock_gate_cost: FAIL $name is not set"
        exit 1
    }
}
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}

# Write the gate with its leaf buffer and a macro clock pin's load
set netlist [file rootname $::env(OUTPUT)].v
set channel [open $netlist w]
puts $channel "module macro_clock_gate (input clk, input enable, output gated);"
puts $channel "  wire gate_out;"
puts $channel "  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gate_out));"
puts $channel "  BUFx12_ASAP7_75t_R u_leaf (.A(gate_out), .Y(gated));"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design macro_clock_gate

# Clock the gate at the core period, in the libraries' own units (ps, fF)
create_clock -name clk -period $::env(PERIOD_PS) [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_transition $::env(SLEW_PS) [get_ports {clk enable}]
set_load 25 [get_ports gated]

# Report the gate held shut and held open, with its clock pin toggling every cycle
# The gated clock's activity is set by hand, because the gate's output has no function that could carry the
# enable's value to it.
set channel [open $::env(OUTPUT) w]
puts $channel "enable\tgate_internal_w\tgate_switching_w\tgate_leakage_w\tgate_total_w\tleaf_total_w\tgate_clock_pin_ff\tleaf_input_pin_ff"
set gate_pin [get_property [get_lib_pins ICGx1_ASAP7_75t_R/CLK] capacitance]
set leaf_pin [get_property [get_lib_pins BUFx12_ASAP7_75t_R/A] capacitance]
foreach enable {0 1} {
    set_power_activity -pins [get_pins u_gate/ENA] -activity 0 -duty $enable
    set_power_activity -pins [get_pins u_gate/GCLK] -activity [expr {2 * $enable}] -duty [expr {0.5 * $enable}]
    lassign [sta::instance_power [get_cells u_gate] [sta::cmd_scene]] internal switching leakage total
    set leaf [lindex [sta::instance_power [get_cells u_leaf] [sta::cmd_scene]] 3]
    puts $channel [join [list $enable $internal $switching $leakage $total $leaf $gate_pin $leaf_pin] \t]
    puts [format "clock_gate_cost: enable held at %d, gate %.3f uW (internal %.3f, switching %.3f, leakage %.4f), leaf buffer %.3f uW" \
        $enable [expr {$total * 1e6}] [expr {$internal * 1e6}] [expr {$switching * 1e6}] [expr {$leakage * 1e6}] \
        [expr {$leaf * 1e6}]]
}
close $channel
puts "clock_gate_cost: wrote $::env(OUTPUT)"
