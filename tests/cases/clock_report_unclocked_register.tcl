# Moves one register's clock pin onto the output of a NAND gate, so that no
# clock reaches it, and writes the result as the clock-tree database of
# BAD_WORK for the clock report to refuse (FLW-0955).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]

set register [sta::sta_to_db_pin [lindex [all_registers -clock clk -clock_pins] 0]]
foreach inst [$block getInsts] {
  if { [string match *nand2* [[$inst getMaster] getName]] } {
    set logic_net [[$inst findITerm Y] getNet]
    if { $logic_net != "NULL" } {
      break
    }
  }
}
$register disconnect
$register connect $logic_net

set results $::env(BAD_WORK)/results/ihp-sg13g2/fermont_dfe/base
file mkdir $results
write_db $results/4_cts.odb
file copy -force $::env(RESULTS_DIR)/4_cts.sdc $results/4_cts.sdc
