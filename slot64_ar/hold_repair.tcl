# Hold repair with the hold buffers

# Repair hold with the hold-buffer list alone
# Every other buffer and inverter is barred for the repair and offered again after it, so that setup repair and
# the later stages keep the whole list of the technology set-up. The repair does not heed the hold buffers' own
# limits, and on one 3.2 layout three HB cells drove 30 fF against their 23 fF, so the slew and capacitance
# repair runs again after it.
proc ::oce_repair_hold {margin} {
    set offered [concat $::env(OCE_HOLD_BUFFERS) $::env(DONT_USE_CELLS)]
    set barred {}
    foreach cell [get_lib_cells -quiet {BUF* HB* INV* CKINV*}] {
        set name [get_name $cell]
        if {$name ni $offered && $name ni $barred} {
            lappend barred $name
        }
    }
    puts "hold_repair: [llength $barred] buffers and inverters barred, hold buffers $::env(OCE_HOLD_BUFFERS)"
    set_dont_use $barred
    repair_timing -hold -hold_margin $margin -verbose
    unset_dont_use $barred
    repair_design_helper
}
