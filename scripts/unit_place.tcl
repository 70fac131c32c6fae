# Round unit placement

set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram7_64x256} {
    read_lef [file join $lef_dir $macro.lef]
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
puts "unit_place: layout $::env(LAYOUT_DEF)"

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# Find the key stores' pin edges
# u_keys0 faces its pins east and u_keys1 west, toward the band between them.
foreach inst [$block getInsts] {
    set name [string map {. /} [$inst getName]]
    if {$name eq "u_keys0/u_mem"} {
        set keys0_edge [expr {[[$inst getBBox] xMax] / $unit}]
    } elseif {$name eq "u_keys1/u_mem"} {
        set keys1_edge [expr {[[$inst getBBox] xMin] / $unit}]
    }
}
if {![info exists keys0_edge] || ![info exists keys1_edge]} {
    puts "unit_place: FAIL the key stores are not in the layout"
    exit 1
}
puts [format "unit_place: key band from %.2f to %.2f um, %.2f um between the stores' pin edges" \
    $keys0_edge $keys1_edge [expr {$keys1_edge - $keys0_edge}]]

# Measure where each unit's registers stand
set die [$block getDieArea]
set width 1600
set scale [expr {$width / ([$die dx] / $unit)}]
set top [expr {[$die yMax] / $unit}]
set mvg [open $::env(UNIT_MARKS) w]
set colours {0 red 1 blue 2 orange}
set units 0
foreach index {0 1 2} {
    set xs {}
    set ys {}
    set marks {}
    foreach inst [$block getInsts] {
        if {![regexp {^u_keystream_engine\.g_unit\\?\[([0-9])\\?\]\.} [$inst getName] -> found] || $found != $index} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
        lappend xs $x
        lappend ys $y
        lappend marks [format "circle %d,%d %d,%d" [expr {int($x * $scale)}] [expr {int(($top - $y) * $scale)}] \
            [expr {int($x * $scale) + 2}] [expr {int(($top - $y) * $scale)}]]
    }
    if {[llength $xs] == 0} {
        continue
    }
    incr units
    puts $mvg "fill [dict get $colours $index] stroke none"
    puts $mvg [join $marks \n]
    set x_mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y_mean [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    puts [format "unit_place: g_unit\[%d\] %d registers, centre %.1f %.1f um, middle 80%% within x %.1f to %.1f, y %.1f to %.1f um" \
        $index [llength $xs] $x_mean $y_mean [percentile $xs 0.1] [percentile $xs 0.9] [percentile $ys 0.1] [percentile $ys 0.9]]
    puts [format "unit_place: g_unit\[%d\] centre %.1f um from u_keys0's pin edge and %.1f um from u_keys1's" \
        $index [expr {abs($x_mean - $keys0_edge)}] [expr {abs($keys1_edge - $x_mean)}]]
}
close $mvg
if {$units == 0} {
    puts "unit_place: FAIL no round unit register in the layout"
    exit 1
}

# Draw the cells without wires
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(LAYOUT_IMAGE)
puts "unit_place: wrote $::env(LAYOUT_IMAGE) and $::env(UNIT_MARKS)"
