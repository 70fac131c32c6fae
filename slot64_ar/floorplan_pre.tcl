# Floorplan preparation with the set-up's cell lists

# Bar the set-up's don't-use cells
# The stock floorplan stage repairs timing before any list is set, so its sizing and threshold swaps could
# otherwise choose any cell of the kit.
set_dont_use $::env(DONT_USE_CELLS)
puts "floorplan_pre: [llength $::env(DONT_USE_CELLS)] cells barred"

# Keep the clock gates' test-input net whole
source $::env(OCE_FLOORPLAN_PRE_TCL)
