# GHASH alone, for the digit comparison of the 3.0 synthesis record

# Clock
# The core clock with the sign-off uncertainty and derates of the endpoint's constraints
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Ports
# The unit's ports face registers of the transmit and receive paths. A quarter of the cycle on each side
# keeps the port paths out of the way of the digit step, which runs register to register.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay 300 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 300 -clock clk [all_outputs]
