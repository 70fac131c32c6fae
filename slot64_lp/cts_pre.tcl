# Clock tree preparation with gated macro clocks

# Take the macro clock gates off the tree
# Each macro clock pin is driven by its own gate. The gate's clock pin comes off the clock net, so that the
# tree builder neither gives the gate a branch of its own nor balances the macro pin behind it. The macro pin
# stays on the gate's output. A macro clock pin without a gate comes off the tree itself, as in 3.0.
set ::macro_clock_gates {}
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gate [$driver getInst]
            set gate_clock [$gate findITerm CLK]
            set root [$gate_clock getNet]
            if {$root eq "NULL"} {
                error "cts_pre: [$gate getName] has no clock"
            }
            lappend ::macro_clock_gates [list $gate_clock [$root getName] $iterm]
            $gate_clock disconnect
            puts "cts_pre: took [$gate getName] off [$root getName], the gate of [$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            lappend ::sram_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "cts_pre: took [llength $::macro_clock_gates] macro clock gates and [llength $::sram_clock_pins] ungated macro clock pins off the clock nets"
if {[llength $::macro_clock_gates] + [llength $::sram_clock_pins] == 0} {
    error "cts_pre: found no macro clock pin"
}

# Buffer the inputs that placement left bare
# The placer's timing repair can take out a port buffer that the flow put in: in the first 3.1 layout
# link_rx_valid met an AND gate with nothing between, which sign-off's electrical check refuses. Each input
# other than a clock that drives anything but a buffer or an inverter gets the port buffer again here, and the
# tree stage's legalization places it. The new buffer is kept from later repairs, since the tree stage's
# repair took the first one out again.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
            -buffer_name [regsub -all {[\[\]]} [$bterm getName] _]port -net_name [regsub -all {[\[\]]} [$bterm getName] _]port
        set kept 0
        foreach iterm [[$bterm getNet] getITerms] {
            [$iterm getInst] setDoNotTouch 1
            incr kept
        }
        if {$kept != 1} {
            error "cts_pre: input [$bterm getName] drives $kept cells after its new buffer"
        }
        puts "cts_pre: buffered input [$bterm getName] again, which met logic bare"
    }
}
