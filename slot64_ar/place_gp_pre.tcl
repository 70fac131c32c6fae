# Global placement preparation for the clock tree

# Keep the registers at their floorplan size through timing-driven placement
# Once the set-up's list offered SDFHx2 to x4, timing-driven global placement upsized 3,864 scan flip-flops,
# which the tree stage's repair later took mostly back to x1. That layout read 40.65 mW at TT against 40.29 mW
# with the registers kept, most of it in the clock tree and the logic (3.2 layout record). The stitch hook
# releases them.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "place_gp_pre: kept $kept registers at their size"
