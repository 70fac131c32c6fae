# Clock tree report

foreach name {LAYOUT SDC MODE CORNER LIBERTY FLOW_HOME} {
    if {![info exists ::env($name)]} {
        puts "clock_report: FAIL $name is not set"
        exit 1
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set prefix "clock_report: $mode $corner"

# Record the clock-path slew limits of the constraints
# The timer keeps these limits to itself, so set_max_transition is wrapped to note each one on its way in.
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -glob $args -*]
        set limit [lindex $words 0]
        set objects [lindex $words 1]
        if {[llength $objects] == 0} {
            dict set ::slew_limits * $limit
        }
        foreach object $objects {
            dict set ::slew_limits [get_name $object] $limit
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

# Read the libraries
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}

# Read the layout
set layout $::env(LAYOUT)
if {![file exists $layout]} {
    puts "$prefix FAIL no layout $layout"
    exit 1
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
    read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram7_64x256} {
        read_lef [file join $lef_dir $macro.lef]
    }
    read_def $layout
}

# Read the constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SLEW_LIMIT)]} {
    set slew_limits [dict create * $::env(SLEW_LIMIT)]
    puts "$prefix every clock-path slew limit is replaced by $::env(SLEW_LIMIT) ps"
}

# Read or estimate the parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "$prefix parasitics from [file tail $::env(SPEF)]"
} elseif {[info exists ::env(LAYER_RC)]} {
    source $::env(LAYER_RC)
    estimate_parasitics -placement
    puts "$prefix parasitics estimated from placement"
} else {
    puts "$prefix FAIL neither SPEF nor LAYER_RC is set"
    exit 1
}

# Note where each clock starts
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_sources [get_full_name $source] [get_name $clock]
    }
}

set failures 0
foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
        continue
    }
    set clock_name [get_name $clock]
    set edge [sta::time_sta_ui [lindex [sta::Clock_waveform $clock] 0]]

    # Walk the tree from the clock's sources
    # Buffers, inverters and clock gates are followed. The walk stops at register and macro clock pins, and at
    # the source of another clock, whose tree is reported under that clock.
    set tree_pins {}
    set sinks {}
    set others {}
    set tree_cells 0
    set gated_sinks {}
    set queue {}
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            set port_net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
            lappend queue [list [get_nets [$port_net getName]] 0]
        } else {
            lappend queue [list [get_nets -of_objects $source] 0]
        }
    }
    set visited {}
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net gated
        set queue [lrange $queue 1 end]
        set net_name [get_full_name $net]
        if {[dict exists $visited $net_name]} {
            continue
        }
        dict set visited $net_name 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set ref [get_property $cell ref_name]
            if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $ref]} {
                lappend tree_pins $load
                incr tree_cells
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend tree_pins $output
                    set output_name [get_full_name $output]
                    set output_net [get_nets -quiet -of_objects $output]
                    set own_tree [expr {![dict exists $clock_sources $output_name] ||
                                        [dict get $clock_sources $output_name] eq $clock_name}]
                    if {$own_tree && $output_net ne ""} {
                        lappend queue [list $output_net [expr {$gated || [string match ICG* $ref]}]]
                    }
                }
            } elseif {[get_property $load is_register_clock] || [get_property $load is_clock]} {
                lappend sinks $load
                lappend tree_pins $load
                if {$gated} {
                    dict set gated_sinks [get_full_name $load] 1
                }
            } elseif {![regexp {^ANTENNA} $ref]} {
                lappend others $load
                lappend tree_pins $load
            }
        }
    }
    if {[llength $sinks] == 0} {
        puts "$prefix $clock_name FAIL reaches no register or macro"
        incr failures
        continue
    }
    foreach load $others {
        puts "$prefix $clock_name note: reaches [get_full_name $load], which is no clock pin"
    }

    # Insertion delay and skew over the register and macro clock pins
    # Both come from late arrivals alone, so the skew is that of the tree and carries no early and late derate.
    set arrivals [lsort -real -index 1 [lmap pin $sinks {
        list [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $edge}]
    }]]
    set earliest [lindex $arrivals 0 1]
    set latest [lindex $arrivals end 1]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
    puts [format "%s %s: %d sinks, %d tree cells, insertion %.1f min %.1f mean %.1f max, skew %.1f ps" \
              $prefix $clock_name [llength $sinks] $tree_cells $earliest $mean $latest [expr {$latest - $earliest}]]
    puts "$prefix $clock_name: earliest [lindex $arrivals 0 0], latest [lindex $arrivals end 0]"

    # Gated against ungated sinks
    # A sink is gated when a clock gate stands between it and the clock's source.
    set means {}
    foreach kind {gated ungated} {
        set times [lmap entry $arrivals {
            if {[dict exists $gated_sinks [lindex $entry 0]] != ($kind eq "gated")} continue
            lindex $entry 1
        }]
        if {[llength $times] == 0} {
            continue
        }
        dict set means $kind [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "%s %s: %d %s sinks, insertion %.1f min %.1f mean %.1f max" $prefix $clock_name [llength $times] \
                  $kind [tcl::mathfunc::min {*}$times] [dict get $means $kind] [tcl::mathfunc::max {*}$times]]
    }
    if {[dict size $gated_sinks] > 0} {
        puts [format "%s %s: gated sinks arrive %.1f ps after the ungated ones on average" $prefix $clock_name \
                  [expr {[dict get $means gated] - [dict get $means ungated]}]]
    }

    # Slew at every pin of the tree
    set limit {}
    if {[dict exists $slew_limits $clock_name]} {
        set limit [dict get $slew_limits $clock_name]
    } elseif {[dict exists $slew_limits *]} {
        set limit [dict get $slew_limits *]
    }
    set worst_slew 0
    set worst_pin {}
    set over {}
    foreach pin $tree_pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} {
            lappend over [list [get_full_name $pin] $slew]
        }
    }
    set limit_text [expr {$limit eq "" ? "no clock-path limit set" : "limit $limit ps"}]
    puts [format "%s %s: %d tree pins, worst slew %.1f ps at %s, %s" \
              $prefix $clock_name [llength $tree_pins] $worst_slew $worst_pin $limit_text]
    if {$limit eq ""} {
        puts "$prefix $clock_name FAIL the constraints set no clock-path slew limit"
        incr failures
    }
    if {[llength $over] > 0} {
        foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
            puts [format "%s %s: slew %.1f ps at %s" $prefix $clock_name [lindex $entry 1] [lindex $entry 0]]
        }
        puts "$prefix $clock_name FAIL [llength $over] tree pins are over the slew limit of $limit ps"
        incr failures
    }
}

if {$failures > 0} {
    puts "$prefix FAIL"
    exit 1
}
puts "$prefix PASS"
