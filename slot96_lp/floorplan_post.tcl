# Floorplan hook

# Free the test-input net for the scan swap and the later repairs
foreach name $::oce_enable_nets {
    unset_dont_touch [get_nets $name]
}

source $::env(OCE_FLOORPLAN_TCL)
