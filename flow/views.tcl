# Hand-off views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source $::env(LAYER_PARASITICS_FILE)
set views_dir $::env(VIEWS_DIR)

# Annotate each loaded corner
# The kit has one extraction corner, so every timing corner reads the same SPEF.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(VIEWS_SPEF)
}

# Write the timing view of the loaded corner
# Each corner is written in a session of its own. With both corners loaded, the fast view takes the slow
# clock-to-output times, which would hide hold misses at the next level. The mean clock arrival at the
# registers is kept beside the view, because the port budgets count from it.
if {$::env(VIEWS_KIND) eq "timing"} {
    set corner [lindex $::env(CORNERS) 0]
    write_timing_model -library_name oce_endpoint_$corner -corner $corner $views_dir/oce_endpoint_$corner.lib
    set channel [open $views_dir/oce_endpoint_$corner.arrival w]
    foreach clock {clk axi_clk} {
        puts $channel [format "%s %.2f" $clock [mean_clock_arrival $clock]]
    }
    close $channel
    puts "views: wrote oce_endpoint_$corner.lib and oce_endpoint_$corner.arrival"
    exit
}

# Write the constraints of one mode
# Both corners are loaded, so the reference pin that stands for the mean clock arrival suits each of them.
# The driving cell loses its library name, which belongs to the slow corner alone, so the file reads in a
# session of either corner.
if {$::env(VIEWS_KIND) eq "constraints"} {
    set mode $::env(VIEWS_MODE)
    set written $views_dir/oce_endpoint_$mode.written.sdc
    write_sdc -no_timestamp $written
    set channel [open $written r]
    set text [read $channel]
    close $channel
    regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
    set channel [open $views_dir/oce_endpoint_$mode.sdc w]
    puts -nonewline $channel $text
    close $channel
    file delete $written
    puts "views: wrote oce_endpoint_$mode.sdc"
    exit
}

# Write the abstract and the netlist
write_abstract_lef -bloat_occupied_layers $views_dir/oce_endpoint.lef
write_verilog -remove_cells [find_physical_only_masters] $views_dir/oce_endpoint.v
puts "views: wrote oce_endpoint.lef and oce_endpoint.v"
