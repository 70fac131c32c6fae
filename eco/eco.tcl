# Saturating counter ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}
source $::env(ECO_CONES)

set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir

proc eco_fail {message} {
    puts "eco: FAIL $message"
    exit 1
}

proc output_iterms {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            incr count
        }
    }
    return $count
}

# Report the start
puts "eco: start [$block getName], [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Index registers by their names without the synthesis suffix
# Synthesis names a register by its RTL name and the kind of flip-flop it inferred, which the change alters
# (an enable flip-flop becomes a plain one), so registers are matched on the RTL name alone.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> rtl_name]} {
        dict set registers $rtl_name $inst
    }
}
puts "eco: [dict size $registers] registers in the database"

# Note every cell's master, to find resized cells at the end
set start_masters [dict create]
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Find each changed register and the net on its data pin
set changed {}
set old_data_nets {}
foreach {rtl_name data_net} $eco_registers {
    if {![dict exists $registers $rtl_name]} {
        eco_fail "register $rtl_name is not in the database"
    }
    set inst [dict get $registers $rtl_name]
    set data_pin [$inst findITerm D]
    if {$data_pin eq "NULL"} {
        eco_fail "register $rtl_name ([[$inst getMaster] getName]) has no D pin"
    }
    lappend changed $inst
    set net [$data_pin getNet]
    if {$net ne "NULL"} {
        lappend old_data_nets $net
    }
}
puts "eco: [llength $changed] changed registers"

# Start an incremental global route
# The routes of the whole design are taken as they stand, so that only the nets touched below are routed again.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Record and remove the fill
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        set location [$inst getLocation]
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}$location [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "eco: removed [llength $fillers] fill cells for the placement"

# Disconnect the data pins of the changed registers
# Only D is rewired. SI and SE keep the scan chain that was stitched in the layout.
foreach inst $changed {
    [$inst findITerm D] disconnect
}

# Remove the gates left driving nothing
# A gate goes once none of its outputs has a load or a port. Registers, macros, clock gates and the clock tree
# are never removed.
set removed {}
set touched [dict create]
set pending $old_data_nets
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[sink_count $net] > 0 || [$net getSigType] ne "SIGNAL"} {
        dict set touched [$net getName] 1
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} [$master getName]]} {
            continue
        }
        set live 0
        foreach output [output_iterms $inst] {
            set output_net [$output getNet]
            if {$output_net ne "NULL" && $output_net ne $net && [sink_count $output_net] > 0} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed [list [$inst getName] [$master getName]]
        foreach output [output_iterms $inst] {
            set output_net [$output getNet]
            if {$output_net ne "NULL" && $output_net ne $net} {
                odb::dbNet_destroy $output_net
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {[lsearch -exact $pending $input] < 0} {
                lappend pending $input
            }
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    } else {
        dict set touched [$net getName] 1
    }
}
puts "eco: removed [llength $removed] gates of the old cones"

# Find the database net of each leaf of the new cones
# A port that the layout buffered is taken after its buffer, so that the port keeps one load.
proc leaf_net {kind owner pin registers block} {
    if {$kind eq "pin"} {
        if {[dict exists $registers $owner]} {
            set inst [dict get $registers $owner]
        } else {
            set inst [$block findInst [string map {[ \\[ ] \\]} $owner]]
        }
        if {$inst eq "NULL"} {
            eco_fail "leaf $owner is not in the database"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            eco_fail "leaf $owner has no pin $pin ([[$inst getMaster] getName])"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block eco_leaf_[regsub -all {[^A-Za-z0-9_]} $owner _]_$pin]
            $iterm connect $net
        }
        return $net
    }
    if {$kind eq "port"} {
        set bterm [$block findBTerm $owner]
        if {$bterm eq "NULL"} {
            eco_fail "port $owner is not in the database"
        }
        set net [$bterm getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1} {
            set buffer [[lindex $loads 0] getInst]
            if {[string match BUF* [[$buffer getMaster] getName]]} {
                set net [[lindex [output_iterms $buffer] 0] getNet]
            }
        }
        return $net
    }
    eco_fail "leaf of kind $kind ($owner) is not handled"
}

set net_map [dict create]
foreach {name leaf} $eco_leaves {
    lassign $leaf kind owner pin
    set net [leaf_net $kind $owner $pin $registers $block]
    dict set net_map $name $net
    dict set touched [$net getName] 1
}

