# Top routing layers
source [file join [file dirname [info script]] .. route_layers.tcl]

# Free more of the vertical layers
# Every bus between the slices' pin zones crosses the middle of the spine on
# M3, M5 and M7, about 2,500 nets across 56 um, and the crowding is worst
# where the north slices' pin zones begin. M5 and M7 carry long runs with
# few vias to cells, so they keep 10% in reserve. M3 also serves pin access
# and keeps 20%.
set_global_routing_layer_adjustment M3 $::env(MKE_M3_ADJUSTMENT)
set_global_routing_layer_adjustment M5 $::env(MKE_UPPER_ADJUSTMENT)
set_global_routing_layer_adjustment M7 $::env(MKE_UPPER_ADJUSTMENT)
