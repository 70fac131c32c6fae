# Hold buffer removal on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REMOVAL_START_ODB)
read_sdc $::env(REMOVAL_START_SDC)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Find the buffer and its one load
set buffer [$block findInst $::env(REMOVAL_BUFFER)]
if {$buffer eq "NULL"} {
    puts "hold_buffer_removal: FAIL no instance $::env(REMOVAL_BUFFER)"
    exit 1
}
set input_net [[$buffer findITerm A] getNet]
set output_net [[$buffer findITerm Y] getNet]
set loads {}
foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
        lappend loads $iterm
    }
}
set driver [$input_net getFirstOutput]
if {[llength $loads] != 1 || [llength [$output_net getBTerms]] > 0 || $driver eq "NULL" ||
        [string match hold* [[$driver getInst] getName]]} {
    puts "hold_buffer_removal: FAIL $::env(REMOVAL_BUFFER) is not the only hold buffer before a single load"
    exit 1
}
set load [lindex $loads 0]
set endpoint "[[$load getInst] getName]/[[$load getMTerm] getName]"
puts "hold_buffer_removal: removing $::env(REMOVAL_BUFFER) ([[$buffer getMaster] getName]) between\
    [[$driver getInst] getName]/[[$driver getMTerm] getName] and $endpoint"

# Start an incremental global route
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Join the load to the driver's net and remove the buffer
$load disconnect
odb::dbInst_destroy $buffer
odb::dbNet_destroy $output_net
$load connect $input_net
set wire [$input_net getWire]
if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
}

# Route the joined net again
global_route -end_incremental
detailed_route -or_seed 1 -verbose 1
write_db $::env(REMOVAL_OUT_ODB)
write_def $::env(REMOVAL_OUT_DEF)
puts "hold_buffer_removal: wrote $::env(REMOVAL_OUT_DEF) with $endpoint on [$input_net getName]"
