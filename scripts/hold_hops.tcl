# Hold slack of scan inputs and endpoints

foreach name {LAYOUT LIBERTY SDC OUTPUT} {
    if {![info exists ::env($name)]} {
        puts "hold_hops: FAIL $name is not set"
        exit 1
    }
}
set endpoints [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : "scan"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {$endpoints ni {scan all} || $parasitics ni {placement global_route spef}} {
    puts "hold_hops: FAIL unknown ENDPOINTS $endpoints or PARASITICS $parasitics"
    exit 1
}

# Read the corner and the layout
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
set layout $::env(LAYOUT)
if {![file readable $layout]} {
    puts "hold_hops: FAIL no layout $layout"
    exit 1
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    foreach lef $::env(LEF) {
        read_lef $lef
    }
    read_def $layout
}
puts "hold_hops: layout $layout"

# Load the wires
# The estimate takes the set-up's layer RC, as the flow does. The constraints are read from the source copy's
# root, since the mode files source the common one by a relative path.
proc load_parasitics {parasitics} {
    switch $parasitics {
        placement {estimate_parasitics -placement}
        global_route {estimate_parasitics -global_routing}
        spef {read_spef $::env(SPEF)}
    }
}
if {$parasitics ne "spef"} {
    source $::env(LAYER_RC)
}
load_parasitics $parasitics

# Read the mode's constraints with propagated clocks
set ::clock_tree_built 1
set sdc [file normalize $::env(SDC)]
cd [file dirname [file dirname $sdc]]
read_sdc $sdc
load_parasitics $parasitics
if {[info exists ::env(CPPR)] && !$::env(CPPR)} {
    set ::sta_crpr_enabled 0
}
puts "hold_hops: constraints $sdc, parasitics $parasitics, common path pessimism removal $::sta_crpr_enabled"

# Write the hold slack of each scan input
set channel [open $::env(OUTPUT) w]
set timed 0
set untimed 0
if {$endpoints eq "scan"} {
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
}

# Write the hold slack of every endpoint, each with its worst path
if {$endpoints eq "all"} {
    set table {}
    foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
        set name [string map {\\ {}} [get_full_name [$end pin]]]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $table $name] || $slack < [dict get $table $name]} {
            dict set table $name $slack
        }
    }
    foreach {name slack} [lsort -real -index 1 -stride 2 $table] {
        puts $channel [format "%s %.2f" $name $slack]
        incr timed
    }
}
close $channel
report_worst_slack -min -digits 2
puts "hold_hops: wrote $timed timed and $untimed untimed pins to $::env(OUTPUT)"
