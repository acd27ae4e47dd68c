# fails: every spare cell in use named in the ECO list
s/^\( *- spare_10_low_0 ( spare_10_tie_0 L_LO )\) ( spare_10_inv A )/\1/
s/^\( *- net556\) (/\1 ( spare_10_inv A ) (/
