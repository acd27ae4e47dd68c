read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(HANDOFF_ODB)

# NOMINAL PARASITICS
# The corners scale this extraction's capacitance afterwards, as sign-off
# does, so the rules are read at nominal only once. Each via layer takes the
# technology LEF's resistance, as in sign-off, in place of the flow's
# estimate.
source [file dirname [info script]]/via_ohms.tcl
foreach {name ohms} $::via_ohms {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
