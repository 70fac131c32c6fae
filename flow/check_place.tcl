# Placement checks

set block [ord::get_db_block]

# Check the constraints
# Every endpoint must be timed and every register clocked. check_setup lists what it finds.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
    error "check_place: the constraints leave endpoints or registers untimed"
}
puts "check_place: every endpoint is constrained"

# Check the macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
        error "check_place: macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "check_place: macro $name is [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "check_place: macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "check_place: macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "check_place: macro $name overlaps [$other getName]"
        }
    }
}
puts "check_place: [llength $macros] macros are fixed, legal and apart"

# Check the supplies
# global_connect first, so that every cell added since the grid was built is on its supply nets.
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "check_place: VDD and VSS reach every cell and macro"

# Report timing at the slow corner
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/3_place_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $reports/3_place_paths.rpt

# Check the threshold voltage share
set counts {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr counts $vt
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
    puts [format "check_place: %-2s %6d cells, %.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
if {[dict exists $counts SL] && [dict get $counts SL] > 0.35 * $total} {
    error "check_place: SLVT cells are over 35% of all cells"
}
