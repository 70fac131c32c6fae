# Global route settings with hold repaired last

# Read the 3.2 settings
source $::env(OCE_AR_GLOBAL_ROUTE_TCL)

# Repair hold again after the slew and capacitance repair
# On the first 3.2.1 layout that repair sized a hold buffer before two macro address inputs (hold17128, on
# u_stage0 and u_stage1 waddr_in[4]) to BUFx2 at SLVT, which left them at 2.6 ps against the 15 ps margin and
# at -1.0 ps at sign-off FF. The second hold repair uses the hold buffers alone, as the first does, and no
# repair follows it.
proc ::repair_timing_helper {args} {
    ::oce_stock_repair_timing_helper -setup {*}$args
    oce_repair_hold $::env(OCE_HOLD_MARGIN_GRT)
    set offered [concat $::env(OCE_HOLD_BUFFERS) $::env(DONT_USE_CELLS)]
    set barred {}
    foreach cell [get_lib_cells -quiet {BUF* HB* INV* CKINV*}] {
        set name [get_name $cell]
        if {$name ni $offered && $name ni $barred} {
            lappend barred $name
        }
    }
    set_dont_use $barred
    repair_timing -hold -hold_margin $::env(OCE_HOLD_MARGIN_GRT) -verbose
    unset_dont_use $barred
}
