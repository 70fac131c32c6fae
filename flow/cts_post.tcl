# Clock tree hook

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaf nets of the register tree
# The walk follows buffers and inverters from each root and stops at clock gates, so that the SRAMs are
# clocked with the ungated registers.
set leaf_nets {}
foreach root [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 1}]] {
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

# Give each SRAM clock pin a buffer beside the nearest leaf
# The clock pins of an SRAM take 25 fF each, which slowed the leaf they first shared past the 60 ps clock
# slew limit, and a register file's two pins on one buffer reached 84.5 ps at the slow corner, over the
# constraints' 80 ps. Each pin therefore gets its own buffer, hung on the net that drives the nearest leaf, so
# it stands at the registers' depth.
foreach entry $::sram_clock_pins {
    lassign $entry iterm root
    set macro [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best_driver {}
    set best_distance {}
    dict for {name leaf_root} $leaf_nets {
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
        error "cts_post: no leaf of $root near $macro"
    }
    $iterm connect [[$best_driver findITerm A] getNet]
    lassign [$best_driver getLocation] x y
    insert_buffer -buffer_cell $::env(OCE_CLOCK_LEAF_BUFFER) -load_pins [list $macro/$pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${macro}_${pin}_clock -net_name ${macro}_${pin}_clock
    puts [format "cts_post: %s/%s on its own buffer from %s, %.1f um from the pin" $macro $pin \
        [[[$best_driver findITerm A] getNet] getName] [expr {double($best_distance) / $dbu}]]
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
