# ASAP7 technology set-up

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh flow/tech_setup.tcl OUTPUT_DIR"
    exit 2
}
set out_dir [lindex $argv 0]

if {![info exists ::env(FLOW_HOME)]} {
    puts stderr "tech_setup: FLOW_HOME is not set"
    exit 1
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform lib NLDM]
set rules_file [file join $platform rcx_patterns.rules]
set kit_rc_file [file join $platform setRC.tcl]

# Find the slow-corner Liberty of every threshold voltage
set vt_tags {R L SL}
set vt_names {R RVT L LVT SL SLVT}
set lib_files {}
foreach vt $vt_tags {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set pattern "asap7sc7p5t_${group}_[dict get $vt_names $vt]_SS_nldm_*.lib*"
        set found [lsort [glob -nocomplain -directory $lib_dir $pattern]]
        if {[llength $found] == 0} {
            puts stderr "tech_setup: no Liberty matches $lib_dir/$pattern"
            exit 1
        }
        dict lappend lib_files $vt [lindex $found end]
    }
}
foreach required [list $rules_file $kit_rc_file] {
    if {![file readable $required]} {
        puts stderr "tech_setup: missing kit file $required"
        exit 1
    }
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

# Return {cell body} pairs of a Liberty file
proc liberty_cells {path} {
    set text [read_text $path]
    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
    set cells {}
    set count [expr {[llength $starts] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $starts [expr {2 * $i}]] first
        set name [string range $text {*}[lindex $starts [expr {2 * $i + 1}]]]
        if {$i + 1 < $count} {
            set last [lindex $starts [expr {2 * $i + 2}] 0]
        } else {
            set last [string length $text]
        }
        lappend cells $name [string range $text $first $last]
    }
    return $cells
}

# Return the table row at the middle input slew as numbers
proc table_row {values_text row} {
    set rows [regexp -all -inline {"[^"]*"} $values_text]
    return [regexp -all -inline {[-+0-9.eE]+} [lindex $rows $row]]
}

# Return the weakest output drive of a cell in ps per fF, or {} without delay tables
proc drive_resistance {body} {
    set worst {}
    set tables [regexp -all -inline {cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*index_1\s*\("[^"]*"\);\s*index_2\s*\("([^"]*)"\);\s*values\s*\(([^;]*)\);} $body]
    foreach {match loads values} $tables {
        set loads [lmap value [split $loads ,] {string trim $value}]
        set row [table_row $values 2]
        set slope [expr {([lindex $row 5] - [lindex $row 3]) / ([lindex $loads 5] - [lindex $loads 3])}]
        if {$worst eq "" || $slope > $worst} {
            set worst $slope
        }
    }
    return $worst
}

# Return the rise and fall delays of a cell at the middle slew and load
proc rise_fall_delays {body} {
    foreach kind {rise fall} {
        set pattern [format {cell_%s\s*\([^)]*\)\s*\{\s*index_1[^;]*;\s*index_2[^;]*;\s*values\s*\(([^;]*)\);} $kind]
        regexp $pattern $body match values
        lappend result [lindex [table_row $values 2] 3]
    }
    return $result
}

# Measure the drive of every cell
set drive {}
set bodies {}
foreach vt $vt_tags {
    foreach path [dict get $lib_files $vt] {
        foreach {name body} [liberty_cells $path] {
            dict set bodies $name $body
            set resistance [drive_resistance $body]
            if {$resistance ne ""} {
                dict set drive $name $resistance
            }
        }
    }
}
puts "tech_setup: measured the drive of [dict size $drive] cells in [llength [concat {*}[dict values $lib_files]]] slow-corner libraries"

# Hold buffers
# The kit's delay cells are weak by design, so they are exempt from the drive rule below.
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}

# Bar cells weaker than the unit inverter
# A cell is barred when its output resistance is over 1.2 times that of INVx1 of its own threshold voltage.
# No cell of the kit lies between 1.17 and 1.22 times, so the list does not hang on the exact ratio.
set dont_use {}
set reasons {}
foreach vt $vt_tags {
    set unit [dict get $drive INVx1_ASAP7_75t_$vt]
    dict for {name resistance} $drive {
        if {![string match *_ASAP7_75t_$vt $name] || $name in $hold_buffers} continue
        if {$resistance > 1.2 * $unit} {
            lappend dont_use $name
            dict incr reasons "sub-unit drive"
        }
    }
}

# Bar registers that scan cannot replace
# DFFHQx4 has a Q output and the scan flip-flops have only QN. DFFASRHQNx1 stays usable, because the reset
# synchronizers and the test guard need an asynchronous clear and are kept out of the chains.
foreach vt $vt_tags {
    lappend dont_use DFFHQx4_ASAP7_75t_$vt
    dict incr reasons "no scan twin"
}

# Bar latches and falling-edge registers
foreach name [dict keys $bodies] {
    if {[regexp {^(DHL|DLL|DFFL|SDFL)} $name]} {
        lappend dont_use $name
        dict incr reasons "latch or falling edge"
    }
}

# Keep registers and clock gates on RVT
foreach name [dict keys $bodies] {
    if {[regexp {^(DFF|SDF|ICG)} $name] && ![string match *_ASAP7_75t_R $name]} {
        lappend dont_use $name
        dict incr reasons "register or clock gate not on RVT"
    }
}
set dont_use [lsort -unique $dont_use]

# Bar scan flip-flops and hold buffers in synthesis
# Scan flip-flops are swapped in after the floorplan, and synthesis must not use one as an enable multiplexer.
set dont_use_synthesis $dont_use
foreach name [dict keys $bodies] {
    if {[string match SDF* $name] || $name in $hold_buffers} {
        lappend dont_use_synthesis $name
    }
}
set dont_use_synthesis [lsort -unique $dont_use_synthesis]

# Clock cells
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_inverters {CKINVDCx8_ASAP7_75t_R CKINVDCx12_ASAP7_75t_R CKINVDCx16_ASAP7_75t_R}
set clock_gates {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}

# Check every listed cell
foreach name [concat $clock_buffers $clock_inverters $clock_gates $hold_buffers] {
    if {![dict exists $bodies $name]} {
        puts stderr "tech_setup: $name is not in the kit's Liberty"
        exit 1
    }
    if {$name in $dont_use} {
        puts stderr "tech_setup: $name is both listed and barred"
        exit 1
    }
}
foreach name $clock_buffers {
    lassign [rise_fall_delays [dict get $bodies $name]] rise fall
    puts [format "tech_setup: clock buffer %-22s rise %5.1f ps, fall %5.1f ps" $name $rise $fall]
}

# Read the extraction rules
# Each table row holds the spacing, the coupling to one neighbour, the ground capacitance (both in pF/um) and the
# resistance. The rules' RESOVER tables give the resistance per um in kohm.
set rules_lines [split [read_text $rules_file] \n]
set tables {}
set heading {}
for {set i 0} {$i < [llength $rules_lines]} {incr i} {
    set words [regexp -all -inline {\S+} [lindex $rules_lines $i]]
    if {[lindex $words 0] eq "Metal"} {
        set heading [join $words]
    } elseif {[lrange $words 0 1] eq {DIST count} && $heading ne ""} {
        set rows {}
        for {set k 1} {$k <= [lindex $words 2]} {incr k} {
            lappend rows [regexp -all -inline {\S+} [lindex $rules_lines [expr {$i + $k}]]]
        }
        dict set tables $heading [list [lindex $words 4] $rows]
        set heading {}
    }
}

# Read the kit's own layer values
set kit_layer {}
set kit_via {}
foreach line [split [read_text $kit_rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line match layer resistance capacitance]} {
        dict set kit_layer $layer [list $resistance $capacitance]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line match via resistance]} {
        dict set kit_via $via $resistance
    }
}

