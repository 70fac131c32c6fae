# Clock tree hook that keeps the database before repair

# Write the database and DEF ahead of the repair, then repair as the flow does
# The layout's own hook is sourced unchanged. Only the repair command is wrapped, so the database holds the
# built tree, the hung macro clock gates and their leaf buffers, and no hold buffer yet.
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
    puts "hold_cts_post: writing $::env(HOLD_PRE_REPAIR_ODB) before the repair"
    write_db $::env(HOLD_PRE_REPAIR_ODB)
    write_def $::env(HOLD_PRE_REPAIR_DEF)
    uplevel 1 [list flow_repair_timing_helper {*}$args]
}

source $::env(HOLD_FLOW_CTS_POST)
