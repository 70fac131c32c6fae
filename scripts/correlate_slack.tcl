# Stage slack correlation

foreach name {STAGE OUTPUT} {
    if {![info exists ::env($name)]} {
        puts "correlate_slack: FAIL $name is not set"
        exit 1
    }
}
set stage $::env(STAGE)
set output $::env(OUTPUT)
set stages {floorplan place cts grt}
set endpoint_count 1000

if {$stage eq "compare"} {
    foreach name {TABLE_DIR TECH_TCL} {
        if {![info exists ::env($name)]} {
            puts "correlate_slack: FAIL $name is not set"
            exit 1
        }
    }

    # Read the endpoint tables
    set slacks {}
    foreach name [concat $stages signoff] {
        set path [file join $::env(TABLE_DIR) $name.slack]
        if {![file readable $path]} {
            puts "correlate_slack: FAIL no endpoint table $path"
            exit 1
        }
        set channel [open $path]
        set table {}
        foreach line [split [read $channel] \n] {
            if {[llength $line] == 2} {
                dict set table {*}$line
            }
        }
        close $channel
        if {[dict size $table] < $endpoint_count} {
            puts "correlate_slack: FAIL $path holds [dict size $table] endpoints, fewer than $endpoint_count"
            exit 1
        }
        dict set slacks $name $table
    }

    # Read the stage margins
    # The placement margin is spent by the repair at the floorplan, which times the netlist with ideal clocks
    # and no wires. Placement itself repairs no setup, so its row is reported and not judged.
    source $::env(TECH_TCL)
    set margins [dict create floorplan $setup_margin_place place {} cts $setup_margin_cts grt $setup_margin_grt]

    # Sigmas that each margin must cover above the mean shift
    # The spread that a margin leaves is repaired at a later stage: twice after the floorplan and once after the
    # clock tree. Nothing repairs setup after global routing, so its margin covers three sigmas.
    set coverage [dict create floorplan 0 place {} cts 1 grt 3]

    # Take the worst endpoints at sign-off
    set signoff [lsort -real -index 1 -stride 2 [dict get $slacks signoff]]
    set worst [lrange $signoff 0 [expr {2 * $endpoint_count - 1}]]
    puts [format "correlate_slack: %d worst sign-off endpoints, slack %.1f to %.1f ps" $endpoint_count \
              [lindex $worst 1] [lindex $worst end]]

    # Shift of each stage against sign-off
    # A positive shift means the stage saw more slack than sign-off finds, which its margin must cover.
    set failures 0
    set channel [open $output w]
    puts $channel "stage endpoints mean_ps sigma_ps worst_ps optimistic_pct margin_ps needed_ps"
    puts [format "correlate_slack: %-9s %9s %7s %7s %7s %10s %7s %7s" stage endpoints mean sigma worst optimistic margin needed]
    foreach name $stages {
        set table [dict get $slacks $name]
        set shifts {}
        set missing 0
        foreach {endpoint signoff_slack} $worst {
            if {[dict exists $table $endpoint]} {
                lappend shifts [expr {[dict get $table $endpoint] - $signoff_slack}]
            } else {
                incr missing
            }
        }
        set count [llength $shifts]
        if {$count < 0.95 * $endpoint_count} {
            puts "correlate_slack: FAIL $name lacks $missing of the $endpoint_count endpoints"
            incr failures
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$shifts] / $count}]
        set sigma [expr {sqrt([tcl::mathop::+ {*}[lmap shift $shifts {expr {($shift - $mean) ** 2}}]] / ($count - 1))}]
        set largest [tcl::mathfunc::max {*}$shifts]
        set optimistic 0
        foreach shift $shifts {
            if {$shift > 0} {
                incr optimistic
            }
        }
        set optimistic_pct [expr {100.0 * $optimistic / $count}]
        set margin [dict get $margins $name]
        set verdict "not judged"
        set needed -
        if {$margin ne ""} {
            set needed [format %.1f [expr {max(0.0, $mean + [dict get $coverage $name] * $sigma)}]]
            set verdict ok
            if {$margin < $needed} {
                set verdict FAIL
                incr failures
            }
        } else {
            set margin -
        }
        puts [format "correlate_slack: %-9s %9d %7.1f %7.1f %7.1f %9.1f%% %7s %7s %s" \
                  $name $count $mean $sigma $largest $optimistic_pct $margin $needed $verdict]
        puts $channel [format "%s %d %.1f %.1f %.1f %.1f %s %s" $name $count $mean $sigma $largest $optimistic_pct $margin $needed]
    }
    close $channel

    if {$failures > 0} {
        puts "correlate_slack: FAIL $failures stage margins do not cover the measured shift"
        exit 1
    }
    puts "correlate_slack: PASS every stage margin covers the measured shift"
    exit 0
}

foreach name {LAYOUT LIBERTY SDC LAYER_RC FLOW_HOME} {
    if {![info exists ::env($name)]} {
        puts "correlate_slack: FAIL $name is not set"
        exit 1
    }
}
if {$stage ni [concat $stages signoff]} {
    puts "correlate_slack: FAIL unknown stage $stage"
    exit 1
}
set layout $::env(LAYOUT)
if {![file readable $layout]} {
    puts "correlate_slack: FAIL no layout $layout"
    exit 1
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
set sdc [file normalize $::env(SDC)]
set root [file dirname [file dirname $sdc]]

# Read the slow corner
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}

# Read the layout
if {$stage eq "signoff"} {
    read_lef [file join $platform lef asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram7_64x256} {
        read_lef [file join $platform lef $macro.lef]
    }
    read_def $layout
} else {
    read_db $layout
}
puts "correlate_slack: $stage layout [file tail $layout]"

# Extract the routed layout as sign-off does
# Sign-off takes the cut resistance from the kit's via values, which the set-up's via lines repeat in kohm.
if {$stage eq "signoff"} {
    if {![info exists ::env(SPEF)]} {
        puts "correlate_slack: FAIL SPEF is not set"
        exit 1
    }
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
    write_spef $::env(SPEF)
}

# Load the stage's parasitics
if {$stage ne "signoff"} {
    source $::env(LAYER_RC)
}
proc load_parasitics {stage} {
    switch $stage {
        floorplan {}
        place - cts {estimate_parasitics -placement}
        grt {estimate_parasitics -global_routing}
        signoff {read_spef $::env(SPEF)}
    }
}
load_parasitics $stage

# Read the constraints
# Clocks are ideal at placement and propagated from the clock tree on. The parasitics are loaded again after
# the constraints, because the port budgets ask for clock arrivals while the constraints are read.
set ::clock_tree_built [expr {$stage ni {floorplan place}}]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
cd $root
read_sdc $sdc
load_parasitics $stage

# Write the slack of every endpoint
# Setup, recovery, output and maximum-delay ends count alike, each with its worst path.
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
set table {}
foreach end $ends {
    set name [string map {\\ {}} [get_full_name [$end pin]]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $table $name] || $slack < [dict get $table $name]} {
        dict set table $name $slack
    }
}
set table [lsort -real -index 1 -stride 2 $table]
set channel [open $output w]
foreach {name slack} $table {
    puts $channel [format "%s %.2f" $name $slack]
}
close $channel
puts [format "correlate_slack: %s %d endpoints, worst setup slack %.1f ps, wrote %s" $stage \
          [expr {[llength $table] / 2}] [lindex $table 1] $output]
