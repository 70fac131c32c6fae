# Hand-off package

set usage "usage: tclsh scripts/handoff.tcl build BUILD_DIR HANDOFF_DIR ?RECORD_NAME? ?-eco? ?-settings FILE -resolved FILE -patches FILES? ?-extra FILES?
       tclsh scripts/handoff.tcl check-views VIEWS_DIR
       tclsh scripts/handoff.tcl check-sdc FILE...
       tclsh scripts/handoff.tcl check-budgets LIBERTY ARRIVAL FUNC_SDC
       tclsh scripts/handoff.tcl check-lef LEF DEF LIBERTY
       tclsh scripts/handoff.tcl read-back HANDOFF_DIR"

set design oce_endpoint
set script_dir [file dirname [file normalize [info script]]]
set view_files {
    oce_endpoint.gds oce_endpoint.lef oce_endpoint_slow.lib oce_endpoint_fast.lib oce_endpoint.v
    oce_endpoint.spef oce_endpoint_func.sdc oce_endpoint_shift.sdc
}
set corners {slow fast}
set modes {func shift}
set failures {}
set macro_port_paths {}

proc fail {message} {
    lappend ::failures $message
    puts "handoff: FAIL $message"
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Return the value of an option in an argument list, or the default
proc option {arguments name {default ""}} {
    set at [lsearch -exact $arguments $name]
    if {$at < 0} {
        return $default
    }
    return [lindex $arguments $at+1]
}

# Return the arguments left once the options and flags are taken out
proc positionals {arguments valued} {
    set found {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {$word in $valued} {
            incr i
        } elseif {![string match -* $word] || [string is double -strict $word]} {
            lappend found $word
        }
    }
    return $found
}

# Views
proc check_views {views_dir} {
    foreach name $::view_files {
        set path [file join $views_dir $name]
        if {![file exists $path]} {
            fail "view $name is missing from $views_dir"
        } elseif {[file size $path] == 0} {
            fail "view $name is empty"
        } else {
            puts "handoff: view $name, [file size $path] bytes"
        }
    }
}

# Constraints
# Each SDC is read in an interpreter that knows only the SDC commands that write_sdc uses and the object
# queries. A sourced file, a variable, a procedure or any other Tcl then stops the read, so a file that
# passes holds every value itself. Absolute paths are refused even in comments.
set sdc_commands {
    current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay set_load
    set_driving_cell set_input_transition set_case_analysis set_timing_derate set_max_transition
    set_max_capacitance set_max_fanout set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing set_clock_gating_check set_max_area set_operating_conditions set_wire_load_model
}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}

proc sdc_record {command args} {
    lappend ::sdc_record [list $command $args]
    return ""
}

proc sdc_query {command args} {
    return [lindex [positionals $args {-of_objects -filter}] end]
}

