# Global route settings with hold repair on the hold buffers

# Read the 3.1 settings
source $::env(OCE_GLOBAL_ROUTE_TCL)

# Split the stage's repair
# The stock stage repairs setup and hold in one call of repair_timing_helper, with every buffer offered. The
# helper is replaced for this stage by one that repairs setup first and then hold, with the hold buffers alone
# and at the global-route hold margin.
source [file join [file dirname [info script]] hold_repair.tcl]
if {[info commands ::oce_stock_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::oce_stock_repair_timing_helper
}
proc ::repair_timing_helper {args} {
    ::oce_stock_repair_timing_helper -setup {*}$args
    oce_repair_hold $::env(OCE_HOLD_MARGIN_GRT)
}
