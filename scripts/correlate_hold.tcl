# Hold margin correlation

foreach name {STAGE OUTPUT} {
    if {![info exists ::env($name)]} {
        puts "correlate_hold: FAIL $name is not set"
        exit 1
    }
}
set stage $::env(STAGE)
set output $::env(OUTPUT)
set stages {cts grt}
set modes {func shift}
set endpoint_count 1000

# Sigmas that each margin must cover above the mean shift
# Hold is repaired again at global route, so the spread left by the tree stage's margin gets one more repair.
# Nothing repairs hold after global route, so its margin covers three sigmas.
set coverage [dict create cts 1 grt 3]

# Flat chip timing reads hold inside the block 4 to 6 ps worse than the block alone, and the chip carries two
# blocks, so the global-route margin carries the larger figure on top of the measured shift.
set chip_allowance [dict create cts 0.0 grt 6.0]

proc read_table {path} {
    if {![file readable $path]} {
        puts "correlate_hold: FAIL no endpoint table $path"
        exit 1
    }
    set channel [open $path]
    set table {}
    set line_number 0
    foreach line [split [read $channel] \n] {
        incr line_number
        if {$line eq ""} {
            continue
        }
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            puts "correlate_hold: FAIL $path line $line_number is not an endpoint and a slack"
            exit 1
        }
        dict set table {*}$line
    }
    close $channel
    return $table
}

if {$stage eq "compare"} {
    foreach name {TABLE_DIR FLOW_SETTINGS} {
        if {![info exists ::env($name)]} {
            puts "correlate_hold: FAIL $name is not set"
            exit 1
        }
    }

    # Read each mode's endpoint tables
    set slacks {}
    foreach name [concat $stages signoff] {
        foreach mode $modes {
            set table [read_table [file join $::env(TABLE_DIR) ${name}_$mode.hold]]
            if {[dict size $table] < $endpoint_count} {
                puts "correlate_hold: FAIL $name $mode holds [dict size $table] endpoints, fewer than $endpoint_count"
                exit 1
            }
            dict set slacks $name $mode $table
            puts [format "correlate_hold: %s %s %d endpoints" $name $mode [dict size $table]]
        }
    }

    # Take the worse mode at each sign-off endpoint
    # The flow repairs hold on one SDC that holds neither mode, so it sees the scan hops and the functional
    # paths together, and the worse of the two modes is the closest match to that view. A stage is read in the
    # modes that sign-off times at the endpoint, so that an endpoint that only one mode times at sign-off is
    # compared in that mode alone.
    set signoff_worst {}
    set signoff_modes {}
    foreach mode $modes {
        dict for {endpoint slack} [dict get $slacks signoff $mode] {
            if {![dict exists $signoff_worst $endpoint] || $slack < [dict get $signoff_worst $endpoint]} {
                dict set signoff_worst $endpoint $slack
            }
            dict lappend signoff_modes $endpoint $mode
        }
    }

    # Read the stage margins
    # A grade may give each stage its own hold margin. Without one, both stages repair to the flow's single
    # hold slack margin.
    if {![file readable $::env(FLOW_SETTINGS)]} {
        puts "correlate_hold: FAIL no flow settings $::env(FLOW_SETTINGS)"
        exit 1
    }
    set settings {}
    set channel [open $::env(FLOW_SETTINGS)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*([A-Z_0-9]+)\s*:\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $channel
    set margins {}
    foreach name $stages {
        set setting OCE_HOLD_MARGIN_[string toupper $name]
        if {[dict exists $settings $setting] && [dict get $settings $setting] ne ""} {
            set margin [dict get $settings $setting]
        } elseif {[dict exists $settings HOLD_SLACK_MARGIN] && [dict get $settings HOLD_SLACK_MARGIN] ne ""} {
            set setting HOLD_SLACK_MARGIN
            set margin [dict get $settings HOLD_SLACK_MARGIN]
        } else {
            puts "correlate_hold: FAIL the flow settings give no hold margin for $name"
            exit 1
        }
        if {![string is double -strict $margin]} {
            puts "correlate_hold: FAIL $setting is '$margin', not a number"
            exit 1
        }
        dict set margins $name $margin
        puts "correlate_hold: $name margin $margin ps from $setting"
    }

    # Take the worst endpoints at sign-off
    set signoff [lsort -real -index 1 -stride 2 $signoff_worst]
    set worst [lrange $signoff 0 [expr {2 * $endpoint_count - 1}]]
    puts [format "correlate_hold: %d worst sign-off endpoints, hold slack %.1f to %.1f ps" $endpoint_count \
              [lindex $worst 1] [lindex $worst end]]

    # Shift of each stage against sign-off
    # A positive shift means the stage saw more hold slack than sign-off finds, which its margin must cover.
    # Endpoints that a stage does not time are left out of its figures and counted. Hold buffers change the
    # drivers of an endpoint's net, not the endpoint pin, so few should be missing.
    set failures 0
    set channel [open $output w]
    puts $channel "stage matched missing mean_ps sigma_ps worst_ps margin_ps need_ps verdict"
    foreach name $stages {
        set shifts {}
        set missing 0
        foreach {endpoint signoff_slack} $worst {
            set stage_slack {}
            foreach mode [dict get $signoff_modes $endpoint] {
                set table [dict get $slacks $name $mode]
                if {[dict exists $table $endpoint]} {
                    lappend stage_slack [dict get $table $endpoint]
                }
            }
            if {[llength $stage_slack] > 0} {
                lappend shifts [expr {[tcl::mathfunc::min {*}$stage_slack] - $signoff_slack}]
            } else {
                incr missing
            }
        }
        set count [llength $shifts]
        if {$count < 0.95 * $endpoint_count} {
            puts "correlate_hold: $name lacks $missing of the $endpoint_count endpoints FAIL"
            puts $channel "$name $count $missing - - - - - FAIL"
            incr failures
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$shifts] / $count}]
        set sigma [expr {sqrt([tcl::mathop::+ {*}[lmap shift $shifts {expr {($shift - $mean) ** 2}}]] / ($count - 1))}]
        set largest [tcl::mathfunc::max {*}$shifts]
        set margin [dict get $margins $name]
        set need [expr {max(0.0, $mean + [dict get $coverage $name] * $sigma) + [dict get $chip_allowance $name]}]
        set verdict PASS
        if {$margin < $need} {
            set verdict FAIL
            incr failures
        }
        puts [format "correlate_hold: %s %d matched, %d missing, shift mean %.1f ps, sigma %.1f ps, worst %.1f ps" \
                  $name $count $missing $mean $sigma $largest]
        puts [format "correlate_hold: %s margin %.1f ps, need %.1f ps %s" $name $margin $need $verdict]
        puts $channel [format "%s %d %d %.2f %.2f %.2f %.1f %.2f %s" $name $count $missing $mean $sigma $largest \
                           $margin $need $verdict]
    }
    close $channel

    if {$failures > 0} {
        puts "correlate_hold: FAIL $failures stage hold margins are under their need"
        exit 1
    }
    puts "correlate_hold: PASS every stage hold margin covers its need"
    exit 0
}

