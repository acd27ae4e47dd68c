read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(HANDOFF_ODB)

# NOMINAL PARASITICS
# The corners scale this extraction's capacitance afterwards, as sign-off
# does, so the rules are read at nominal only once.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
