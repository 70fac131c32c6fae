# Hold slack of every scan input

foreach name {LAYOUT LIBERTY SDC LAYER_RC OUTPUT} {
    if {![info exists ::env($name)]} {
        puts "hold_hops: FAIL $name is not set"
        exit 1
    }
}

# Read the fast corner and the layout
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_db $::env(LAYOUT)
puts "hold_hops: layout $::env(LAYOUT)"

# Read the mode's constraints with propagated clocks and the placement estimate of the wires
# The constraints are read from the source copy's root, since the mode files source the common one by a
# relative path.
source $::env(LAYER_RC)
set ::clock_tree_built 1
set sdc [file normalize $::env(SDC)]
cd [file dirname [file dirname $sdc]]
read_sdc $sdc
estimate_parasitics -placement
puts "hold_hops: constraints $sdc, wires estimated from placement"

# Write the hold slack of each scan input
set channel [open $::env(OUTPUT) w]
set timed 0
set untimed 0
foreach pin [get_pins -hierarchical */SI] {
    set name [string map {\\ {}} [get_full_name $pin]]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || abs($slack) > 1e6} {
        puts $channel "$name untimed"
        incr untimed
    } else {
        puts $channel [format "%s %.2f" $name $slack]
        incr timed
    }
}
close $channel
report_worst_slack -min -digits 1
puts "hold_hops: wrote $timed timed and $untimed untimed scan inputs to $::env(OUTPUT)"
