# Synthesis of oce_endpoint with gatesyn

lassign $argv build_dir round_units threads
set libraries [lrange $argv 3 end]
set tech_dir [file join $build_dir tech]
set out_dir [file join $build_dir synth]
set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]

# Read the libraries in the order given
# The make include lists the slow corner with RVT first, which sets the units, and the macros last, whose units
# are ns. Synthesis gets RVT and LVT. SLVT is left to timing repair in the layout, which keeps it under 35% of
# instances.
puts "synth: reading [llength $libraries] libraries"
foreach library $libraries {
    read_liberty $library
}

# Bar the cells of the technology set-up
# SLVT names are dropped from the list because no SLVT library is read here.
source [file join $tech_dir tech.tcl]
set_dont_use [lsearch -all -inline -not $dont_use_synthesis *_SL]

# Read the layout views and wire values
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
read_lef [file join $lef_dir asap7sc7p5t_28_R_1x_220121a.lef]
read_lef [file join $lef_dir asap7sc7p5t_28_L_1x_220121a.lef]
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    read_lef [file join $lef_dir $macro.lef]
}
source [file join $tech_dir layer_rc.tcl]

# Read the RTL
puts "synth: reading the RTL with ROUND_UNITS = $round_units"
read_rtl -top oce_endpoint -parameter ROUND_UNITS=$round_units [lsort [glob rtl/*.v]]

# Keep every register of the RTL under its own name and polarity
set_reset_inputs {rst_n axi_rst_n}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constrain and build
set_thread_count $threads
read_sdc -read_dir /opt/signoff constraints/oce_endpoint.sdc
puts "synth: synthesizing on $threads threads"
file delete -force [file join $out_dir stages]
synthesize -stages [file join $out_dir stages]

# Write the netlist and reports
write_netlist [file join $out_dir oce_endpoint.v]
report_results > [file join $out_dir results.txt]
report_cell_usage > [file join $out_dir cells.txt]
report_checks -path_count 20 > [file join $out_dir paths.txt]
report_estimate -path_count 4 > [file join $out_dir estimate.txt]
report_results
puts "synth: wrote [file join $out_dir oce_endpoint.v]"
