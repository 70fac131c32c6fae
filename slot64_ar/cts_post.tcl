# Clock tree hook with scan chains by clock leaf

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

# Find the clock leaf of every flip-flop
# The walk runs from the clock port through buffers, inverters and clock gates, so the flip-flops behind a
# register gate get the buffer that drives them as their leaf too. A leaf is gated when a clock gate stands
# between it and the port.
set leaf_of [dict create]
set gated_leaf [dict create]
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL"} {
            set net [$bterm getNet]
        } else {
            set net [[sta::sta_to_db_pin [get_pins [get_full_name $source]]] getNet]
        }
        if {$net ne "NULL"} {
            lappend queue [list $net 0]
        }
    }
}
set visited [dict create]
while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    set driver [$net getFirstOutput]
    set leaf [expr {$driver eq "NULL" ? [$net getName] : [[$driver getInst] getName]}]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(DFF|SDF)} $master] && $pin eq "CLK"} {
            dict set leaf_of [$inst getName] $leaf
            dict set gated_leaf $leaf $gated
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $gated]
                }
            }
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            set output [$inst findITerm GCLK]
            if {[$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] 1]
            }
        }
    }
}
puts "cts_post: found the clock leaves of [dict size $leaf_of] flip-flops, [dict size $gated_leaf] leaves"

# Return the flip-flop or port buffer that drives a scan input, through buffers
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_in_buffer_* [$inst getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Read the chains as placement stitched them
set chain_count $::env(SCAN_CHAINS)
set next_of [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    incr flop_count
    set source [scan_source [$inst findITerm SI]]
    if {$source eq ""} {
        error "cts_post: the scan input of [$inst getName] is not driven through buffers"
    }
    dict set next_of [$source getName] [$inst getName]
}
set old_chains {}
set position [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set name scan_in_buffer_$chain
    set order {}
    while {[dict exists $next_of $name]} {
        set name [dict get $next_of $name]
        dict set position $name [expr {$chain * 1000000 + [llength $order]}]
        lappend order $name
    }
    set tail [scan_source [[$block findInst scan_out_buffer_$chain] findITerm A]]
    if {$tail eq "" || [$tail getName] ne [lindex $order end]} {
        error "cts_post: chain $chain does not end on scan_out_buffer_$chain"
    }
    lappend old_chains $order
}
if {[dict size $position] != $flop_count} {
    error "cts_post: the chains hold [dict size $position] of $flop_count scan flip-flops"
}

# Order the flip-flops leaf by leaf
# Each leaf takes the place in the old chains of its flip-flops' median, so the leaves follow the strips and
# bands that placement stitched. A flip-flop that the walk found no leaf for keeps its own place.
set members [dict create]
dict for {name index} $position {
    set leaf [expr {[dict exists $leaf_of $name] ? [dict get $leaf_of $name] : "unreached:$name"}]
    dict lappend members $leaf [list $name $index]
}
set groups {}
dict for {leaf flops} $members {
    set flops [lsort -integer -index 1 $flops]
    set median [lindex $flops [expr {[llength $flops] / 2}] 1]
    lappend groups [list $median [lmap flop $flops {lindex $flop 0}]]
}
set sequence [concat {*}[lmap group [lsort -integer -index 0 $groups] {lindex $group 1}]]

# Return whether an instance may not end a chain
proc tail_barred {name} {
    foreach pattern $::env(SCAN_NO_TAIL) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Cut the sequence into chains of the old lengths
set first 0
set new_chains {}
foreach order $old_chains {
    set length [llength $order]
    set chain_order [lrange $sequence $first [expr {$first + $length - 1}]]
    incr first $length
    for {set k [expr {$length - 1}]} {$k > 0 && [tail_barred [lindex $chain_order end]]} {incr k -1} {
        set chain_order [linsert [lrange $chain_order 0 end-1] end-1 [lindex $chain_order end]]
    }
    if {[tail_barred [lindex $chain_order end]]} {
        error "cts_post: a chain can only end on a synchronizer"
    }
    lappend new_chains $chain_order
}

# Stitch the chains again
# Each scan input moves to the QN net of its new predecessor, and buffers left without a load are removed.
set cross 0
set gated_cross 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
    set previous {}
    foreach name [lindex $new_chains $chain] {
        set inst [$block findInst $name]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        if {$previous ne "" && (![dict exists $leaf_of $name] || ![dict exists $leaf_of $previous] ||
                [dict get $leaf_of $name] ne [dict get $leaf_of $previous])} {
            incr cross
        }
        set previous $name
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_${name}_QN"]
            $qn connect $net
        }
    }
    set port_buffer_input [[$block findInst scan_out_buffer_$chain] findITerm A]
    $port_buffer_input disconnect
    $port_buffer_input connect $net
    puts [format "scan_restitch: chain %d has %d flip-flops, ends on %s" $chain [llength [lindex $new_chains $chain]] $previous]
}
set removed 1
set removed_count 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
            odb::dbNet_destroy $input
        }
        set removed 1
        incr removed_count
    }
}
puts "cts_post: stitched $flop_count flip-flops in $chain_count chains by clock leaf, $cross hops across leaves, removed $removed_count buffers without a load"

# Time the built tree
set ::clock_tree_built 1
source $::env(OCE_SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Buffer the clock input of a macro clock gate that sees a slow edge
# Each gate hangs one stage above a leaf, on a net that can span much of the tree. On one 3.2 layout the key
# store's gate saw 84 ps at SS against the constraints' 80 ps clock slew limit, so a gate whose estimate is over
# 70 ps gets a leaf buffer of its own beside it.
set buffered 0
foreach entry $::macro_clock_gates {
    set gate [[lindex $entry 0] getInst]
    set slew [get_property [get_pins [$gate getName]/CLK] slew_max]
    if {$slew > 70.0} {
        lassign [$gate getLocation] x y
        insert_buffer -buffer_cell $::env(OCE_CLOCK_LEAF_BUFFER) -load_pins [list [$gate getName]/CLK] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name [$gate getName]_clock_in -net_name [$gate getName]_clock_in
        puts [format "cts_post: buffered the clock input of %s, %.1f ps of slew" [$gate getName] $slew]
        incr buffered
    }
}
if {$buffered > 0} {
    detailed_placement
    estimate_parasitics -placement
}

# Repair setup, then hold with the hold buffers
source [file join [file dirname [info script]] hold_repair.tcl]
set ::env(SETUP_SLACK_MARGIN) $::env(OCE_SETUP_MARGIN_CTS)
repair_timing_helper -setup
oce_repair_hold $::env(OCE_HOLD_MARGIN_CTS)
detailed_placement
check_placement -verbose

# Report the repaired slack
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
