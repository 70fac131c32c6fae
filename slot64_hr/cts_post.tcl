# Clock tree hook with slow tree nets split

# Run the 3.2 hook
source [file join [file dirname [info script]] .. slot64_ar cts_post.tcl]

# Split each tree net whose sinks see a slow edge
# On the first 3.2.1 layout the 3.2 hook hung the input buffers of four macro clock gates on one tree net,
# clkbuf_4_1_0_clk, whose 14 sinks then read up to 85 ps at SS against the constraints' 80 ps clock slew limit.
# A copy of the net's buffer, beside it on the same input net, takes the half of the sinks on one side of the
# median, so that no sink gains a stage.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set tree_buffers $::env(OCE_CLOCK_TREE_BUFFERS)
set split_limit 75.0
set split_count 0
estimate_parasitics -placement
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL" ||
            [[[$driver getInst] getMaster] getName] ni $tree_buffers} {
        continue
    }
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
    }
    if {$worst <= $split_limit || [llength $loads] < 4} {
        continue
    }

    # Take the half on one side of the median, across the wider spread
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]

    # Place the copy at the centre of its half and move the half to its net
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    set name [$inst getName]_split
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set cx [expr {round([tcl::mathop::+ {*}[lmap load $moved {lindex $load 1}]] / double([llength $moved]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap load $moved {lindex $load 2}]] / double([llength $moved]))}]
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach load $moved {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    puts [format "cts_post: split %s, %d sinks, %.1f ps of slew, %d moved to %s" [$net getName] [llength $loads] \
        $worst [llength $moved] $name]
    incr split_count
}

# Repair again after a split
if {$split_count > 0} {
    detailed_placement
    estimate_parasitics -placement
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
    repair_timing_helper -setup
    oce_repair_hold $::env(OCE_HOLD_MARGIN_CTS)
    detailed_placement
    check_placement -verbose
}
puts "cts_post: split $split_count tree nets over $split_limit ps of slew"
