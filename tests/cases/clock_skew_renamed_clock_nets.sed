# fails: unannotated drivers have loads
# file: signoff/fermont_dfe/parasitics/slow_1p08V_125C.spef
s/^\(\*[0-9]* \)clknet_/\1renamed_/
