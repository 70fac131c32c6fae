# ECO layout picture

set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram7_64x256} {
    read_lef [file join $lef_dir $macro.lef]
}
read_def $::env(LAYOUT_DEF)

# Mark the cells that the ECO added and find the box around them
set block [ord::get_db_block]
set channel [open $::env(ECO_ADDED) r]
set names {}
foreach line [split [read $channel] \n] {
    if {[llength $line] >= 1} {
        lappend names [lindex $line 0]
    }
}
close $channel
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
set marked 0
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "eco_image: FAIL $name is not in the layout"
        exit 1
    }
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
    incr marked
}
set unit [$block getDbUnitsPerMicron]
puts [format "eco_image: %d cells marked within %.2f %.2f %.2f %.2f um" $marked \
    [expr {$x_min / $unit}] [expr {$y_min / $unit}] [expr {$x_max / $unit}] [expr {$y_max / $unit}]]

# Draw the whole die without the supply grid, and the changed region without wires
# Each picture gets a file of rectangles around the added cells, drawn over it afterwards, because cells can
# only be highlighted in the interactive viewer.
proc draw {block names area width image wires} {
    set unit [$block getDbUnitsPerMicron]
    lassign $area left bottom right top
    set scale [expr {$width / double($right - $left)}]
    set channel [open $image.mvg w]
    puts $channel "fill none stroke red stroke-width 2"
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        set x0 [expr {int(([$box xMin] / double($unit) - $left) * $scale)}]
        set x1 [expr {int(([$box xMax] / double($unit) - $left) * $scale)}]
        set y0 [expr {int(($top - [$box yMax] / double($unit)) * $scale)}]
        set y1 [expr {int(($top - [$box yMin] / double($unit)) * $scale)}]
        puts $channel "rectangle $x0,$y0 $x1,$y1"
    }
    close $channel
    save_image -width $width -area $area \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option [list Nets/Signal $wires] \
        -display_option [list Nets/Clock $wires] \
        $image
}

set die [$block getDieArea]
draw $block $names [list [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] \
    [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]] 1600 $::env(LAYOUT_IMAGE) true
set margin [expr {5.0 * $unit}]
draw $block $names [list [expr {($x_min - $margin) / $unit}] [expr {($y_min - $margin) / $unit}] \
    [expr {($x_max + $margin) / $unit}] [expr {($y_max + $margin) / $unit}]] 1200 $::env(LAYOUT_ZOOM_IMAGE) false
puts "eco_image: wrote $::env(LAYOUT_IMAGE) and $::env(LAYOUT_ZOOM_IMAGE) with their rectangles"
