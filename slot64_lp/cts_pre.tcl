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
