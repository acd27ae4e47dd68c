set_routing_layers -signal Metal2-Metal5

# LAYER ADJUSTMENTS
# Metal2 carries the pin access of the rows, so it keeps the most room for
# the detailed routes. The adjustments are set with the floorplan, so that
# the placer weighs congestion against the same capacity as the global
# router. The smaller die of release 1.1 has 43 um less between the SRAM
# column and the FIFO pair, and at 0.55, 0.35 and 0.15 global routing left
# over a thousand tracks there. These values, still well above the
# platform's 0.05, leave 8 (run record "Floorplan of release 1.1").
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.1
