# Scan chain stitching with the registers released

# Release the registers that global placement kept at their size
# The stitch must connect their scan inputs, which a kept instance refuses.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr released
    }
}
puts "scan_stitch: released $released registers"

# Stitch as in 3.1
source $::env(OCE_SCAN_STITCH_TCL)
