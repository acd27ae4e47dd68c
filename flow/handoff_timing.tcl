read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(HANDOFF_ODB)

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# CONSTRAINTS
# The port budgets take the registers' mean clock arrival only once the
# tree is marked as built. The loads that the constraints set are timed
# wrongly until the parasitics are read once more.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# TIMING VIEW
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN) $::env(LIB)

# WORST SETUP ENDS
report_checks -path_delay max -format end -digits 3
