# fails: cannot be read
# file: signoff/fermont_dfe/parasitics/slow_1p08V_125C.spef
# remove