proc check_sdc {path {build_paths {}}} {
    set name [file tail $path]
    if {![file exists $path] || [file size $path] == 0} {
        fail "$name is missing or empty"
        return {}
    }
    set text [read_file $path]
    set before [llength $::failures]

    set number 0
    foreach line [split $text \n] {
        incr number
        if {[regexp {(?:^|[\s\{"'=\[])(/[A-Za-z0-9_.+-]+/[^\s\}"']*)} $line -> found]} {
            fail "$name line $number names the path $found"
        }
        foreach build_path $build_paths {
            if {$build_path ne "" && [string first $build_path $line] >= 0} {
                fail "$name line $number names the build folder $build_path"
            }
        }
    }

    set reader [interp create]
    foreach command [$reader eval {info commands}] {
        if {$command ni {list rename}} {
            $reader eval [list rename $command {}]
        }
    }
    $reader eval {rename rename {}}
    foreach command $::sdc_commands {
        interp alias $reader $command {} sdc_record $command
    }
    foreach command $::sdc_queries {
        interp alias $reader $command {} sdc_query $command
    }
    set ::sdc_record {}
    if {[catch {$reader eval $text} message]} {
        fail "$name does not stand alone: $message"
    }
    interp delete $reader

    if {[llength $::failures] == $before} {
        puts "handoff: $name reads alone, [llength $::sdc_record] commands, no sourced file or build path"
    }
    return $::sdc_record
}

# Return the port budgets of a recorded SDC as {port {clock CLOCK max VALUE min VALUE kind input|output}}
proc sdc_budgets {record} {
    set budgets {}
    foreach entry $record {
        lassign $entry command arguments
        if {$command ni {set_input_delay set_output_delay}} continue
        set words [positionals $arguments {-clock -reference_pin}]
        lassign $words value ports
        set clock [option $arguments -clock]
        set side [expr {"-min" in $arguments ? "min" : ("-max" in $arguments ? "max" : "both")}]
        set kind [expr {$command eq "set_input_delay" ? "input" : "output"}]
        foreach port $ports {
            dict set budgets $port clock $clock
            dict set budgets $port kind $kind
            foreach limit [expr {$side eq "both" ? {min max} : $side}] {
                dict set budgets $port $limit $value
            }
        }
    }
    return $budgets
}

# Return the clocks of a recorded SDC as {clock {period P setup U hold U}}
proc sdc_clocks {record} {
    set clocks {}
    set sources {}
    foreach entry $record {
        lassign $entry command arguments
        if {$command eq "create_clock"} {
            set name [option $arguments -name]
            dict set clocks $name period [option $arguments -period]
            foreach port [lindex [positionals $arguments {-name -period -waveform}] end] {
                dict set sources $port $name
            }
        }
    }
    foreach entry $record {
        lassign $entry command arguments
        if {$command eq "create_generated_clock"} {
            set master [dict get $sources [option $arguments -source]]
            set source_period [dict get $clocks $master period]
            set edges [option $arguments -edges]
            set divide [option $arguments -divide_by 1]
            if {$edges ne ""} {
                set period [expr {([lindex $edges 2] - [lindex $edges 0]) / 2.0 * $source_period}]
            } else {
                set period [expr {$divide * $source_period}]
            }
            dict set clocks [option $arguments -name] period $period
        } elseif {$command eq "set_clock_uncertainty"} {
            set side [expr {"-setup" in $arguments ? "setup" : "hold"}]
            foreach clock [lindex [positionals $arguments {}] end] {
                dict set clocks $clock $side [lindex [positionals $arguments {}] 0]
            }
        }
    }
    return $clocks
}

# Return the output loads of a recorded SDC as {port load}
proc sdc_loads {record} {
    set loads {}
    foreach entry $record {
        lassign $entry command arguments
        if {$command eq "set_load"} {
            lassign [positionals $arguments {}] value ports
            foreach port $ports {
                dict set loads $port $value
            }
        }
    }
    return $loads
}

# Liberty
# The reader takes the line structure that write_timing_model gives: one group opening or closing on a line,
# and tables continued with a backslash.
proc read_liberty {path} {
    set templates {}
    set pins {}
    set timings {}
    set stack {}
    set pending ""
    foreach line [split [read_file $path] \n] {
        if {[string index $line end] eq "\\"} {
            append pending [string range $line 0 end-1]
            continue
        }
        set line "$pending$line"
        set pending ""
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> group name]} {
            lappend stack [list $group $name]
            if {$group eq "pin"} {
                set pin_name $name
            } elseif {$group eq "timing"} {
                set timing [dict create]
            } elseif {$group eq "lu_table_template"} {
                set template [dict create]
            } elseif {[lindex $stack end-1 0] eq "timing"} {
                set table [dict create template $name]
            }
            continue
        }
        if {[regexp {^\s*\}\s*$} $line]} {
            lassign [lindex $stack end] group name
            set stack [lrange $stack 0 end-1]
            if {$group eq "lu_table_template"} {
                dict set templates $name $template
            } elseif {$group eq "timing"} {
                dict lappend timings $pin_name $timing
            } elseif {[lindex $stack end 0] eq "timing"} {
                dict set timing tables $group $table
            }
            continue
        }
        lassign [lindex $stack end] group name
        if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
            if {$group eq "pin"} {
                dict set pins $pin_name $key $value
            } elseif {$group eq "timing"} {
                dict set timing $key $value
            } elseif {$group eq "lu_table_template"} {
                dict set template $key $value
            }
        } elseif {[regexp {^\s*(index_[123]|values)\s*\((.*)\)\s*;} $line -> key body]} {
            set rows {}
            foreach row [regexp -all -inline {"[^"]*"} $body] {
                lappend rows [split [string trim $row \"] ,]
            }
            if {$group eq "lu_table_template"} {
                dict set template $key [lindex $rows 0]
            } else {
                dict set table $key $rows
            }
        }
    }
    dict for {pin_name list} $timings {
        dict set pins $pin_name timings $list
    }
    return [list $templates $pins]
}

# Interpolate a list of points linearly, holding the end values
proc interpolate {axis values at} {
    if {[llength $axis] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $axis] - 1}]
    set i 0
    while {$i < $last - 1 && $at > [lindex $axis $i+1]} {
        incr i
    }
    set x0 [lindex $axis $i]
    set x1 [lindex $axis $i+1]
    set share [expr {max(0.0, min(1.0, ($at - $x0) / double($x1 - $x0)))}]
    return [expr {[lindex $values $i] + $share * ([lindex $values $i+1] - [lindex $values $i])}]
}

# Evaluate a table with every transition at zero and the load given
proc table_value {templates table load} {
    set rows [dict get $table values]
    if {![dict exists $templates [dict get $table template]]} {
        return [lindex $rows 0 0]
    }
    set template [dict get $templates [dict get $table template]]
    set points {}
    set axes {}
    foreach axis {1 2} {
        if {[dict exists $template variable_$axis]} {
            set variable [dict get $template variable_$axis]
            lappend points [expr {$variable eq "total_output_net_capacitance" ? $load : 0.0}]
            lappend axes [dict get $template index_$axis]
        }
    }
    if {[llength $axes] == 1} {
        return [interpolate [lindex $axes 0] [lindex $rows 0] [lindex $points 0]]
    }
    set column {}
    foreach row $rows {
        lappend column [interpolate [lindex $axes 1] $row [lindex $points 1]]
    }
    return [interpolate [lindex $axes 0] $column [lindex $points 0]]
}

# Return {kind value} pairs of a pin's arcs to clk, each the worse of rise and fall
proc pin_arcs {templates pin load} {
    set arcs {}
    if {![dict exists $pin timings]} {
        return $arcs
    }
    foreach timing [dict get $pin timings] {
        if {![dict exists $timing related_pin] || [dict get $timing related_pin] ne "clk"} continue
        set type [dict get $timing timing_type]
        if {$type ni {setup_rising hold_rising rising_edge}} continue
        set early [dict exists $timing sdf_cond]
        set values {}
        dict for {name table} [dict get $timing tables] {
            if {$name in {rise_constraint fall_constraint cell_rise cell_fall}} {
                lappend values [table_value $templates $table $load]
            }
        }
        if {![llength $values]} continue
        if {$type eq "rising_edge" && $early} {
            set kind early
            set value [tcl::mathfunc::min {*}$values]
        } else {
            set kind [dict get {setup_rising setup hold_rising hold rising_edge late} $type]
            set value [tcl::mathfunc::max {*}$values]
        }
        if {[dict exists $arcs $kind]} {
            set other [dict get $arcs $kind]
            set value [expr {$kind eq "early" ? min($value, $other) : max($value, $other)}]
        }
        dict set arcs $kind $value
    }
    return $arcs
}

# Group a port under its interface
proc interface {port} {
    foreach {pattern name} {
        link_rx_* "link receive" link_tx_* "link transmit" mc_cmd_* "memory command" mc_wdata* "memory write data"
        mc_rdata* "memory read data" s_axil_* "AXI4-Lite" irq status axi_clk_phase status scan_* test
    } {
        if {[string match $pattern $port]} {
            return $name
        }
    }
    return other
}

# Hold each port of a timing view to its budget
# A budget counts from the mean clock arrival at the registers, and the view counts from the clk pin, so the
# arrival measured in the session that wrote the view is added back. Inputs need setup and hold arcs and
# outputs a late and an early clock-to-output arc. A port under case analysis has none and is listed apart.
proc check_budgets {lib_path arrival_path budgets clocks loads held} {
    lassign [read_liberty $lib_path] templates pins
    set arrival {}
    foreach line [split [read_file $arrival_path] \n] {
        if {[llength $line] == 2} {
            dict set arrival {*}$line
        }
    }
    set worst {}
    set checked 0
    set name [file tail $lib_path]
    dict for {port budget} $budgets {
        if {$port in $held} continue
        set clock [dict get $budget clock]
        if {![dict exists $clocks $clock period] || ![dict exists $arrival $clock]} {
            fail "$name: no period or mean arrival for clock $clock of $port"
            continue
        }
        set period [dict get $clocks $clock period]
        set setup_uncertainty [expr {[dict exists $clocks $clock setup] ? [dict get $clocks $clock setup] : 0.0}]
        set hold_uncertainty [expr {[dict exists $clocks $clock hold] ? [dict get $clocks $clock hold] : 0.0}]
        set latency [dict get $arrival $clock]
        set load [expr {[dict exists $loads $port] ? [dict get $loads $port] : 0.0}]
        if {![dict exists $pins $port]} {
            fail "$name has no pin $port"
            continue
        }
        set arcs [pin_arcs $templates [dict get $pins $port] $load]
        set maximum [dict get $budget max]
        set minimum [dict get $budget min]
        if {[dict get $budget kind] eq "input"} {
            if {![dict exists $arcs setup] || ![dict exists $arcs hold]} {
                fail "$name: input $port has no setup or hold arc to clk"
                continue
            }
            set setup_margin [expr {$period - $setup_uncertainty - $maximum - $latency - [dict get $arcs setup]}]
            set hold_margin [expr {$latency + $minimum - $hold_uncertainty - [dict get $arcs hold]}]
        } else {
            if {![dict exists $arcs late] || ![dict exists $arcs early]} {
                fail "$name: output $port has no clock-to-output arc from clk"
                continue
            }
            set setup_margin [expr {$period - $setup_uncertainty - $maximum - ([dict get $arcs late] - $latency)}]
            set hold_margin [expr {[dict get $arcs early] - $latency + $minimum - $hold_uncertainty}]
        }
        incr checked
        set group [interface $port]
        foreach {side margin} [list setup $setup_margin hold $hold_margin] {
            if {![dict exists $worst $group $side] || $margin < [lindex [dict get $worst $group $side] 0]} {
                dict set worst $group $side [list $margin $port [format %.0f $maximum]]
            }
            if {$margin < 0} {
                fail [format "%s: %s misses its %s budget by %.1f ps" $name $port $side [expr {-$margin}]]
            }
        }
    }
    if {$checked == 0} {
        fail "$name: no port was checked"
    }
    puts "handoff: $name holds $checked ports to their budgets"
    return [list $checked $worst $arrival]
}

# Return the ports that a recorded SDC holds by case analysis
proc held_ports {record} {
    set held {}
    foreach entry $record {
        lassign $entry command arguments
        if {$command eq "set_case_analysis"} {
            lappend held {*}[lindex $arguments 1]
        }
    }
    return $held
}

proc check_view_budgets {lib_path arrival_path record} {
    return [check_budgets $lib_path $arrival_path [sdc_budgets $record] [sdc_clocks $record] [sdc_loads $record] \
        [held_ports $record]]
}

# Read the package back
# Each mode's SDC and the SPEF are read with the package's netlist in a timer session of one corner, with the
# kit's libraries alone, as the integrator will. Any warning from the SDC or the SPEF fails the read. The four
# sessions run side by side, one thread each.
proc read_back {out_dir} {
    set script [file join $::script_dir handoff_read.tcl]
    set ::env(HANDOFF_DIR) [file normalize $out_dir]
    foreach mode $::modes {
        foreach corner {SS FF} {
            set ::env(HANDOFF_MODE) $mode
            set ::env(HANDOFF_CORNER) $corner
            set session($mode,$corner) [open |[list sta -no_init -no_splash -exit $script 2>@1] r]
        }
    }
    foreach mode $::modes {
        foreach corner {SS FF} {
            set output [read $session($mode,$corner)]
            catch {close $session($mode,$corner)}
            set lines [split $output \n]
            set start [lsearch -glob $lines "handoff_read: reading*"]
            set done [lsearch -glob $lines "handoff_read: read * cells*"]
            if {$start < 0 || $done < 0} {
                fail "the $mode SDC did not read back at $corner: [lindex $lines end]"
                continue
            }
            set problems [lsearch -all -inline -regexp [lrange $lines $start end] {Warning|Error}]
            if {[llength $problems]} {
                fail "the $mode SDC or the SPEF read back at $corner with warnings ([llength $problems]), the first: [lindex $problems 0]"
                continue
            }
            puts "handoff: oce_endpoint_$mode.sdc and oce_endpoint.spef read back at $corner: [string range [lindex $lines $done] 14 end]"
            set count [lsearch -inline -glob $lines "handoff_read: * port paths through a macro"]
            if {![regexp {(\d+) macros, (\d+) port paths} $count -> macros paths] || $macros != 10} {
                fail "the $mode read-back at $corner did not count the paths through the ten macros"
                continue
            }
            dict set ::macro_port_paths $mode $corner $paths
        }
    }
}

# LEF
# The abstract must give the die outline, a supply pin for each rail, obstructions, and every port of the
# timing view.
proc check_lef {lef_path die lib_pins} {
    set text [read_file $lef_path]
    set name [file tail $lef_path]
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        fail "$name has no SIZE"
        return
    }
    lassign $die die_width die_height
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
        fail "$name is $width x $height um, the die is $die_width x $die_height um"
    }
    set pin_names [regexp -all -inline -line {^\s*PIN\s+(\S+)} $text]
    set lef_pins {}
    foreach {match pin} $pin_names {
        lappend lef_pins $pin
    }
    foreach {supply use} {VDD POWER VSS GROUND} {
        if {![regexp "PIN $supply\\s.*?USE $use\\s*;.*?LAYER M9\\s*;.*?END $supply" $text]} {
            fail "$name has no $supply pin on M9 used as $use"
        }
    }
    if {![regexp {\n\s*OBS\s*\n} $text]} {
        fail "$name has no obstructions"
    }
    foreach pin $lib_pins {
        if {$pin ni $lef_pins} {
            fail "$name has no pin $pin"
        }
    }
    puts [format "handoff: %s is %s x %s um with %d pins" $name $width $height [llength $lef_pins]]
}