# Copy the cone cells
set added {}
foreach {name master_name connections} $eco_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        eco_fail "no master $master_name for $name"
    }
    set inst_name eco_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
    set inst [odb::dbInst_create $block $master $inst_name]
    if {$inst eq "NULL"} {
        eco_fail "cannot create $inst_name"
    }
    lappend added $inst
    foreach {pin net_name} $connections {
        if {![dict exists $net_map $net_name]} {
            set net [odb::dbNet_create $block eco_net_[string trim [regsub -all {[^A-Za-z0-9]+} $net_name _] _]]
            dict set net_map $net_name $net
            dict set touched [$net getName] 1
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            eco_fail "$master_name has no pin $pin"
        }
        $iterm connect [dict get $net_map $net_name]
    }
}
puts "eco: added [llength $added] gates of the new cones"

# Connect the data pins
foreach inst $changed {rtl_name data_net} $eco_registers {
    if {![dict exists $net_map $data_net]} {
        eco_fail "data net $data_net of $rtl_name is not in the new cones"
    }
    [$inst findITerm D] connect [dict get $net_map $data_net]
}

# Seed each new gate at the mean of the pins it connects to
# Three passes let gates that connect only to other new gates settle between their neighbours.
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names [dict create]
foreach inst $added {
    dict set new_names [$inst getName] 1
}
set seeded [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set other_name [$other_inst getName]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $new_names $other_name] && ![dict exists $seeded $other_name]} {
                    continue
                }
                lassign [pin_centre $other] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set seeded [$inst getName] 1
        }
    }
}
if {[dict size $seeded] != [llength $added]} {
    eco_fail "[expr {[llength $added] - [dict size $seeded]}] new gates have no placed neighbour"
}

# Keep every unchanged cell where it is and as it is
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
    }
    if {![dict exists $new_names [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
    }
}

# Lock the unchanged cells until the edit is written
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}

# Legalize the new and repaired gates
proc place_new {} {
    detailed_placement -max_displacement {40 20}
}

# Remove the wires of nets whose pins are new or moved
# Such a net is routed anew from the global route of the session that ends here.
proc clear_wires {block names} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

# Collect the nets of every cell that is not locked
proc open_nets {block touched} {
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || [string match FILLER_* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] 1
            }
        }
    }
    return $touched
}

place_new
check_placement -verbose
set touched [open_nets $block $touched]
puts "eco: [clear_wires $block [dict keys $touched]] nets to route"
global_route -end_incremental

# Check timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -path_group clk -format end -group_path_count 5

# Repair setup and hold on the new gates
# The unchanged cells are marked do-not-touch, so repair sizes and buffers only the new logic and the nets
# that it drives.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_cell_moves
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
place_new
check_placement -verbose
set touched [open_nets $block $touched]
puts "eco: [clear_wires $block [dict keys $touched]] nets to route after repair"
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -path_group clk -format end -group_path_count 5

# Put back the fill that the new gates leave free, then fill the gaps
set occupied [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set restored 0
foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set clash 0
    if {[dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
            lassign $span left_edge right_edge
            if {$left_edge < $right && $right_edge > $x} {
                set clash 1
                break
            }
        }
    }
    if {$clash} {
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "eco: put back $restored of [llength $fillers] fill cells"
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $report_dir/check_placement.rpt

# Route
detailed_route -output_drc $report_dir/eco_route_drc.rpt -or_seed 1 -verbose 1

# Write the lists of the change
set channel [open $report_dir/removed.txt w]
foreach entry [lsort -index 0 $removed] {
    puts $channel [join $entry " "]
}
close $channel
set added_count 0
set channel [open $report_dir/added.txt w]
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![string match *FILLER_* [$inst getName]]} {
        puts $channel "[$inst getName] [[$inst getMaster] getName]"
        incr added_count
    }
}
close $channel
puts "eco: $added_count gates added, [llength $removed] removed, [dict size $touched] nets routed again"

# List the unchanged cells whose master changed
set channel [open $report_dir/resized.txt w]
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        puts $channel "$name [dict get $start_masters $name] [[$inst getMaster] getName]"
        incr resized
    }
}
close $channel
puts "eco: $resized unchanged cells resized"

# Release the unchanged cells and nets for later steps
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

write_db $::env(ECO_OUT_ODB)
puts "eco: wrote $::env(ECO_OUT_ODB)"
