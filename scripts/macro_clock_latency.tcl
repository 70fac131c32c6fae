# Macro clock pin latency

foreach name {LAYOUT SPEF SDC CORNER LIBERTY FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "macro_clock_latency: FAIL $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
foreach file [list $::env(LAYOUT) $::env(SPEF)] {
    if {![file exists $file]} {
        puts "macro_clock_latency: $corner FAIL no $file"
        exit 1
    }
}

# Read the libraries and the released layout
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram7_64x256} {
    read_lef [file join $lef_dir $macro.lef]
}
read_def $::env(LAYOUT)

# Time the clock tree with extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set edge [sta::time_sta_ui [lindex [sta::Clock_waveform [get_clocks clk]] 0]]

# Give the latency of every macro clock pin
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} {
            puts "macro_clock_latency: $corner FAIL [get_full_name $pin] has no clock arrival"
            exit 1
        }
        puts [format "macro_clock_latency: %s %s %.1f" $corner [get_full_name $pin] [expr {$arrival - $edge}]]
        incr count
    }
}
if {$count == 0} {
    puts "macro_clock_latency: $corner FAIL no macro clock pin"
    exit 1
}
puts "macro_clock_latency: $corner $count macro clock pins"
