# Hand-off views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(VIEWS_SPEF)
set views_dir $::env(VIEWS_DIR)

# Write the timing view of the loaded corner
# Each corner is written in a session of its own. With both corners loaded, the fast view takes the slow
# clock-to-output times, which would hide hold misses at the next level.
if {$::env(VIEWS_KIND) eq "timing"} {
    set corner [lindex $::env(CORNERS) 0]
    write_timing_model -library_name oce_endpoint_$corner -corner $corner $views_dir/oce_endpoint_$corner.lib
    puts "views: wrote oce_endpoint_$corner.lib"
    exit
}

# Write the abstract, netlist and constraints
write_abstract_lef -bloat_occupied_layers $views_dir/oce_endpoint.lef
write_verilog -remove_cells [find_physical_only_masters] $views_dir/oce_endpoint.v
write_sdc $views_dir/oce_endpoint.sdc
puts "views: wrote oce_endpoint.lef, oce_endpoint.v and oce_endpoint.sdc"
