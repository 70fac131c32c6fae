# SLVT share check

foreach name {LAYOUT FLOW_HOME} {
    if {![info exists ::env($name)]} {
        puts "slvt_share: FAIL $name is not set"
        exit 1
    }
}
set limit 35.0
if {[info exists ::env(SLVT_LIMIT)]} {
    set limit $::env(SLVT_LIMIT)
}

# Read the layout
set layout $::env(LAYOUT)
if {![file exists $layout]} {
    puts "slvt_share: FAIL no layout $layout"
    exit 1
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
    read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram7_64x256} {
        read_lef [file join $lef_dir $macro.lef]
    }
    read_def $layout
}
puts "slvt_share: layout [file tail $layout]"

# Count the standard cells by threshold flavour
# Taps, fill and decap cells are left out of the share, because they carry no logic and the fill added at the
# end of the flow would otherwise dilute it.
set logic_counts {R 0 L 0 SL 0}
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        continue
    }
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
        incr physical
    } else {
        dict incr logic_counts $vt
    }
}
set logic [tcl::mathop::+ {*}[dict values $logic_counts]]
if {$logic == 0} {
    puts "slvt_share: FAIL the layout holds no standard cell"
    exit 1
}

# Report
puts [format "slvt_share: %-8s %7s %7s" flavour cells share]
foreach {vt label} {R RVT L LVT SL SLVT} {
    set count [dict get $logic_counts $vt]
    puts [format "slvt_share: %-8s %7d %6.1f%%" $label $count [expr {100.0 * $count / $logic}]]
}
puts [format "slvt_share: %-8s %7d" logic $logic]
puts [format "slvt_share: %-8s %7d (taps, fill and decap, not counted)" physical $physical]

# Compare with the limit
set share [expr {100.0 * [dict get $logic_counts SL] / $logic}]
if {$share > $limit} {
    puts [format "slvt_share: FAIL SLVT share %.2f%% is over the limit of %s%%" $share $limit]
    exit 1
}
puts [format "slvt_share: PASS SLVT share %.2f%% is within the limit of %s%%" $share $limit]
