# fails: no cell shares its name with a net in the routed DEF
s/^    - spare_10_low_0 (/    - spare_10_tie_0 (/
