# Clock tree hook

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaf nets of the register tree
# The walk follows buffers and inverters from each root and stops at clock gates, so the SRAMs are clocked
# with the ungated registers.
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

# Hang each SRAM clock pin on the nearest leaf
foreach entry $::sram_clock_pins {
    lassign $entry iterm root
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best_net {}
    set best_distance {}
    dict for {name leaf_root} $leaf_nets {
        if {$leaf_root ne $root} {
            continue
        }
        set driver [[[$block findNet $name] getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best_net $name
            set best_distance $distance
        }
    }
    if {$best_net eq ""} {
        error "cts_post: no leaf of $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect [$block findNet $best_net]
    puts [format "cts_post: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $best_net [expr {double($best_distance) / $dbu}]]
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
