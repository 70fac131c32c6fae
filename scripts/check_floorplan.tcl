# Floorplan and scan check

set failures 0

proc fail {message} {
    global failures
    puts "check_floorplan: FAIL $message"
    incr failures
}

proc pass {message} {
    puts "check_floorplan: ok   $message"
}

foreach name {CHECK_DEF CHECK_STAGE LAYOUT_CONFIG FLOW_HOME} {
    if {![info exists ::env($name)]} {
        puts "check_floorplan: FAIL $name is not set"
        exit 1
    }
}
set stage $::env(CHECK_STAGE)

# Hold the layout to a committed outline table instead of the outline targets
set outline_table ""
if {[info exists ::env(CHECK_OUTLINE)] && $::env(CHECK_OUTLINE) ne ""} {
    set outline_table $::env(CHECK_OUTLINE)
    puts "check_floorplan: outline table $outline_table"
}

# Read the flow settings
# LAYOUT_CONFIG lists the settings files in the order that the flow reads them: a later file's setting stands
# over an earlier one's, as a grade's settings stand over the 1.0 settings.
set settings {}
foreach config $::env(LAYOUT_CONFIG) {
    puts "check_floorplan: settings $config"
    set channel [open $config]
    foreach line [split [read $channel] \n] {
        if {[regexp {^export\s+([A-Z_0-9]+)\s*\??=\s*(.*)$} $line -> name value]} {
            dict set settings $name [string trim $value]
        }
    }
    close $channel
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SCAN_CHAINS SCAN_EXCLUDE SCAN_NO_TAIL} {
    if {![dict exists $settings $name]} {
        fail "the flow settings lack $name"
    }
}

# Check the routing layers
if {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq "M7"} {
    pass "signals route on M2 to M7"
} else {
    fail "signals route on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not M2 to M7"
}

# Read the layout
set platform [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $platform asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [file join $platform asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram7_64x256} {
    read_lef [file join $platform $macro.lef]
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check_floorplan: $stage layout [file tail $::env(CHECK_DEF)]"

# Sort the instances
set macros {}
set cells {}
set flops {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    lappend cells $inst
    if {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match SDFH* [$master getName]]} {
        lappend flops $inst
    }
}

# Check the outline
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set aspect [expr {$core_width / $core_height}]
if {$outline_table ne ""} {
    puts [format "check_floorplan: core %.2f x %.2f um, aspect %.3f, held to the table" $core_width $core_height $aspect]
} elseif {abs($aspect - 2.0) <= 0.01} {
    pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
} else {
    fail [format "core aspect %.3f, not 2:1" $aspect]
}

# Check the die and the core's grid
# The die is the outline that the chip sees, so it must be exactly 2:1, and the core must start on whole
# sites and rows inside it.
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
if {$outline_table ne ""} {
    puts [format "check_floorplan: die %.3f x %.3f um, held to the table" $die_width $die_height]
} elseif {[$die dx] == 2 * [$die dy]} {
    pass [format "die %.3f x %.3f um, exactly 2:1, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
} else {
    fail [format "die %.3f x %.3f um, aspect %.4f, not exactly 2:1" $die_width $die_height [expr {$die_width / $die_height}]]
}
set site_grid [expr {round(0.054 * $dbu)}]
set row_grid [expr {round(0.27 * $dbu)}]
set core_dx [expr {[$core xMin] - [$die xMin]}]
set core_dy [expr {[$core yMin] - [$die yMin]}]
if {$core_dx % $site_grid == 0 && $core_dy % $row_grid == 0 && [$core dx] % $site_grid == 0 && [$core dy] % $row_grid == 0} {
    pass "core on the site and row grid inside the die"
} else {
    fail "core is off the 0.054 um site or 0.27 um row grid inside the die"
}

# Check the starting utilization
# Before placement the cells are the scan netlist's own, so cells and macros over the core give the
# utilization that sized the outline. It must stay within two points of 52%.
if {$stage eq "floorplan" && $outline_table eq ""} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
    set text [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
    if {abs($utilization - 52.0) <= 2.0} {
        pass $text
    } else {
        fail "$text, not 52% within 2 points"
    }
}

# Compare die, core, rows and pins with the outline table
# The outline is inherited, so its utilization is recorded beside the layout and not judged.
if {$outline_table ne ""} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
    set text [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
    set record [file rootname $::env(CHECK_DEF)]_utilization.txt
    set channel [open $record w]
    puts $channel "# Generated by scripts/check_floorplan.tcl from [file tail $::env(CHECK_DEF)]"
    puts $channel "stage $stage"
    puts $channel [format "utilization_percent %.2f" $utilization]
    puts $channel [format "cell_area_um2 %.1f" $cell_area]
    puts $channel [format "macro_area_um2 %.1f" $macro_area]
    puts $channel [format "core_area_um2 %.1f" [expr {$core_width * $core_height}]]
    close $channel
    puts "check_floorplan: $text, recorded in [file tail $record]"

    set platform_cells [file join $platform asap7sc7p5t_28_R_1x_220121a.lef]
    set comparer [file join [file dirname [info script]] outline_table.py]
    set status [catch {exec python3 $comparer $::env(CHECK_DEF) --compare $outline_table --lef $platform_cells 2>@1} output]
    regsub {\n?child process exited abnormally$} $output {} output
    set differences 0
    foreach line [split [string trim $output] \n] {
        regsub {^outline-table: } $line {} line
        if {[regexp {^FAIL (.*)$} $line -> text]} {
            fail "outline $text"
            incr differences
        } elseif {[regexp {^(?:ok +|PASS )(.*)$} $line -> text]} {
            pass "outline $text"
        } else {
            puts "check_floorplan: $line"
        }
    }
    if {$status != 0 && $differences == 0} {
        fail "the outline comparison stopped without a result"
    }
}

# Check the macros
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set failures_before $failures
set expected {u_cmdq0 u_cmdq1 u_cmdq2 u_cmdq3 u_stage0 u_stage1 u_wdb u_rob u_keys0 u_keys1}
set found {}
foreach inst $macros {
    set name [string map {. /} [$inst getName]]
    lappend found $name
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        fail "$name is [$inst getOrient], not R0 or MY"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        fail "$name is off the manufacturing grid"
    }
    if {[$box yMin] % round(0.048 * $dbu) != 0} {
        fail "$name pins are off the M4 tracks"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
}
foreach name $expected {
    if {"$name/u_mem" ni $found} {
        fail "macro $name/u_mem is missing"
    }
}
if {[llength $macros] != [llength $expected]} {
    fail "[llength $macros] macros, not [llength $expected]"
}

# Check spacing between macros
# Side by side, macros leave a channel whose rows are at least 14 um long after the halos.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set least_channel [expr {round(14.0 * $dbu) + 2 * $halo_x}]
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        if {$gap_x < 0 && $gap_y < 0} {
            fail "[$first getName] overlaps [$second getName]"
        } elseif {$gap_y < 0 && $gap_x < $least_channel} {
            fail [format "%s and %s leave a channel of %.2f um" [$first getName] [$second getName] [expr {$gap_x / $dbu}]]
        }
    }
}
if {$failures == $failures_before} {
    pass "[llength $macros] macros R0 or MY, on the grid, inside the core and apart"
}

