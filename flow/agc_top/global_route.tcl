# agc_top global route settings

# Reserve less of Metal2 and Metal3 than the common 0.3
# After timing repair a few gcells east of the event log overflowed by one
# track on Metal3 (GRT-0116), while the top as a whole used under 17% of it.
set_global_routing_layer_adjustment Metal2-Metal3 0.2
