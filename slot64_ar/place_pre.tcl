# Detailed placement preparation with the set-up's cell lists

# Bar the set-up's don't-use cells
# The stock detailed placement stage sets no list, and the power recovery of its hook resizes cells.
set_dont_use $::env(DONT_USE_CELLS)
puts "place_pre: [llength $::env(DONT_USE_CELLS)] cells barred"
