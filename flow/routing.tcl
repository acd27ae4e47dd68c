set_routing_layers -signal Metal2-Metal5

# LAYER ADJUSTMENTS
# Metal2 carries the pin access of the rows, so it keeps the most room for
# the detailed routes. The adjustments are set with the floorplan, so that
# the placer weighs congestion against the same capacity as the global
# router.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.15
