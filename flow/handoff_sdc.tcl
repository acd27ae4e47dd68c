set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(CELL_LIB_$corner)
  read_liberty -corner $corner $::env(SRAM_LIB_$corner)
}
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_$corner)
}

# RESOLVED CONSTRAINTS
# With every corner loaded, the port budgets take as reference the register
# whose clock arrival lies nearest the mean at all three. The timer then
# writes the budgets out port by port.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(SDC)
