# agc_top global route settings

# Reserve less of Metal2 and Metal3 than the common 0.3
# After timing repair a few gcells east of the event log overflowed by one
# track on Metal3 (GRT-0116), while the top as a whole used under 17% of it.
set_global_routing_layer_adjustment Metal2-Metal3 0.2

# Antenna diodes at the event log's SRAM
# Join each diode of the floorplan to the net of its pin again, since hold
# delay cells, repair buffers and the clock tree leave it on the driver's side.
source [file join [file dirname [info script]] ../common/macro_diodes.tcl]
reconnect_macro_diodes
