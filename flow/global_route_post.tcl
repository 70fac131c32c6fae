# Global route report

# Report slack on routed estimates
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_design_area

# Check the threshold voltage share
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr counts $vt
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
    puts [format "global_route: %-2s %6d cells, %.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
if {[dict exists $counts SL] && [dict get $counts SL] > 0.35 * $total} {
    error "global_route: SLVT cells are over 35% of all cells"
}
