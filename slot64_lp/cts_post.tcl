# Clock tree hook with gated macro clocks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaf nets of the register tree
# The walk follows buffers and inverters from each root and stops at clock gates, so that the macros are
# clocked with the ungated registers.
set roots [concat [lmap entry $::macro_clock_gates {lindex $entry 1}] [lmap entry $::sram_clock_pins {lindex $entry 1}]]
set leaf_nets {}
foreach root [lsort -unique $roots] {
    set queue [list [$block findNet $root]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(DFF|SDF)} $master]} {
                dict set leaf_nets [$net getName] $root
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
}
puts "cts_post: found [dict size $leaf_nets] leaf nets on the register tree"

# Find the leaf driver nearest a pin
proc nearest_leaf_driver {iterm root} {
    set block [ord::get_db_block]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best_driver {}
    set best_distance {}
    dict for {name leaf_root} $::leaf_nets {
        if {$leaf_root ne $root} {
            continue
        }
        set driver [[[$block findNet $name] getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best_driver $driver
            set best_distance $distance
        }
    }
    if {$best_driver eq ""} {
        error "cts_post: no leaf of $root near [[$iterm getInst] getName]"
    }
    return [list $best_driver $best_distance $pin_x $pin_y]
}
set ::leaf_nets $leaf_nets

# Hang each macro clock gate one stage above the nearest leaf
# 3.0 hangs a macro pin's own buffer on the net that drives the nearest leaf buffer. The gate takes the place of
# that leaf buffer instead: it hangs on the net one stage further up, and its own leaf buffer, placed beside
# the macro pin, drives the pin. The gate cell alone would drive the pin's 25 fF with far more than the 80 ps
# clock slew limit.
set hung 0
foreach entry $::macro_clock_gates {
    lassign $entry gate_clock root macro_iterm
    set gate [$gate_clock getInst]
    set macro [[$macro_iterm getInst] getName]
    set pin [[$macro_iterm getMTerm] getName]
    lassign [nearest_leaf_driver $macro_iterm $root] leaf_driver distance pin_x pin_y
    set leaf_input [[$leaf_driver findITerm A] getNet]
    set upper_driver [$leaf_input getFirstOutput]
    if {$upper_driver ne "NULL" && [regexp {^(BUF|INV|CKINV)} [[[$upper_driver getInst] getMaster] getName]]} {
        set hang_net [[[$upper_driver getInst] findITerm A] getNet]
        set stage "one stage above [$leaf_driver getName]"
    } else {
        set hang_net $leaf_input
        set stage "beside [$leaf_driver getName], whose input is the root"
    }
    $gate_clock connect $hang_net

    # Place the leaf buffer just outside the macro's halo, level with the pin
    set macro_box [[$macro_iterm getInst] getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {double([$macro_box xMin]) / $dbu - 4.0}]
    } else {
        set buffer_x [expr {double([$macro_box xMax]) / $dbu + 4.0}]
    }
    insert_buffer -buffer_cell $::env(OCE_CLOCK_LEAF_BUFFER) -load_pins [list $macro/$pin] \
        -location [list $buffer_x [expr {double($pin_y) / $dbu}]] \
        -buffer_name ${macro}_${pin}_clock -net_name ${macro}_${pin}_clock
    incr hung
    puts [format "cts_post: hung gate %s on %s, %s, with leaf buffer %s_%s_clock beside %s/%s" \
        [$gate getName] [$hang_net getName] $stage $macro $pin $macro $pin]
}
puts "cts_post: hung $hung macro clock gates"

# Give each ungated macro clock pin a buffer beside the nearest leaf
foreach entry $::sram_clock_pins {
    lassign $entry iterm root
    set macro [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    lassign [nearest_leaf_driver $iterm $root] leaf_driver distance
    $iterm connect [[$leaf_driver findITerm A] getNet]
    lassign [$leaf_driver getLocation] x y
    insert_buffer -buffer_cell $::env(OCE_CLOCK_LEAF_BUFFER) -load_pins [list $macro/$pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${macro}_${pin}_clock -net_name ${macro}_${pin}_clock
    puts [format "cts_post: %s/%s ungated, on its own buffer from %s, %.1f um from the pin" $macro $pin \
        [[[$leaf_driver findITerm A] getNet] getName] [expr {double($distance) / $dbu}]]
}

# Buffer a clock gate that drives its registers alone
# The tree builder can leave a gate of a few registers without a buffer, and sign-off then finds no tree.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers > 0} {
        set gate_name [$inst getName]
        insert_buffer -net [$net getName] -buffer_cell $::env(OCE_CLOCK_LEAF_BUFFER) \
            -buffer_name ${gate_name}_leaf -net_name ${gate_name}_leaf
        puts "cts_post: buffered $registers registers behind $gate_name"
    }
}

# Time the built tree
set ::clock_tree_built 1
source $::env(OCE_SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Repair setup and hold
set ::env(SETUP_SLACK_MARGIN) $::env(OCE_SETUP_MARGIN_CTS)
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the repaired slack
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
