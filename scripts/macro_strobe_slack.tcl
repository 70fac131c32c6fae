# Macro strobe slack of a final layout

foreach name {LAYOUT SPEF LIBERTY SDC FLOW_HOME OUTPUT} {
    if {![info exists ::env($name)]} {
        puts "macro_strobe_slack: FAIL $name is not set"
        exit 1
    }
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
set macros {fakeregfile_64x64 fakeram_256x128 fakeram7_64x256}

# Read one corner's libraries and the layout
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macros {
    read_lef [file join $platform lef $macro.lef]
}
read_def $::env(LAYOUT)
puts "macro_strobe_slack: layout $::env(LAYOUT)"

# Read the parasitics with the divider that they were written with
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
puts "macro_strobe_slack: parasitics $::env(SPEF)"

# Read the constraints with the clock tree built
set ::clock_tree_built 1
set sdc [file normalize $::env(SDC)]
cd [file dirname [file dirname $sdc]]
read_sdc $sdc

# Find the strobe pins of every macro
set strobes [get_pins -quiet -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name =~ ren_in || name =~ wen_in || name =~ ce_in"]
if {[llength $strobes] != 16} {
    puts "macro_strobe_slack: FAIL found [llength $strobes] macro strobe pins, expected 16"
    exit 1
}

# Report each strobe's worst setup path with its capture clock path
set output [file normalize $::env(OUTPUT)]
file delete $output
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $strobes] {
    set channel [open $output a]
    puts $channel "STROBE [get_full_name $pin]"
    close $channel
    report_checks -path_delay max -to $pin -format full_clock_expanded -digits 4 -no_line_splits >> $output
}

# Report the worst enable check of the layout's ICGx1 gates, for the gate's own setup time
set enable_pins [get_pins -quiet -of_objects [get_cells -filter "ref_name =~ ICGx1_*"] -filter "name == ENA"]
if {[llength $enable_pins] == 0} {
    puts "macro_strobe_slack: FAIL no ICGx1 enable pin in the layout"
    exit 1
}
set channel [open $output a]
puts $channel "GATE_ENABLE [llength $enable_pins] pins"
close $channel
report_checks -path_delay max -to $enable_pins -format full_clock_expanded -digits 4 -no_line_splits >> $output
puts "macro_strobe_slack: wrote 16 strobes and the worst of [llength $enable_pins] gate enables to $output"
