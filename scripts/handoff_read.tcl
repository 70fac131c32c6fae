# Hand-off read-back

set folder $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# Read the kit's cells of one corner and the macros' typical views
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain -directory $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        if {![llength $found]} {
            puts "handoff_read: FAIL no $group $vt library at $corner"
            exit 1
        }
        read_liberty [lindex $found end]
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty [file join $lib_dir $macro.lib]
}

# Read the package's netlist, constraints and parasitics
read_verilog [file join $folder oce_endpoint.v]
link_design oce_endpoint
puts "handoff_read: reading oce_endpoint_$mode.sdc at $corner"
read_sdc [file join $folder oce_endpoint_$mode.sdc]
puts "handoff_read: reading oce_endpoint.spef"
read_spef [file join $folder oce_endpoint.spef]
puts "handoff_read: read [llength [get_cells *]] cells and [llength [all_clocks]] clocks"

# Count the timing paths between a port and a SRAM macro
# A port arc that passed through a macro would rest on the macros' typical-only views.
set macros [get_cells -filter "ref_name =~ fake*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set into [find_timing_paths -from [all_inputs -no_clocks] -to $macro_inputs -group_path_count 100000 -endpoint_path_count 1]
set out_of [find_timing_paths -from $macros -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1]
puts "handoff_read: [llength $macros] macros, [expr {[llength $into] + [llength $out_of]}] port paths through a macro"
