# LAYER ADJUSTMENTS
# Metal2 carries the pin access of the rows and Metal3 the nets that leave
# the SRAM channels, so both keep more room for the detailed routes.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
