# Macro placement of the 64-cycle grade

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

# Find a memory by its wrapper instance
proc memory {name} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst isBlock] && [string map {. /} [$inst getName]] eq "$name/u_mem"} {
            return $inst
        }
    }
    error "macros: no macro $name/u_mem"
}

proc memory_size {name} {
    set master [[memory $name] getMaster]
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
}

# Place a memory with its lower-left corner at x, y
# x moves down to the 0.054 um site grid and y up to the 0.048 um M4 pitch, so that the pins on the macro's
# left edge meet M4 tracks in either orientation and stacked macros never overlap.
proc put {name x y orientation} {
    set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
    set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
    set inst [memory $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-9s at %8.3f %8.3f %s" $name $x $y $orientation]
}

# Read the macro sizes
# The fakeram pins all lie on the left edge, so R0 faces them west and MY east.
lassign [memory_size u_keys0] key_width key_height
lassign [memory_size u_stage0] queue_width queue_height
lassign [memory_size u_wdb] buffer_width buffer_height

# Place the command queues
# Two columns of two against the east edge, pins toward a 22 um channel of commit and issue logic. A 14 um
# channel under them and under the write-data buffer carries the memory buses to the south pins. The queues
# of a column stand 1.08 um apart, because abutted ones put their edge rails so close that the grid drops
# the vias on both.
set south_channel 14.04
set queue_channel 22.0
set right_column [expr {$core_right - $queue_width}]
set left_column [expr {$right_column - $queue_channel - $queue_width}]
set queue_bottom [expr {$core_bottom + $south_channel}]
put u_cmdq0 $left_column $queue_bottom MY
put u_cmdq1 $left_column [expr {$queue_bottom + $queue_height + 1.08}] MY
put u_cmdq2 $right_column $queue_bottom R0
put u_cmdq3 $right_column [expr {$queue_bottom + $queue_height + 1.08}] R0

# Place the data buffers
# The write-data buffer faces east toward commit and its egress. The reorder data buffer stands on the south
# edge and faces west toward the read-data intake. Each keeps 19 um from its east neighbour.
set macro_gap 19.0
set buffer_left [expr {$left_column - $macro_gap - $buffer_width}]
put u_wdb $buffer_left $queue_bottom MY
set rob_left [expr {$buffer_left - $macro_gap - $buffer_width}]
put u_rob $rob_left $core_bottom R0

# Place the key band
# The key stores stand against the north edge with their pins toward the three round units between them.
# The band's width comes from the settings, less where the reorder data buffer would come within 19 um.
set key_band [expr {min($::env(OCE_KEY_BAND), $rob_left - $macro_gap - $core_left)}]
set key_bottom [expr {floor(($core_top - $key_height) / 0.048) * 0.048}]
put u_keys0 $core_left $key_bottom MY
put u_keys1 [expr {$core_left + $key_band - $key_width}] $key_bottom R0

# Place the staging regfiles
# The two staging regfiles face each other across a 19 um channel under the middle of the key band, with
# GHASH between them and the stores.
set stage_channel 19.0
set band_middle [expr {$core_left + $key_band / 2.0}]
set stage_bottom [expr {$key_bottom - 4.32 - $queue_height}]
put u_stage0 [expr {$band_middle - $stage_channel / 2.0 - $queue_width}] $stage_bottom MY
put u_stage1 [expr {$band_middle + $stage_channel / 2.0}] $stage_bottom R0
