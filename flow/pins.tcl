# Pin placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $dbu}]
set die_right [expr {[$die xMax] / $dbu}]
set die_bottom [expr {[$die yMin] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]

# Return the bits of a bus, lowest first
proc bus {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {[llength $bits] == 0} {
        error "pins: no bus $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc port {name} {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
        error "pins: no port $name"
    }
    return $name
}

# Place pins from x0 eastward at a pitch, on M5 tracks
# M5 tracks lie at 0.012 um plus whole multiples of 0.048 um. y is the centre of the 0.08 um long pin.
proc put_row {names x0 pitch y} {
    set x $x0
    foreach name $names {
        set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M5 -location [list $track $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# Return the pitch that spreads a count of pins over a stretch, in whole M5 tracks
proc spread {length count} {
    return [expr {floor($length / $count / 0.048) * 0.048}]
}

# Interleave the link bytes as the adapter's pins run
set rx [bus link_rx_data]
set tx [bus link_tx_data]
set link [lmap name {link_rx_valid link_rx_last link_rx_ready link_tx_valid link_tx_last link_tx_ready} {port $name}]
for {set byte 0} {$byte < [llength $rx] / 8} {incr byte} {
    lappend link {*}[lrange $rx [expr {8 * $byte}] [expr {8 * $byte + 7}]]
    lappend link {*}[lrange $tx [expr {8 * $byte}] [expr {8 * $byte + 7}]]
}

# Order the memory buses, control pins at each west end
set read_data [lmap name {mc_rdata_valid mc_rdata_last mc_rdata_ready} {port $name}]
lappend read_data {*}[bus mc_rdata_tag] {*}[bus mc_rdata]
set write_data [lmap name {mc_wdata_valid mc_wdata_last mc_wdata_ready} {port $name}]
lappend write_data {*}[bus mc_wdata]
set command [lmap name {mc_cmd_valid mc_cmd_ready} {port $name}]
lappend command {*}[bus mc_cmd_data]

# Place the south edge
# The link and read-data pins run west of the reorder data buffer and end at its west edge. The write-data
# and command pins run east of it, so no pin lies under a macro that stands on the edge.
foreach inst [$block getInsts] {
    if {[$inst isBlock] && [string map {. /} [$inst getName]] eq "u_rob/u_mem"} {
        set rob [$inst getBBox]
    }
}
set corner 1.08
set clearance 2.16
set west_pins [concat $link $read_data]
set east_pins [concat $write_data $command]
set west_start [expr {$die_left + $corner}]
set west_pitch [spread [expr {[$rob xMin] / $dbu - $clearance - $west_start}] [llength $west_pins]]
put_row $west_pins $west_start $west_pitch [expr {$die_bottom + 0.04}]
set east_start [expr {[$rob xMax] / $dbu + $clearance}]
set east_pitch [spread [expr {$die_right - $corner - $east_start}] [llength $east_pins]]
put_row $east_pins $east_start $east_pitch [expr {$die_bottom + 0.04}]
puts [format "pins: south %d pins at %.3f um, %d at %.3f um" [llength $west_pins] $west_pitch [llength $east_pins] $east_pitch]

# Place the north edge
# clk stands at the middle. The AXI4-Lite pins run east of it, toward the registers, and the test, reset and
# status pins run west of it.
set south [concat $west_pins $east_pins]
set axi {}
set others {}
foreach group {awaddr awvalid awready wdata wstrb wvalid wready bresp bvalid bready araddr arvalid arready rdata rresp rvalid rready} {
    set name s_axil_$group
    if {[$block findBTerm $name] ne "NULL"} {
        lappend axi $name
    } else {
        lappend axi {*}[bus $name]
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk" || $name in $south || $name in $axi} {
        continue
    }
    lappend others $name
}
set north_pitch 0.48
set middle [expr {($die_left + $die_right) / 2.0}]
set north [expr {$die_top - 0.04}]
put_row [port clk] $middle $north_pitch $north
put_row [lsort -dictionary $others] [expr {$middle - $north_pitch * [llength $others]}] $north_pitch $north
put_row $axi [expr {$middle + $north_pitch}] $north_pitch $north
puts "pins: north [expr {[llength $others] + [llength $axi] + 1}] pins, clk at [format %.3f $middle] um"