# Return the die size of a DEF in um
proc def_die {def_path} {
    set channel [open $def_path r]
    set units 1000.0
    set die {}
    while {[gets $channel line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS\s+([0-9]+)} $line -> units
        if {[regexp {^DIEAREA\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)} $line -> x0 y0 x1 y1]} {
            set die [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
            break
        }
    }
    close $channel
    return $die
}

proc check_abstract {lef_path def_path lib_path} {
    set die [def_die $def_path]
    if {$die eq ""} {
        fail "no die area in [file tail $def_path]"
        return {0 0}
    }
    lassign [read_liberty $lib_path] templates lib_pins
    check_lef $lef_path $die [dict keys $lib_pins]
    return $die
}

# Technology set-up
# tech.tcl holds only set commands, so it is read in an interpreter of its own.
proc read_tech {tech_path} {
    set reader [interp create -safe]
    if {[catch {$reader eval [read_file $tech_path]} message]} {
        interp delete $reader
        fail "[file tail $tech_path] does not read: $message"
        return {}
    }
    set values {}
    foreach name {dont_use dont_use_synthesis clock_buffers clock_inverters clock_gates hold_buffers
                  setup_margin_place setup_margin_cts setup_margin_grt} {
        if {![$reader eval [list info exists $name]] || [$reader eval [list set $name]] eq ""} {
            fail "[file tail $tech_path] has no $name"
            continue
        }
        dict set values $name [$reader eval [list set $name]]
    }
    interp delete $reader
    return $values
}

