# routing room by layer
# M5 to M7 carry the long runs along the strips and, on M7, across the
# slices, with few cell pins to reach, so they keep less of the router's
# reserve than the lower layers, as in the slice.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