# Derive the layer values
# Capacitance is taken at minimum spacing to both neighbours, between the layers next below and above, which is
# the densest context in the rules. Minimum spacing equals the wire width on every ASAP7 layer. Where the kit's
# correlated value is larger it stands. These values remain for M1, M8 and M9.
set layer_rc {}
for {set metal 1} {$metal <= 9} {incr metal} {
    if {$metal == 1} {
        set context "Metal 1 UNDER 2"
    } else {
        set context "Metal $metal OVER [expr {$metal - 1}] UNDER [expr {$metal + 1}]"
    }
    if {![dict exists $tables $context] || ![dict exists $tables "Metal $metal RESOVER 0"]} {
        puts stderr "tech_setup: the extraction rules lack '$context'"
        exit 1
    }
    lassign [dict get $tables $context] width rows
    set below [lindex $rows 0]
    foreach row $rows {
        if {[lindex $row 0] >= $width} break
        set below $row
    }
    lassign $below below_spacing below_coupling below_ground
    lassign $row above_spacing above_coupling above_ground
    set share [expr {$above_spacing > $below_spacing ? ($width - $below_spacing) / ($above_spacing - $below_spacing) : 0.0}]
    set coupling [expr {$below_coupling + $share * ($above_coupling - $below_coupling)}]
    set ground [expr {$below_ground + $share * ($above_ground - $below_ground)}]
    set capacitance [expr {(2.0 * $coupling + $ground) * 1000.0}]
    set resistance [lindex [dict get $tables "Metal $metal RESOVER 0"] 1 0 3]
    if {[dict exists $kit_layer M$metal]} {
        lassign [dict get $kit_layer M$metal] kit_resistance kit_capacitance
        set resistance [expr {max($resistance, $kit_resistance)}]
        set capacitance [expr {max($capacitance, $kit_capacitance)}]
    }
    dict set layer_rc M$metal [list $resistance $capacitance]
}

