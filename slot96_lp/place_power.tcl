# Power recovery at placement

# Recover power on the paths with slack
# The repair keeps the placement margin on every path, so the later stages start where 2.0 did.
estimate_parasitics -placement
report_power -corner slow > $::env(REPORTS_DIR)/3_place_power_before.rpt
repair_timing -recover_power 100 -setup_margin $::env(OCE_SETUP_MARGIN_PLACE)

# Legalize the resized cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_power -corner slow > $::env(REPORTS_DIR)/3_place_power_after.rpt
puts "place_power: total power before and after the recovery, slow corner"
foreach report {3_place_power_before.rpt 3_place_power_after.rpt} {
    set file [open $::env(REPORTS_DIR)/$report]
    foreach line [split [read $file] \n] {
        if {[string match Total* $line]} {
            puts "place_power: $report $line"
        }
    }
    close $file
}

# Placement checks
source $::env(OCE_PLACE_CHECK_TCL)
