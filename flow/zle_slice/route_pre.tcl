# routing room by layer
# The SRAMs block M1 to M4, so M5 and M6 are the only layers over the way
# columns, and M6 the only horizontal one. Wires there run straight across
# and reach no pins, so they need less of the router's reserve than the
# lower layers, where every cell pin is reached.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M6 0.15

# The steps after this one read the constraints as it writes them, with the
# scan ports' changes.
source [file join [file dirname [info script]] scan_timing.tcl]