# Correct the routing layers to extraction
# Each pair is kohm and fF per um, as extracted from the routed block over all its nets and measured along the
# centre line. The values above read 13 to 70% high in capacitance, because few wires have a neighbour at
# minimum spacing on both sides, and the kit's resistance was 11 to 46% high on M2 to M4. The layer RC
# correlation fails a layer that drifts more than 5% from extraction again.
set extracted_rc {
    M2 {0.03164 0.1727}
    M3 {0.03217 0.1471}
    M4 {0.01833 0.1669}
    M5 {0.01916 0.1513}
    M6 {0.01195 0.1748}
    M7 {0.01257 0.1399}
}
dict for {layer values} $extracted_rc {
    dict set layer_rc $layer $values
}

# Signal and clock wire estimates
# Signals are estimated as the mean of M2 to M4, where most nets of this block route. The tree's wires are
# estimated as M5, which holds only if the router gives the clock nets M5 and above.
set signal_layers {M2 M3 M4}
set clock_layer M5
set signal_resistance 0.0
set signal_capacitance 0.0
foreach layer $signal_layers {
    lassign [dict get $layer_rc $layer] resistance capacitance
    set signal_resistance [expr {$signal_resistance + $resistance / [llength $signal_layers]}]
    set signal_capacitance [expr {$signal_capacitance + $capacitance / [llength $signal_layers]}]
}

# Stage setup margins in ps
# Each margin covers the slack shift from its stage to extracted sign-off on the 1,000 worst sign-off endpoints:
# the mean shift plus as many sigmas as the later repairs leave uncovered, rounded up to 5 ps. The shift moves by
# tens of ps from one layout to the next, so each margin takes the largest figure of four flow runs with the
# corrected layer values and margins between 60, 40 and 10 ps and 105, 70 and 50 ps.
# The placement margin is spent at the floorplan, whose repair times the netlist with ideal clocks and no wires.
# Two repairs follow it, so it covers the mean shift of that view alone (45 to 100 ps).
set setup_margin_place 105
# The tree stage times propagated clocks on placement estimates, and global routing repairs once more, so this
# margin covers the mean shift and one sigma (14 to 86 ps).
set setup_margin_cts 90
# Nothing repairs setup after global routing, so this margin covers the mean shift and three sigmas (9 to 46 ps).
set setup_margin_grt 50

# Write the outputs
file mkdir $out_dir

set channel [open [file join $out_dir layer_rc.tcl] w]
puts $channel "# Layer RC written by flow/tech_setup.tcl"
dict for {layer values} $layer_rc {
    puts $channel [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $layer {*}$values]
}
dict for {via resistance} $kit_via {
    puts $channel "set_layer_rc -via $via -resistance $resistance"
}
puts $channel "set_wire_rc -signal -layers {$signal_layers}"
puts $channel "set_wire_rc -clock -layer $clock_layer"
close $channel

set channel [open [file join $out_dir tech.tcl] w]
puts $channel "# Cell lists and stage margins written by flow/tech_setup.tcl"
foreach name {dont_use dont_use_synthesis clock_buffers clock_inverters clock_gates hold_buffers} {
    puts $channel "set $name {[set $name]}"
}
foreach name {setup_margin_place setup_margin_cts setup_margin_grt} {
    puts $channel "set $name [set $name]"
}
close $channel

set channel [open [file join $out_dir tech.mk] w]
puts $channel "# Cell lists and stage margins written by flow/tech_setup.tcl"
puts $channel "TECH_DONT_USE = $dont_use"
puts $channel "TECH_DONT_USE_SYNTHESIS = $dont_use_synthesis"
puts $channel "TECH_CLOCK_BUFFERS = $clock_buffers"
puts $channel "TECH_CLOCK_INVERTERS = $clock_inverters"
puts $channel "TECH_CLOCK_GATES = $clock_gates"
puts $channel "TECH_HOLD_BUFFERS = $hold_buffers"
puts $channel "TECH_LAYER_RC = [file normalize [file join $out_dir layer_rc.tcl]]"
puts $channel "TECH_SETUP_MARGIN_PLACE = $setup_margin_place"
puts $channel "TECH_SETUP_MARGIN_CTS = $setup_margin_cts"
puts $channel "TECH_SETUP_MARGIN_GRT = $setup_margin_grt"
close $channel

# Report
dict for {reason count} $reasons {
    puts "tech_setup: barred $count cells ($reason)"
}
puts "tech_setup: [llength $dont_use] cells barred in every stage, [llength $dont_use_synthesis] in synthesis"
dict for {layer values} $layer_rc {
    puts [format "tech_setup: %-3s %.4f kohm/um %.4f fF/um" $layer {*}$values]
}
puts [format "tech_setup: signal wire %.4f kohm/um %.4f fF/um on %s, clock wire on %s" $signal_resistance $signal_capacitance $signal_layers $clock_layer]
puts "tech_setup: setup margins $setup_margin_place ps (placement), $setup_margin_cts ps (clock tree), $setup_margin_grt ps (global route)"
puts "tech_setup: wrote [file join $out_dir tech.tcl], tech.mk and layer_rc.tcl"
