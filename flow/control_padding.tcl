# SEQUENCER PADDING
# The sequencer's own nets are the densest of the block, and packed at the
# placement density they overflowed global routing where the sequencer
# stands, between the column and C4. A site of room on each side of its cells
# spreads it for global placement.
set padded [get_cells u_sequencer.*]
set_placement_padding -instances $padded -left 1 -right 1
utl::info FLW 937 "[llength $padded] sequencer cells padded by a site on each side."