# Check the keep-outs
# No cell may stand within the row halo of a macro.
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach cell $cells {
        if {![$cell isPlaced]} {
            continue
        }
        set c [$cell getBBox]
        if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
            if {$intruders < 5} {
                fail "[$cell getName] stands in the keep-out of [$inst getName]"
            }
            incr intruders
        }
    }
}
if {$intruders == 0} {
    pass [format "no cell within %.2f um beside or %.2f um above and below a macro" [expr {$halo_x / $dbu}] [expr {$halo_y / $dbu}]]
} else {
    fail "$intruders cells in macro keep-outs"
}

# Return the pin centre of a port as {x y layer}
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

proc bus {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Build the south order
set rx [bus link_rx_data]
set tx [bus link_tx_data]
set south {link_rx_valid link_rx_last link_rx_ready link_tx_valid link_tx_last link_tx_ready}
for {set byte 0} {$byte < [llength $rx] / 8} {incr byte} {
    lappend south {*}[lrange $rx [expr {8 * $byte}] [expr {8 * $byte + 7}]]
    lappend south {*}[lrange $tx [expr {8 * $byte}] [expr {8 * $byte + 7}]]
}
lappend south mc_rdata_valid mc_rdata_last mc_rdata_ready {*}[bus mc_rdata_tag] {*}[bus mc_rdata]
lappend south mc_wdata_valid mc_wdata_last mc_wdata_ready {*}[bus mc_wdata]
lappend south mc_cmd_valid mc_cmd_ready {*}[bus mc_cmd_data]

# Check the south pins, west to east
set last_x -1
set misplaced 0
foreach name $south {
    set place [pin_place $name]
    if {$place eq {}} {
        fail "port $name has no pin"
        incr misplaced
        continue
    }
    lassign $place x y layer
    if {$y > [$die yMin] + round(0.2 * $dbu) || $x <= $last_x || $layer ne "M5"} {
        if {$misplaced < 5} {
            fail "port $name is out of the south order"
        }
        incr misplaced
    }
    set last_x $x
}
if {$misplaced == 0} {
    pass "[llength $south] south pins in the neighbours' order"
}

# Check that every other signal pin is on the north edge
set north 0
set off_north 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $south || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set place [pin_place $name]
    if {$place eq {} || [lindex $place 1] < [$die yMax] - round(0.2 * $dbu)} {
        fail "port $name is not on the north edge"
        incr off_north
    }
    incr north
}
lassign [pin_place clk] clk_x
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {$clk_x eq "" || abs($clk_x - $middle) > round(0.5 * $dbu)} {
    fail "clk is not at the middle of the north edge"
} elseif {$off_north == 0} {
    pass "$north north pins, clk at the middle"
}

