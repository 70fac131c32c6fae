# Worst paths of a final layout

foreach name {LAYOUT LIBERTY SDC LAYER_RC FLOW_HOME DELAY OUTPUT} {
    if {![info exists ::env($name)]} {
        puts "worst_paths: FAIL $name is not set"
        exit 1
    }
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
set path_count 5

# Read one corner's libraries and the layout
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram7_64x256} {
    read_lef [file join $platform lef $macro.lef]
}
read_def $::env(LAYOUT)
puts "worst_paths: layout $::env(LAYOUT)"

# Extract as the stage-slack correlation does
set tech [ord::get_db_tech]
set channel [open $::env(LAYER_RC)]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
        [$tech findLayer $via] setResistance [expr {$resistance * 1000.0}]
    }
}
close $channel
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $::env(OUTPUT).spef

# Read the constraints with the clock tree built
set ::clock_tree_built 1
set sdc [file normalize $::env(SDC)]
cd [file dirname [file dirname $sdc]]
read_sdc $sdc
read_spef $::env(OUTPUT).spef

# Apply the specification's 5% on-chip variation, and 10% on the macros, whose views are typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram7_64x256} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells $macro/$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells $macro/$macro]
}

# Report the worst setup and hold slack at some endpoints alone
if {[info exists ::env(ENDPOINTS)]} {
    set pins [get_pins $::env(ENDPOINTS)]
    if {[llength $pins] == 0} {
        puts "worst_paths: FAIL no pin matches $::env(ENDPOINTS)"
        exit 1
    }
    foreach delay {max min} {
        set worst [lindex [find_timing_paths -path_delay $delay -to $pins -group_path_count 1 -sort_by_slack] 0]
        puts [format "worst_paths: %d endpoints %s, %s slack %.1f ps at %s" [llength $pins] $::env(ENDPOINTS) \
            [expr {$delay eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]]]
    }
}

# Report the worst path of each named group
# PATH_GROUPS holds entries of the form name=from=to, separated by spaces, with * in the patterns and an empty
# side for any. A group that matches no path fails, so a renamed register cannot pass unseen.
if {[info exists ::env(PATH_GROUPS)]} {
    foreach entry $::env(PATH_GROUPS) {
        lassign [split $entry =] name from to
        set options [list -path_delay $::env(DELAY) -group_path_count 1 -sort_by_slack]
        if {$from ne ""} {
            set starts [concat [get_pins -quiet $from] [get_cells -quiet $from]]
            if {[llength $starts] == 0} {
                puts "worst_paths: FAIL group $name: no pin or cell matches $from"
                exit 1
            }
            lappend options -from $starts
        }
        if {$to ne ""} {
            set ends [get_pins -quiet $to]
            if {[llength $ends] == 0} {
                puts "worst_paths: FAIL group $name: no pin matches $to"
                exit 1
            }
            lappend options -to $ends
        }
        set worst [lindex [find_timing_paths {*}$options] 0]
        if {$worst eq ""} {
            puts "worst_paths: FAIL group $name: no path from $from to $to"
            exit 1
        }
        puts [format "worst_paths: group %-12s slack %6.1f ps from %s to %s" $name [sta::time_sta_ui [$worst slack]] \
            [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]]
    }
}

# Report the worst endpoint paths of every group together
set report $::env(OUTPUT).full
report_checks -path_delay $::env(DELAY) -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report

# Summarize each path: its ends, slack, cells between them and the clock arrivals at both registers
# A path's data cells follow the launching pin and end at the endpoint. The clock arrivals are the times at
# the registers' clock pins, each from its own clock edge.
set channel [open $report]
set lines [split [read $channel] \n]
close $channel
set summary [open $::env(OUTPUT) w]
set count 0
foreach line $lines {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
        set section launch
        set cells 0
        set launch_clock {}
        set capture_clock {}
        set widest 0.0
    } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
    } elseif {[regexp {^\s+\S+\s+(\S+)\s+(\S+) [\^v] (\S+)/(CLK|clk|rclk|wclk) } $line -> delay time pin] && $section ne "data"} {
        if {$section eq "launch"} {
            set launch_clock $time
            set section data
        } else {
            set capture_clock [format %.1f [expr {$time - $edge}]]
        }
    } elseif {[regexp {^\s+\d+\s+\S+\s+\S+\s+(\S+)\s+\S+ [\^v] (\S+) \(} $line -> delay pin] && $section eq "data"} {
        incr cells
        set widest [expr {max($widest, $delay)}]
    } elseif {[regexp {^\s+\S+\s+\S+\s+\S+ [\^v] (\S+) \(} $line -> pin] && $section eq "data"} {
        set end $pin
    } elseif {[regexp {data arrival time} $line] && $section eq "data"} {
        set section capture
        set edge 0.0
    } elseif {[regexp {^\s+\S+\s+(\S+)\s+clock \S+ \((rise|fall) edge\)} $line -> time] && $section eq "capture"} {
        set edge $time
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack] && $count < $path_count} {
        puts $summary [format "%-45s %-58s slack %7.1f ps, %2d cells, widest stage %5.1f ps, clock at launch %s ps, at capture %s ps" \
            $start $end $slack $cells $widest [expr {$launch_clock eq "" ? "-" : $launch_clock}] \
            [expr {$capture_clock eq "" ? "-" : $capture_clock}]]
        incr count
    }
}
close $summary
if {$count < $path_count} {
    puts "worst_paths: FAIL read $count paths from $report, expected $path_count"
    exit 1
}
puts "worst_paths: wrote $::env(OUTPUT) and $report"

# Report the worst clock gate enable checks
set enable_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
if {[llength $enable_pins] == 0} {
    puts "worst_paths: FAIL no clock gate enable pin in the layout"
    exit 1
}
set gates [open $::env(OUTPUT).gates w]
foreach path [find_timing_paths -path_delay $::env(DELAY) -to $enable_pins -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack] {
    puts $gates [format "%-45s %-58s slack %7.1f ps" [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $gates
puts "worst_paths: [llength $enable_pins] clock gate enables, the worst in $::env(OUTPUT).gates"