proc write_tech {tech_dir out_dir} {
    file mkdir $out_dir
    set tech [read_tech [file join $tech_dir tech.tcl]]
    if {[dict size $tech] < 9} {
        return
    }
    set source "flow/tech_setup.tcl"

    set text "# Cells barred in every stage of the layout, written by $source\n"
    append text [join [dict get $tech dont_use] \n] \n
    write_file [file join $out_dir dont_use.txt] $text

    set text "# Cells barred in synthesis, written by $source\n"
    append text [join [dict get $tech dont_use_synthesis] \n] \n
    write_file [file join $out_dir dont_use_synthesis.txt] $text

    set text "# Clock cells, written by $source\n"
    foreach {name label} {clock_buffers buffer clock_inverters inverter clock_gates gate} {
        foreach cell [dict get $tech $name] {
            append text "$label $cell\n"
        }
    }
    write_file [file join $out_dir clock_cells.txt] $text

    set text "# Hold buffers, written by $source\n"
    append text [join [dict get $tech hold_buffers] \n] \n
    write_file [file join $out_dir hold_buffers.txt] $text

    set text "# Setup margins by stage in ps, written by $source\n"
    foreach {name stage} {setup_margin_place placement setup_margin_cts clock_tree setup_margin_grt global_route} {
        append text "$stage [dict get $tech $name]\n"
    }
    write_file [file join $out_dir stage_margins.txt] $text

    set layer_rc [file join $tech_dir layer_rc.tcl]
    if {![file exists $layer_rc] || ![regexp {written by flow/tech_setup.tcl} [read_file $layer_rc]]} {
        fail "layer_rc.tcl is missing or does not name its script"
        return
    }
    file copy -force $layer_rc [file join $out_dir layer_rc.tcl]
    puts "handoff: technology set-up, [llength [dict get $tech dont_use]] barred cells, margins\
        [dict get $tech setup_margin_place], [dict get $tech setup_margin_cts] and [dict get $tech setup_margin_grt] ps"
}

