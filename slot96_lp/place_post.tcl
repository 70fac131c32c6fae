# Detailed placement hook

set block [ord::get_db_block]

# Rename the nets that carry a port's name but not its port
# The scan stitch moves each scan output from the RTL's tie-off onto its chain, and the tie net keeps the
# port's name. Where the tie also feeds a constant register input, as in the gated commit captures, a netlist
# written from the DEF joins that net to the port, which then has two drivers.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$bterm getNet] eq $net} {
        continue
    }
    set new_name "[regsub -all {[\[\]]} $name _]tie"
    if {[$block findNet $new_name] ne "NULL"} {
        error "place_post: cannot rename $name to $new_name, which exists"
    }
    $net rename $new_name
    puts "place_post: renamed net $name, which is not on its port, to $new_name"
}

# Recover power on the paths with slack
# The repair keeps the placement margin on every path, and takes itself back where the placement misses it.
estimate_parasitics -placement
report_power -corner slow > $::env(REPORTS_DIR)/3_place_power_before.rpt
repair_timing -recover_power 100 -setup_margin $::env(OCE_SETUP_MARGIN_PLACE)

# Legalize the resized cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_power -corner slow > $::env(REPORTS_DIR)/3_place_power_after.rpt
foreach report {3_place_power_before.rpt 3_place_power_after.rpt} {
    set file [open $::env(REPORTS_DIR)/$report]
    foreach line [split [read $file] \n] {
        if {[string match Total* $line]} {
            puts "place_post: $report $line"
        }
    }
    close $file
}

# Placement checks
source $::env(OCE_PLACE_CHECK_TCL)
