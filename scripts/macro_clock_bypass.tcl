# Macro clock pin moved onto the ungated tree

foreach name {LAYOUT BYPASS_PIN BYPASS_GATE BYPASS_LAYOUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "macro_clock_bypass: FAIL $name is not set"
        exit 1
    }
}
read_db $::env(LAYOUT)
set block [ord::get_db_block]

# Find the pin and the net that clocks its gate
lassign [split $::env(BYPASS_PIN) /] macro pin
set macro_inst [$block findInst $macro]
set gate [$block findInst $::env(BYPASS_GATE)]
if {$macro_inst eq "NULL" || $gate eq "NULL"} {
    puts "macro_clock_bypass: FAIL no $macro or no $::env(BYPASS_GATE) in $::env(LAYOUT)"
    exit 1
}
set iterm [$macro_inst findITerm $pin]
set ungated [[$gate findITerm CLK] getNet]

# Move the pin and write the copy
$iterm disconnect
$iterm connect $ungated
puts "macro_clock_bypass: $::env(BYPASS_PIN) now on [$ungated getName], the clock net of $::env(BYPASS_GATE)"
write_db $::env(BYPASS_LAYOUT)