# Check the supply pins
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set layers {}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    if {[dict keys $layers] eq {M9}} {
        pass "$net pins on M9"
    } else {
        fail "$net pins on [dict keys $layers], not M9 alone"
    }
}

# Check the scan chains after placement
if {$stage eq "place"} {

    # Trace a net back through buffers and inverters, counting the inversions
    proc root_net {net} {
        set inversions 0
        while {1} {
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName] -> kind]} {
                return [list $net $inversions]
            }
            if {$kind eq "INV"} {
                incr inversions
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
    }

    # Find the single scan enable on every scan flip-flop and clock gate
    set enables {}
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || [string match ICG* $master]} {
            set net [[$inst findITerm SE] getNet]
            if {$net eq "NULL"} {
                fail "[$inst getName] has an open scan enable"
                continue
            }
            lassign [root_net $net] root inversions
            if {$inversions % 2} {
                fail "[$inst getName] takes an inverted scan enable"
            }
            dict lappend enables [$root getName] $master
        }
    }
    set scan_roots [dict keys [dict filter $enables script {root masters} {expr {[lsearch -glob $masters SDFH*] >= 0}}]]
    if {[llength $scan_roots] != 1} {
        fail "the scan flip-flops take [llength $scan_roots] scan enables"
    } elseif {[lsearch -glob [dict get $enables $scan_roots] ICG*] < 0} {
        fail "the scan enable $scan_roots reaches no clock gate"
    } else {
        pass "[llength $flops] scan flip-flops and the clock gates share the scan enable $scan_roots"
    }

    # Follow a net through buffers and inverters to scan inputs and scan_out ports
    proc scan_loads {net} {
        set found {}
        set nets [list $net]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend nets [$out getNet]
                        }
                    }
                }
            }
        }
        return $found
    }

    # Walk each chain from scan_in to scan_out
    set chain_count [dict get $settings SCAN_CHAINS]
    set lengths {}
    set visited {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "scan_in\[$chain\] drives nothing"
            continue
        }
        set loads [scan_loads [$bterm getNet]]
        set length 0
        set tail {}
        while {[llength $loads] == 1 && [lindex $loads 0] ne "scan_out\[$chain\]"} {
            set tail [lindex $loads 0]
            if {[string match scan_* $tail] || [dict exists $visited $tail]} {
                break
            }
            dict set visited $tail $chain
            incr length
            set loads [scan_loads [[$tail findITerm QN] getNet]]
        }
        if {$loads ne [list "scan_out\[$chain\]"]} {
            set where [expr {[llength $loads] == 0 ? "an open end" : "[llength $loads] loads"}]
            fail "chain $chain breaks after $length flip-flops at $where"
            continue
        }
        foreach pattern [dict get $settings SCAN_NO_TAIL] {
            if {[string match $pattern [$tail getName]]} {
                fail "chain $chain ends on the synchronizer stage [$tail getName]"
            }
        }
        lappend lengths $length
    }
    if {[llength $lengths] == $chain_count} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        if {$longest - $shortest <= 1} {
            pass "$chain_count chains of $shortest to $longest flip-flops"
        } else {
            fail "chain lengths $lengths differ by more than one"
        }
    }
    if {[dict size $visited] != [llength $flops]} {
        fail "[expr {[llength $flops] - [dict size $visited]}] scan flip-flops are in no chain"
    }

    # Check that only the excluded flip-flops stay plain
    set plain 0
    foreach cell $cells {
        set master [[$cell getMaster] getName]
        set excluded 0
        foreach pattern [dict get $settings SCAN_EXCLUDE] {
            if {[string match $pattern [$cell getName]]} {
                set excluded 1
            }
        }
        if {$excluded && [string match SDF* $master]} {
            fail "[$cell getName] is barred from scan but is a scan flip-flop"
        } elseif {!$excluded && [string match DFFHQN* $master]} {
            fail "[$cell getName] was not swapped for a scan flip-flop"
        } elseif {[string match DFF* $master]} {
            incr plain
        }
    }
    pass "$plain flip-flops without scan, all barred or asynchronous"
}

if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all checks passed"
