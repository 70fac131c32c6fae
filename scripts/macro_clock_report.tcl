# Macro clock gate report

foreach name {LAYOUT SPEF SDC CORNER LIBERTY MACRO_GATES LATENCY_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "macro_clock_report: FAIL $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
set prefix "macro_clock_report: $corner"
foreach file [list $::env(LAYOUT) $::env(SPEF) $::env(LATENCY_TABLE)] {
    if {![file exists $file]} {
        puts "$prefix FAIL no $file"
        exit 1
    }
}

# Read the 3.0 latencies
# The table gives one row a pin, with a column of latencies in ps for each corner.
set table [open $::env(LATENCY_TABLE)]
set columns {}
set latency_3_0 {}
while {[gets $table line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [split $line \t]
    if {$columns eq ""} {
        set columns $fields
        continue
    }
    if {[llength $fields] != [llength $columns] || [dict exists $latency_3_0 [lindex $fields 0]]} {
        puts "$prefix FAIL cannot read the line '$line' of [file tail $::env(LATENCY_TABLE)]"
        exit 1
    }
    foreach column $columns value $fields {
        dict set latency_3_0 [lindex $fields 0] $column $value
    }
}
close $table
if {"${corner}_ps" ni $columns} {
    puts "$prefix FAIL [file tail $::env(LATENCY_TABLE)] has no column ${corner}_ps"
    exit 1
}

# Record the clock-path slew limit of the constraints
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

# Read the libraries and the layout
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_db $::env(LAYOUT)
set block [ord::get_db_block]

# Time the clock tree with extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "$prefix [file tail $::env(LAYOUT)] with [file tail $::env(SPEF)], constraints [file tail $::env(SDC)]"
set edge [sta::time_sta_ui [lindex [sta::Clock_waveform [get_clocks clk]] 0]]

if {[dict exists $slew_limits clk]} {
    set limit [dict get $slew_limits clk]
} elseif {[dict exists $slew_limits *]} {
    set limit [dict get $slew_limits *]
} else {
    puts "$prefix FAIL the constraints set no clock-path slew limit on clk"
    exit 1
}
if {[info exists ::env(SLEW_LIMIT)]} {
    set limit $::env(SLEW_LIMIT)
    puts "$prefix the clock-path slew limit is replaced by $limit ps"
}

# Give the latency of a clock pin after the clock edge
proc latency {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        return ""
    }
    return [expr {$arrival - $::edge}]
}

# Give the clock pins of the registers behind a list of endpoints or startpoints
proc clock_pins {pins} {
    set clocks {}
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        if {[get_property $pin is_clock]} {
            dict set clocks [get_full_name $pin] $pin
            continue
        }
        foreach clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
            dict set clocks [get_full_name $clock] $clock
        }
    }
    return [dict values $clocks]
}

# Give the range of the pin's latency minus the registers' latencies
proc skew_range {pin_latency clocks} {
    set skews {}
    foreach clock $clocks {
        set register_latency [latency $clock]
        if {$register_latency ne ""} {
            lappend skews [expr {$pin_latency - $register_latency}]
        }
    }
    if {[llength $skews] == 0} {
        return [list 0 "none"]
    }
    return [list [llength $skews] [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]]
}

