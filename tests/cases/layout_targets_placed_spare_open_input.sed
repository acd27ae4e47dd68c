# fails: every spare input tied through a spare tie cell
s/ ( spare_00_inv A )//
