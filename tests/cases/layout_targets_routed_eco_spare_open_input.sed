# fails: every spare input tied through a spare tie cell in the routed DEF
/^ *- spare_46_low_1 /,/;$/ s/ ( spare_46_mux2 A1 )//