foreach name {MODE LAYOUT LIBERTY SDC_DIR FLOW_HOME} {
    if {![info exists ::env($name)]} {
        puts "correlate_hold: FAIL $name is not set"
        exit 1
    }
}
if {$stage ni [concat $stages signoff]} {
    puts "correlate_hold: FAIL unknown stage $stage"
    exit 1
}
set mode $::env(MODE)
if {$mode ni $modes} {
    puts "correlate_hold: FAIL unknown mode $mode"
    exit 1
}
set layout $::env(LAYOUT)
if {![file readable $layout]} {
    puts "correlate_hold: FAIL no layout $layout"
    exit 1
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
set sdc_dir [file normalize $::env(SDC_DIR)]
set sdc [file join $sdc_dir $mode.sdc]
if {![file readable $sdc]} {
    puts "correlate_hold: FAIL no constraints $sdc"
    exit 1
}

# Read the fast corner
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}

# Read the layout
if {$stage eq "signoff"} {
    if {![info exists ::env(SPEF)] || ![file readable $::env(SPEF)]} {
        puts "correlate_hold: FAIL no extracted parasitics for the sign-off stage"
        exit 1
    }
    read_lef [file join $platform lef asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram7_64x256} {
        read_lef [file join $platform lef $macro.lef]
    }
    read_def $layout
} else {
    if {![info exists ::env(LAYER_RC)] || ![file readable $::env(LAYER_RC)]} {
        puts "correlate_hold: FAIL no layer RC for the $stage estimate"
        exit 1
    }
    read_db $layout
    source $::env(LAYER_RC)
}
puts "correlate_hold: $stage $mode layout [file tail $layout]"

# Load the stage's parasitics
proc load_parasitics {stage} {
    switch $stage {
        cts {estimate_parasitics -placement}
        grt {estimate_parasitics -global_routing}
        signoff {read_spef $::env(SPEF)}
    }
}
load_parasitics $stage

# Read the mode's constraints
# The parasitics are loaded again after the constraints, because the port budgets ask for clock arrivals
# while the constraints are read.
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
cd [file dirname $sdc_dir]
read_sdc $sdc
load_parasitics $stage

# Write the hold slack of every endpoint
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
set table {}
foreach end $ends {
    set name [string map {\\ {}} [get_full_name [$end pin]]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $table $name] || $slack < [dict get $table $name]} {
        dict set table $name $slack
    }
}
if {[dict size $table] == 0} {
    puts "correlate_hold: FAIL $stage $mode timed no hold endpoint"
    exit 1
}
set table [lsort -real -index 1 -stride 2 $table]
set channel [open $output w]
foreach {name slack} $table {
    puts $channel [format "%s %.2f" $name $slack]
}
close $channel
puts [format "correlate_hold: %s %s %d endpoints, worst hold slack %.1f ps, wrote %s" $stage $mode \
          [expr {[llength $table] / 2}] [lindex $table 1] $output]
