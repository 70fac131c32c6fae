# GHASH alone with gatesyn, at one digit width

lassign $argv build_dir out_dir digit threads
set libraries [lrange $argv 4 end]
set tech_dir [file join $build_dir tech]
set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]

# Read the libraries and the technology set-up
foreach library $libraries {
    read_liberty $library
}
source [file join $tech_dir tech.tcl]
set_dont_use [lsearch -all -inline -not $dont_use_synthesis *_SL]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
read_lef [file join $lef_dir asap7sc7p5t_28_R_1x_220121a.lef]
read_lef [file join $lef_dir asap7sc7p5t_28_L_1x_220121a.lef]
source [file join $tech_dir layer_rc.tcl]

# Read the unit at the digit width
puts "ghash-synth: reading rtl/oce_ghash.v with DIGIT_WIDTH = $digit"
read_rtl -top oce_ghash -parameter DIGIT_WIDTH=$digit rtl/oce_ghash.v
set_reset_inputs {rst_n}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constrain and build
set_thread_count $threads
read_sdc slot64/ghash_unit.sdc
synthesize

# Write the reports
file mkdir $out_dir
write_netlist [file join $out_dir oce_ghash.v]
report_results > [file join $out_dir results.txt]
report_cell_usage > [file join $out_dir cells.txt]
report_checks -path_count 5 > [file join $out_dir paths.txt]
report_results
