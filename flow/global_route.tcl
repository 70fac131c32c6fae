# Global route settings

# Set the routing layers
# Trunks of the clock tree stay on M5 and above, where the tree's wire estimate was made.
set_routing_layers -signal M2-M7 -clock M5-M7

# Reserve room on each layer
# M4 and M6 run east to west into the pin edges of the staging buffers and the key stores, where wires from
# both sides meet the wires that cross over the macro on M6. At the stock 0.25 those mouths overflowed by up
# to 23 tracks, and M6 still overflowed at 0.05 beside u_stage1, so M6 keeps no reserve.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.0

# Use the global route margin
set ::env(SETUP_SLACK_MARGIN) $::env(OCE_SETUP_MARGIN_GRT)
