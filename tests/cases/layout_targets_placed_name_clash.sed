# fails: no cell shares its name with a net
s/^    - spare_00_low_0 (/    - spare_00_tie_0 (/
