# DECAP CELLS
# They go in before detailed routing, so that the router checks its vias
# against their Metal1. The fill cells go in with them because
# filler_placement stops on a gap that the decap cells alone cannot fill.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
