# Global placement preparation for the clock tree

# Keep the registers at their floorplan size through timing-driven placement
# Once the set-up's list offered SDFHx2 to x4, timing-driven global placement upsized 3,864 scan flip-flops,
# which the tree stage's repair later took mostly back to x1, after the tree had been built for their larger
# clock pins. The register cells are barred for this stage alone, as the stock list barred the scan cells in
# 3.1, so the placer neither sizes nor swaps a register.
set registers [get_lib_cells -quiet {SDF* DFF*}]
set_dont_use $registers
puts "place_gp_pre: [llength $registers] register cells barred for global placement"
