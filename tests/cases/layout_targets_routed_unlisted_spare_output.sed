# fails: spare outputs open in the routed DEF
s/^\( *- net556\) (/\1 ( spare_10_buf X ) (/
