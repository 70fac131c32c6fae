# Layer RC correlation

foreach name {LAYOUT_DEF LAYER_RC FLOW_HOME} {
    if {![info exists ::env($name)]} {
        puts "correlate_rc: FAIL $name is not set"
        exit 1
    }
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
set rules_file [file join $platform rcx_patterns.rules]
set layers {M2 M3 M4 M5 M6 M7}
set limit 5.0
foreach required [list $::env(LAYOUT_DEF) $::env(LAYER_RC) $rules_file] {
    if {![file readable $required]} {
        puts "correlate_rc: FAIL cannot read $required"
        exit 1
    }
}

# Read the set values
# Layer values are in kohm and fF per um, via values in kohm per cut.
set set_values {}
set via_values {}
set channel [open $::env(LAYER_RC)]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
        dict set set_values $layer [list $resistance $capacitance]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
        dict set via_values $via $resistance
    }
}
close $channel
foreach layer $layers {
    if {![dict exists $set_values $layer]} {
        puts "correlate_rc: FAIL [file tail $::env(LAYER_RC)] sets no value for $layer"
        exit 1
    }
}
puts "correlate_rc: set values from $::env(LAYER_RC)"

# Read the routed layout
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram7_64x256} {
    read_lef [file join $platform lef $macro.lef]
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "correlate_rc: layout [file tail $::env(LAYOUT_DEF)]"

# Give the cuts their resistance
# Neither the rules nor the kit's LEF hold via resistance. The set-up's via values are the ones that sign-off
# extraction uses, so they go on the cut layers before extraction.
set tech [ord::get_db_tech]
dict for {via resistance} $via_values {
    [$tech findLayer $via] setResistance [expr {$resistance * 1000.0}]
}

# Extract one resistor for each wire segment and each via
# The extractor normally merges short segments and folds vias into the wire next to them, which would mix
# layers in one resistor. Both are turned off here, and the totals of each net stay as they were.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_file -max_res 0 -no_merge_via_res

# Sum resistance, capacitance and length by layer
# A segment's capacitance is its ground capacitance plus its full coupling to other nets. Lengths run along
# the centre line, as the wire estimates do, so the resistance of the line ends counts into the figure.
set totals {}
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    incr nets
    foreach rseg [$net getRSegs] {
        set shape [$wire getShape [$rseg getShapeId]]
        if {$shape eq "NULL" || [$shape isVia]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        dict update totals $kind:$layer entry {
            lassign [expr {[info exists entry] ? $entry : {0.0 0.0 0.0}}] length resistance capacitance
            set entry [list [expr {$length + [$shape getLength] / $dbu}] \
                           [expr {$resistance + [$rseg getResistance]}] \
                           [expr {$capacitance + [$rseg getCapacitance 0 1.0]}]]
        }
    }
}
puts "correlate_rc: extracted $nets routed nets"

# Compare each layer
# Signal and clock wires are pooled, and a layer passes when both its resistance and its capacitance per um
# are within the limit of the extracted figure.
set failures 0
puts [format "correlate_rc: %-5s %10s %9s %9s %7s %9s %9s %7s" layer "length um" "set R" "ext R" "R err" "set C" "ext C" "C err"]
puts [format "correlate_rc: %-5s %10s %9s %9s %7s %9s %9s %7s" "" "" "ohm/um" "ohm/um" "%" "fF/um" "fF/um" "%"]
foreach layer $layers {
    set length 0.0
    set resistance 0.0
    set capacitance 0.0
    foreach kind {signal clock} {
        if {[dict exists $totals $kind:$layer]} {
            lassign [dict get $totals $kind:$layer] part_length part_resistance part_capacitance
            set length [expr {$length + $part_length}]
            set resistance [expr {$resistance + $part_resistance}]
            set capacitance [expr {$capacitance + $part_capacitance}]
        }
    }
    if {$length < 100.0} {
        puts "correlate_rc: FAIL $layer holds [format %.1f $length] um of wire, too little to correlate"
        incr failures
        continue
    }
    lassign [dict get $set_values $layer] set_resistance set_capacitance
    set set_resistance [expr {$set_resistance * 1000.0}]
    set extracted_resistance [expr {$resistance / $length}]
    set extracted_capacitance [expr {$capacitance / $length}]
    set resistance_error [expr {100.0 * ($set_resistance - $extracted_resistance) / $extracted_resistance}]
    set capacitance_error [expr {100.0 * ($set_capacitance - $extracted_capacitance) / $extracted_capacitance}]
    set verdict ok
    if {abs($resistance_error) > $limit || abs($capacitance_error) > $limit} {
        set verdict FAIL
        incr failures
    }
    puts [format "correlate_rc: %-5s %10.1f %9.2f %9.2f %+7.1f %9.4f %9.4f %+7.1f %s" $layer $length \
              $set_resistance $extracted_resistance $resistance_error \
              $set_capacitance $extracted_capacitance $capacitance_error $verdict]
}

# Report the clock wires apart
foreach layer $layers {
    if {[dict exists $totals clock:$layer]} {
        lassign [dict get $totals clock:$layer] length resistance capacitance
        puts [format "correlate_rc: clock wires on %-3s %8.1f um, %6.2f ohm/um, %.4f fF/um" $layer $length \
                  [expr {$resistance / $length}] [expr {$capacitance / $length}]]
    }
}

if {$failures > 0} {
    puts "correlate_rc: FAIL $failures of [llength $layers] layers are outside ${limit}% of extraction"
    exit 1
}
puts "correlate_rc: PASS every layer from [lindex $layers 0] to [lindex $layers end] is within ${limit}% of extraction"
