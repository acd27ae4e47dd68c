# GLOBAL ROUTE CAPACITY
# The placer spreads cells against the adjustments of routing.tcl. Global
# routing takes back part of the room kept on every layer: with the
# placement values it left 13 tracks of overflow round C4's south-west corner
# and beside F1, and detailed routing still finished there with no violation.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4-Metal5 0.05
