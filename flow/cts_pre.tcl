# Clock tree preparation

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own and clock them well ahead of the registers, which
# costs hold buffers on every SRAM path. The pins are hung on the register tree once it is built.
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
        lappend ::sram_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts_pre: took [llength $::sram_clock_pins] SRAM clock pins off the clock nets"
if {[llength $::sram_clock_pins] == 0} {
    error "cts_pre: found no SRAM clock pin"
}
