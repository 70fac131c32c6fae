# Scan chain stitching

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_count $::env(SCAN_CHAINS)

# Collect the scan flip-flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "scan_stitch: only $flop_count scan flip-flops"
}

# Return the net on an instance pin, making one if the pin is open
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Buffer a scan port beside its pin, driving a new net from the given one, and return the new net
# The stock flow buffers only the ports that switch in the netlist it is given, and these were constant or
# open there.
proc port_buffer {bterm name net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
    set inst [odb::dbInst_create $block $master $name]
    set driven [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $driven
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $driven
}

# Return whether an instance may not end a chain
proc tail_barred {inst} {
    foreach pattern $::env(SCAN_NO_TAIL) {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Split the flip-flops into strips of equal count from west to east
# Each chain snakes up its strip in bands 10.8 um tall, from the south edge to the north edge where its scan
# pins stand. Chain lengths differ by one at most.
set flops [lsort -real -index 1 $flops]
set band 10.8
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
    set strip [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    # Order the strip band by band, turning at each band
    set keyed {}
    foreach flop $strip {
        lassign $flop inst x y
        set row [expr {int(floor($y / $band))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    set order [lmap item $keyed {lindex $item 2}]

    # Move a barred tail back into the chain
    for {set k [expr {$length - 1}]} {$k > 0 && [tail_barred [lindex $order end]]} {incr k -1} {
        set tail [lindex $order end]
        set order [linsert [lrange $order 0 end-1] end-1 $tail]
    }
    if {[tail_barred [lindex $order end]]} {
        error "scan_stitch: chain $chain can only end on a synchronizer"
    }

    # Connect scan_in, each SI to the previous QN, and the last QN to scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: no scan_in or scan_out port for chain $chain"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    set net [port_buffer $scan_in scan_in_buffer_$chain $net]
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $net
        set net [pin_net $inst QN]
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect [port_buffer $scan_out scan_out_buffer_$chain $net]

    # Remove the constant that drove scan_out
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set driver {}
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            break
        }
        set upstream "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set upstream [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
        set tied $upstream
    }
    puts [format "scan_stitch: chain %d has %d flip-flops, ends on %s" $chain $length [[lindex $order end] getName]]
}

# Connect the supplies of the port buffers
global_connect
