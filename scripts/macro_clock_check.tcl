# Macro clock gate structure

foreach name {LAYOUT MACRO_GATES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "macro_clock_check: FAIL $name is not set"
        exit 1
    }
}
set layout $::env(LAYOUT)
if {![file exists $layout]} {
    puts "macro_clock_check: FAIL no layout $layout"
    exit 1
}
read_db $layout
set block [ord::get_db_block]
set prefix "macro_clock_check: [file tail $layout]"
puts "$prefix read"

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
    puts "$prefix FAIL the layout has no port clk"
    exit 1
}
set clock_net [$clock_port getNet]
set buffer_pattern {^(BUF|INV|CKINV|HB)}

# List the expected macro clock pins
# Gate u_X.u_P_gate stands in front of pin P of macro u_X.u_mem.
set expected {}
foreach gate $::env(MACRO_GATES) {
    if {![regexp {^(.+)\.u_([a-z]+)_gate$} $gate -> wrapper pin]} {
        puts "$prefix FAIL cannot read the gate name $gate"
        exit 1
    }
    dict set expected $wrapper.u_mem/$pin $gate.u_cell
}

# Count every macro clock pin of the layout
# A block master's clock pins are its input pins named clk, rclk or wclk.
set found {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getIoType] eq "INPUT" && [regexp {^[rw]?clk$} $pin]} {
            dict incr found [$inst getName]/$pin
        }
    }
}
set failures 0
dict for {name count} $found {
    if {![dict exists $expected $name]} {
        puts "$prefix FAIL $name is a macro clock pin with no gate of its own"
        incr failures
    }
}
dict for {name gate} $expected {
    set count [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
    if {$count != 1} {
        puts "$prefix FAIL $name found $count times"
        incr failures
    }
}

# Walk back from each macro pin to its gate, and from the gate to clk
# Only buffers and inverters may stand on either side of the gate.
foreach name [dict keys $expected] {
    if {![dict exists $found $name] || [dict get $found $name] != 1} {
        continue
    }
    set gate_name [dict get $expected $name]
    lassign [split $name /] macro pin
    set iterm [[$block findInst $macro] findITerm $pin]
    set leaf_cells {}
    set gate {}
    set net [$iterm getNet]
    set problem {}
    while {$problem eq ""} {
        if {$net eq "NULL"} {
            set problem "is not connected"
            break
        }
        if {[$net getName] eq [$clock_net getName]} {
            set problem "reaches clk through no gate"
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set problem "hangs on [$net getName], which has no driver"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gate $inst
            break
        }
        if {![regexp $buffer_pattern $master]} {
            set problem "is driven through [$inst getName] ($master)"
            break
        }
        lappend leaf_cells [$inst getName]
        set net [[$inst findITerm A] getNet]
    }
    if {$problem eq "" && [$gate getName] ne $gate_name} {
        set problem "is behind [$gate getName], not $gate_name"
    }
    if {$problem eq "" && [llength $leaf_cells] == 0} {
        set problem "is driven by [$gate getName] with no leaf buffer"
    }

    # Walk the ungated side
    set tree_cells 0
    if {$problem eq ""} {
        set net [[$gate findITerm CLK] getNet]
        while {1} {
            if {$net eq "NULL"} {
                set problem "is behind $gate_name, whose clock pin is not connected"
                break
            }
            if {[$net getName] eq [$clock_net getName]} {
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                set problem "is behind $gate_name, whose clock net [$net getName] has no driver"
                break
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![regexp $buffer_pattern $master]} {
                set problem "is behind $gate_name, which is clocked through [$inst getName] ($master)"
                break
            }
            incr tree_cells
            set net [[$inst findITerm A] getNet]
        }
    }
    if {$problem ne ""} {
        puts "$prefix FAIL $name $problem"
        incr failures
        continue
    }

    # Measure the leaf buffer's and the gate's distance from the pin
    set pin_box [$iterm getBBox]
    set distances {}
    foreach box [list [[$block findInst [lindex $leaf_cells 0]] getBBox] [$gate getBBox]] {
        lappend distances [expr {(abs(([$pin_box xMin] + [$pin_box xMax]) - ([$box xMin] + [$box xMax])) +
                                  abs(([$pin_box yMin] + [$pin_box yMax]) - ([$box yMin] + [$box yMax]))) / 2.0 /
                                 [$block getDbUnitsPerMicron]}]
    }
    puts [format "%s %s gate %s (%.1f um from the pin), %d between gate and pin (%s, %.1f um from the pin), %d between clk and gate" \
              $prefix $name $gate_name [lindex $distances 1] [llength $leaf_cells] [join [lreverse $leaf_cells] " "] \
              [lindex $distances 0] $tree_cells]
}

# Hold each gate to its own pin
# The gate's output tree, through buffers and inverters, must reach exactly its own macro pin and no other load.
dict for {name gate_name} $expected {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        puts "$prefix FAIL no gate $gate_name"
        incr failures
        continue
    }
    set loads {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load getIoType] ne "INPUT"} {
                continue
            }
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[regexp $buffer_pattern $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {![regexp {^(TAPCELL|FILLER|DECAP|ANTENNA)} $master]} {
                lappend loads [$inst getName]/[[$load getMTerm] getName]
            }
        }
    }
    if {[llength $loads] == 0} {
        puts "$prefix FAIL $gate_name drives no load"
        incr failures
    } elseif {$loads ne [list $name]} {
        puts "$prefix FAIL $gate_name drives [llength $loads] loads ([join [lrange $loads 0 4] " "]), not $name alone"
        incr failures
    }
}

if {$failures > 0} {
    puts "$prefix FAIL [expr {$failures == 1 ? "1 fault" : "$failures faults"}] in the macro clock structure"
    exit 1
}
puts "$prefix PASS [dict size $expected] macro clock pins, each behind its own gate and a leaf buffer, with only buffers and inverters from clk"