# Commit and sign-off record
proc git_state {} {
    set commit [string trim [exec git rev-parse HEAD]]
    set changes [lsearch -all -inline -not -exact [split [exec git status --porcelain] \n] ""]
    return [list $commit $changes]
}

proc signoff_record {csv_path record_name} {
    set names {}
    set figures {}
    if {![file exists $csv_path]} {
        return [list {} {}]
    }
    foreach line [lrange [split [string trim [read_file $csv_path]] \n] 1 end] {
        lassign [split $line ,] name figure value
        if {$name ne $record_name} {
            continue
        }
        if {$name ni $names} {
            lappend names $name
        }
        dict set figures $figure $value
    }
    return [list $names $figures]
}

proc sha256 {path} {
    return [lindex [exec sha256sum $path] 0]
}

# Build the package
proc build {build_dir out_dir record_name options} {
    set views_dir [file join $build_dir views]
    puts "handoff: views from $views_dir"
    check_views $views_dir
    if {[llength $::failures]} {
        return
    }

    file delete -force $out_dir
    file mkdir $out_dir
    foreach name $::view_files {
        file copy [file join $views_dir $name] [file join $out_dir $name]
    }

    # Check each mode's constraints
    set build_paths [list [file normalize $build_dir] [file normalize [pwd]]]
    foreach mode $::modes {
        set record($mode) [check_sdc [file join $out_dir oce_endpoint_$mode.sdc] $build_paths]
    }

    # Hold the timing views to the port budgets of the functional mode
    foreach corner $::corners {
        set result($corner) [check_view_budgets [file join $out_dir oce_endpoint_$corner.lib] \
            [file join $views_dir oce_endpoint_$corner.arrival] $record(func)]
    }
    set held [held_ports $record(func)]

    # Read the constraints and parasitics back with the netlist
    read_back $out_dir

    # Check the abstract against the die and the timing view
    set die [check_abstract [file join $out_dir oce_endpoint.lef] [file join $build_dir pnr 6_final.def] \
        [file join $out_dir oce_endpoint_slow.lib]]

    # Check the netlist and parasitics name the block
    if {![regexp "module $::design\\s*\\(" [read_file [file join $out_dir oce_endpoint.v]]]} {
        fail "oce_endpoint.v has no module $::design"
    }
    set channel [open [file join $out_dir oce_endpoint.spef] r]
    set head [read $channel 4000]
    close $channel
    if {![regexp "\\*DESIGN\\s+\"$::design\"" $head]} {
        fail "oce_endpoint.spef does not name $::design"
    }

    # Copy the technology set-up and the layout hooks
    # A layout with a settings file of its own ships that file and every setting that the flow read, in place
    # of the 1.0 settings files.
    write_tech [file join $build_dir tech] [file join $out_dir tech]
    file mkdir [file join $out_dir hooks]
    set settings {}
    if {[dict exists $options -settings]} {
        set hooks [lsort [glob -nocomplain flow/*.tcl]]
        set settings [copy_settings $out_dir $die [dict get $options -settings] [dict get $options -resolved]]
    } else {
        set hooks [lsort [concat [glob -nocomplain flow/*.tcl] [glob -nocomplain flow/*.mk]]]
    }
    if {![llength $hooks]} {
        fail "no layout hooks in flow/"
    }
    foreach hook $hooks {
        file copy $hook [file join $out_dir hooks [file tail $hook]]
    }
    puts "handoff: [llength $hooks] layout hooks"

    # Copy the source patches of a layout built from a patched copy
    set patches {}
    if {[dict exists $options -patches]} {
        set patches [dict get $options -patches]
        if {![llength $patches]} {
            fail "no source patches given"
        }
        file mkdir [file join $out_dir patches]
        foreach patch $patches {
            set name [string map {/ _} [file join [file tail [file dirname [file dirname $patch]]] [file tail $patch]]]
            file copy $patch [file join $out_dir patches $name]
        }
        puts "handoff: [llength $patches] source patches"
    }

    # Copy the ECO stage for a package of an ECO's layout
    if {[dict exists $options -eco]} {
        file mkdir [file join $out_dir hooks eco]
        foreach script [lsort [glob -nocomplain eco/*.tcl eco/*.py eco/patches/*.patch]] {
            file copy $script [file join $out_dir hooks eco [file tail $script]]
        }
        puts "handoff: the ECO stage and its patches"
    }

    # Copy the extra files beside the views
    set extras {}
    if {[dict exists $options -extra]} {
        set extras [copy_extras $out_dir [dict get $options -extra]]
    }

    if {[llength $::failures]} {
        return
    }
    write_manifest $out_dir $die $held [array get result] $record_name $settings $patches $extras
}

# Each extra file must exist, hold something and take a name that no other file of the package has.
proc copy_extras {out_dir paths} {
    if {![llength $paths]} {
        fail "no extra files given"
        return {}
    }
    set names {}
    foreach path $paths {
        set name [file tail $path]
        if {![file isfile $path] || [file size $path] == 0} {
            fail "extra file $path is missing or empty"
            continue
        }
        if {$name in $names || [file exists [file join $out_dir $name]]} {
            fail "extra file $path takes the name of another file of the package"
            continue
        }
        file copy $path [file join $out_dir $name]
        lappend names $name
    }
    puts "handoff: [llength $names] extra files"
    return $names
}

# Copy a layout's own settings file and the settings that the flow read, and check the die against them
# The resolved file holds one "NAME: value" line for each setting, as the stock flow prints it.
# Where several files are given, the first is the layout's own settings file, and the files that it reads
# follow it, each copied under its folder's name.
proc copy_settings {out_dir die settings_paths resolved_path} {
    foreach path [concat $settings_paths [list $resolved_path]] {
        if {![file exists $path]} {
            fail "no settings file $path"
            return {}
        }
    }
    set settings_path [lindex $settings_paths 0]
    file copy $settings_path [file join $out_dir hooks config.mk]
    foreach path [lrange $settings_paths 1 end] {
        file copy $path [file join $out_dir hooks [file tail [file dirname $path]]_[file tail $path]]
    }
    set values {}
    foreach line [split [read_file $resolved_path] \n] {
        if {[regexp {^([A-Z][A-Z_0-9]*): ?(.*)$} $line -> name value]} {
            dict set values $name [string trim $value]
        }
    }
    foreach name {DIE_AREA CORE_AREA} {
        if {![dict exists $values $name] || [dict get $values $name] eq ""} {
            fail "the flow settings give no $name"
            return {}
        }
    }
    lassign [dict get $values DIE_AREA] x0 y0 x1 y1
    lassign $die width height
    if {abs(($x1 - $x0) - $width) > 0.001 || abs(($y1 - $y0) - $height) > 0.001} {
        fail [format "the flow settings give a die of %.3f x %.3f um, the layout %.3f x %.3f um" \
            [expr {$x1 - $x0}] [expr {$y1 - $y0}] $width $height]
    }
    set text "# Settings that the layout flow read, printed by the stock flow with hooks/config.mk\n"
    dict for {name value} $values {
        append text "$name: $value\n"
    }
    write_file [file join $out_dir hooks settings.txt] $text
    puts "handoff: settings file $settings_path, [dict size $values] settings, die [dict get $values DIE_AREA]"
    return [list $settings_path [dict get $values DIE_AREA] [dict get $values CORE_AREA] [lrange $settings_paths 1 end]]
}

# Manifest
proc write_manifest {out_dir die held results record_name settings patches {extras {}}} {
    lassign [git_state] commit changes
    lassign [signoff_record runs/signoff.csv $record_name] runs figures
    lassign $die width height
    set die_area [expr {$width * $height}]

    set text "Nelson-OCE endpoint hand-off\n\n"
    append text "Block        $::design\n"
    append text [format "Die          %.3f x %.3f um, %.1f um2\n" $width $height $die_area]
    append text "Commit       $commit\n"
    if {[llength $changes]} {
        append text "Tree         dirty, [llength $changes] paths differ from the commit:\n"
        foreach change $changes {
            append text "             $change\n"
        }
    } else {
        append text "Tree         clean\n"
    }
    append text "Written      [clock format [clock seconds] -gmt 1 -format {%Y-%m-%d %H:%M UTC}]\n\n"

    if {[llength $settings]} {
        lassign $settings settings_path die_setting core_setting read_paths
        append text "Layout settings and source\n\n"
        append text "The layout was built with the settings file $settings_path (hooks/config.mk, sha256\n"
        append text "[sha256 $settings_path]), read over the 1.0 settings, which the package does not hold.\n"
        foreach path $read_paths {
            append text "It reads $path (hooks/[file tail [file dirname $path]]_[file tail $path], sha256\n"
            append text "[sha256 $path]).\n"
        }
        append text "hooks/settings.txt lists every setting that the flow read. DIE_AREA is $die_setting and\n"
        append text "CORE_AREA is $core_setting.\n"
    }
    if {[llength $patches]} {
        append text "The source is the commit with these patches applied in order (patches/):\n"
        foreach patch $patches {
            append text "  [sha256 $patch]  $patch\n"
        }
    }
    if {[llength $settings] || [llength $patches]} {
        append text "\n"
    }

    append text "Sign-off run\n\n"
    if {![llength $runs]} {
        append text "runs/signoff.csv holds no sign-off run, so this package is not signed off.\n\n"
    } else {
        append text "The sign-off run recorded in runs/signoff.csv is [join $runs {, }].\n"
        if {[dict exists $figures die_area_um2] && abs([dict get $figures die_area_um2] - $die_area) < 0.5} {
            append text "Its die area, [dict get $figures die_area_um2] um2, matches this layout. The record names no layout\n"
            append text "file, so the match rests on the die area alone. Its figures:\n\n"
            dict for {figure value} $figures {
                append text [format "  %-22s %s\n" $figure $value]
            }
            append text "\n"
        } else {
            set recorded [expr {[dict exists $figures die_area_um2] ? [dict get $figures die_area_um2] : "none"}]
            append text [format "Its die area (%s um2) is not that of this layout (%.1f um2), so the record\n" $recorded $die_area]
            append text "belongs to an earlier layout and this package is not signed off.\n\n"
        }
    }

    append text "Port budgets in the timing views\n\n"
    append text "Each port of the functional SDC is held to its budget with the arcs of each view, at zero\n"
    append text "transition on clk and the inputs and at the SDC's output load, counting from the mean clock\n"
    append text "arrival at the registers that the session writing the view measured. The margins are the\n"
    append text "worst of each interface in ps. The views carry no common path pessimism removal, so they\n"
    append text "read a few tens of ps below the sign-off slacks.\n\n"
    dict for {corner result} $results {
        lassign $result checked worst arrival
        append text "$corner corner: $checked ports, mean clock arrival [join [lmap {clock value} $arrival {format "%s %s ps" $clock $value}] {, }]\n"
        append text [format "  %-18s %6s %8s %-18s %8s %s\n" Interface Budget Setup "" Hold ""]
        dict for {group sides} $worst {
            lassign [dict get $sides setup] setup setup_port budget
            lassign [dict get $sides hold] hold hold_port
            append text [format "  %-18s %6s %8.1f %-18s %8.1f %s\n" $group $budget $setup $setup_port $hold $hold_port]
        }
        append text "\n"
    }
    append text "Every port met its budget in both views. Ports under case analysis in the functional mode\n"
    append text "carry no arcs and are timed in the shift SDC alone: [join [lsort -dictionary -unique $held] { }].\n"
    append text "The resets are bounded by set_max_delay in the SDC and carry a setup arc only.\n\n"

    append text "Figures on typical-only SRAM views\n\n"
    append text "The ten SRAM macros have a single typical Liberty view, used at both corners with a 10% derate\n"
    append text "(set_timing_derate in each SDC). These figures rest on it and are estimates: every timing\n"
    append text "figure of a path into or out of a macro, the minimum period of the timing views, the\n"
    append text "clock-tree path arcs (the macros' clock-pin loads), and the power and IR-drop figures of the\n"
    append text "sign-off.\n"
    dict for {mode corners} $::macro_port_paths {
        dict for {corner paths} $corners {
            append text "The $mode read-back at $corner found $paths timing paths between a port and a macro.\n"
        }
    }
    if {[tcl::mathop::+ {*}[concat {*}[lmap {mode corners} $::macro_port_paths {dict values $corners}]]] == 0} {
        append text "No port arc of the timing views passes through a macro, so the port margins above do not\n"
        append text "rest on the macros' timing, only on their clock-pin loads.\n\n"
    } else {
        append text "The port arcs of those paths rest on the macros' typical-only views and are estimates.\n\n"
    }

    if {[llength $extras]} {
        append text "Other files\n\n"
        append text "These files stand beside the views. The first line of each says what it holds.\n\n"
        foreach name $extras {
            set full [file join $out_dir $name]
            set channel [open $full r]
            gets $channel first
            close $channel
            append text "  [sha256 $full]  $name\n"
            append text "      [string trimleft $first {# }]\n"
        }
        append text "\n"
    }

    append text "Files\n\n"
    append text "One extraction corner exists in the kit, so oce_endpoint.spef serves both timing corners.\n"
    append text "The SDC files are in ps and fF, the units of the kit's Liberty.\n\n"
    foreach path [lsort [glob -directory $out_dir -tails -types f * */*]] {
        set full [file join $out_dir $path]
        append text [format "%s  %10d  %s\n" [sha256 $full] [file size $full] $path]
    }
    write_file [file join $out_dir MANIFEST.txt] $text
    puts "handoff: wrote [file join $out_dir MANIFEST.txt]"
}

# Run
lassign $argv command
switch -- $command {
    build {
        if {[llength $argv] < 3} {
            puts stderr $usage
            exit 2
        }
        set record_name $::design
        set rest [lrange $argv 3 end]
        if {[llength $rest] && ![string match -* [lindex $rest 0]]} {
            set rest [lassign $rest record_name]
        }
        set options {}
        while {[llength $rest]} {
            set rest [lassign $rest option]
            switch -- $option {
                -eco {
                    dict set options -eco 1
                }
                -settings - -resolved - -patches - -extra {
                    if {![llength $rest]} {
                        puts stderr $usage
                        exit 2
                    }
                    set rest [lassign $rest value]
                    dict set options $option $value
                }
                default {
                    puts stderr $usage
                    exit 2
                }
            }
        }
        if {[dict exists $options -settings] != [dict exists $options -resolved]} {
            puts stderr $usage
            exit 2
        }
        build [lindex $argv 1] [lindex $argv 2] $record_name $options
    }
    check-views {
        if {[llength $argv] != 2} {
            puts stderr $usage
            exit 2
        }
        check_views [lindex $argv 1]
    }
    check-sdc {
        if {[llength $argv] < 2} {
            puts stderr $usage
            exit 2
        }
        foreach path [lrange $argv 1 end] {
            check_sdc $path
        }
    }
    check-budgets {
        if {[llength $argv] != 4} {
            puts stderr $usage
            exit 2
        }
        lassign $argv command lib_path arrival_path sdc_path
        set record [check_sdc $sdc_path]
        if {![llength $failures]} {
            check_view_budgets $lib_path $arrival_path $record
        }
    }
    check-lef {
        if {[llength $argv] != 4} {
            puts stderr $usage
            exit 2
        }
        check_abstract {*}[lrange $argv 1 end]
    }
    read-back {
        if {[llength $argv] != 2} {
            puts stderr $usage
            exit 2
        }
        read_back [lindex $argv 1]
    }
    default {
        puts stderr $usage
        exit 2
    }
}
if {[llength $failures]} {
    puts "handoff: FAIL, problems found: [llength $failures]"
    exit 1
}
puts "handoff: PASS"
