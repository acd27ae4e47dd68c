read_db $::env(HANDOFF_ODB)

# ABSTRACT
# Every layer in use is blocked over the whole die, pins aside, so the
# keep-out stays closed to the top's placement and routing on each layer.
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# NETLISTS
# The second one carries the supply connections for the chip's LVS.
write_verilog $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(POWER_NETLIST)
