# agc_chain global routing layers

# Keep signals on Metal2 to Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve more of Metal2 than of the layers above
# Detailed routing slows down most on a crowded Metal2. Over the SRAMs only
# Metal5 runs east to west, so the horizontal traffic to the channel mouth
# and past the upper bank rests on Metal3. Reserving half of Metal3 there left
# 459 overflows. In the shorter partition of release 1.1, 0.2 left 19 where a
# supply strap's via stacks cross the channel mouth (run outline-1), and 0.1
# left none.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# Antenna diodes at the SRAMs
# Join each diode of the floorplan to the net of its pin again, since hold
# delay cells, repair buffers and the clock tree leave it on the driver's side.
source [file join [file dirname [info script]] ../common/macro_diodes.tcl]
reconnect_macro_diodes