set failures 0
set worst_slew 0
set worst_pin {}
foreach gate_name $::env(MACRO_GATES) {
    if {![regexp {^(.+)\.u_([a-z]+)_gate$} $gate_name -> wrapper pin_name]} {
        puts "$prefix FAIL cannot read the gate name $gate_name"
        exit 1
    }
    set macro_pin $wrapper.u_mem/$pin_name
    set macro_inst [$block findInst $wrapper.u_mem]
    if {$macro_inst eq "NULL" || [$macro_inst findITerm $pin_name] eq "NULL"} {
        puts "$prefix FAIL no macro pin $macro_pin"
        incr failures
        continue
    }

    # Walk back from the macro pin to its gate
    set path_pins [list $macro_pin]
    set leaf_buffer {}
    set gate {}
    set net [[$macro_inst findITerm $pin_name] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gate $inst
            break
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            break
        }
        if {$leaf_buffer eq ""} {
            set leaf_buffer [$inst getName]
        }
        lappend path_pins [$inst getName]/Y [$inst getName]/A
        set net [[$inst findITerm A] getNet]
    }
    if {$gate eq "" || [$gate getName] ne "$gate_name.u_cell" || $leaf_buffer eq ""} {
        puts "$prefix FAIL $macro_pin is not driven by $gate_name.u_cell through a leaf buffer"
        incr failures
        continue
    }
    lappend path_pins $gate_name.u_cell/GCLK $gate_name.u_cell/CLK

    # Judge the slew at every pin from the gate's clock pin to the macro pin
    set slews {}
    foreach name $path_pins {
        set slew [get_property [get_pins $name] slew_max]
        dict set slews $name $slew
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $name
        }
        if {$slew > $limit} {
            puts [format "%s FAIL slew %.1f ps at %s, over the limit of %s ps" $prefix $slew $name $limit]
            incr failures
        }
    }
    puts [format "%s %s slew: gate %s/GCLK %.1f, leaf buffer %s/Y %.1f, pin %.1f ps" $prefix $macro_pin \
              $gate_name.u_cell [dict get $slews $gate_name.u_cell/GCLK] $leaf_buffer \
              [dict get $slews $leaf_buffer/Y] [dict get $slews $macro_pin]]

    # Compare the latency with 3.0
    set pin [get_pins $macro_pin]
    set pin_latency [latency $pin]
    if {$pin_latency eq ""} {
        puts "$prefix FAIL $macro_pin has no clock arrival"
        incr failures
        continue
    }
    if {![dict exists $latency_3_0 $macro_pin]} {
        puts "$prefix FAIL $macro_pin has no 3.0 latency in [file tail $::env(LATENCY_TABLE)]"
        incr failures
        continue
    }
    set old_latency [dict get $latency_3_0 $macro_pin ${corner}_ps]
    puts [format "%s %s latency %.1f ps, 3.0 %.1f ps, change %+.1f ps" $prefix $macro_pin $pin_latency $old_latency \
              [expr {$pin_latency - $old_latency}]]

    # Skew to the registers on the pin's own ports
    # The macro's Liberty relates each data pin to one clock pin: its checks start at the clock pin, and so do
    # its clock-to-output arcs. Registers that launch into the checked pins, and registers that capture from the
    # outputs, are found through the logic between them.
    set inputs {}
    set outputs {}
    foreach arc [get_timing_edges -from $pin] {
        set to [get_property $arc to_pin]
        if {[get_property $to direction] eq "output"} {
            dict set outputs [get_full_name $to] $to
        } else {
            dict set inputs [get_full_name $to] $to
        }
    }
    set launching {}
    if {[dict size $inputs] > 0} {
        set launching [clock_pins [get_fanin -to [dict values $inputs] -startpoints_only -flat]]
    }
    set capturing {}
    if {[dict size $outputs] > 0} {
        set capturing [clock_pins [get_fanout -from [dict values $outputs] -endpoints_only -flat]]
    }
    lassign [skew_range $pin_latency $launching] launch_count launch_range
    lassign [skew_range $pin_latency $capturing] capture_count capture_range
    puts [format "%s %s skew, pin minus register: %d launching into %d inputs %s, %d capturing from %d outputs %s" \
              $prefix $macro_pin $launch_count [dict size $inputs] $launch_range $capture_count [dict size $outputs] \
              $capture_range]
}

if {$failures > 0} {
    puts "$prefix FAIL [expr {$failures == 1 ? "1 fault" : "$failures faults"}]"
    exit 1
}
puts [format "%s PASS %d gates, worst slew %.1f ps at %s, limit %s ps" $prefix [llength $::env(MACRO_GATES)] \
          $worst_slew $worst_pin $limit]
