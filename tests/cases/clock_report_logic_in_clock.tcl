# Puts an AND gate, its other input tied high, in front of one clock buffer
# and writes the result as the clock-tree database of BAD_WORK. The clock
# still passes, and the clock report must refuse the gate (FLW-0953).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![info exists buffer] && [string match clkbuf_leaf* [$inst getName]] } {
    set buffer $inst
  }
  if { ![info exists high] && [string match *tiehi* $master] } {
    set high [[$inst findITerm L_HI] getNet]
  }
}

set input [$buffer findITerm A]
set clock_net [$input getNet]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] bad_clock_and]
set gated [odb::dbNet_create $block bad_clock_and]
[$gate findITerm A] connect $clock_net
[$gate findITerm B] connect $high
[$gate findITerm X] connect $gated
$input disconnect
$input connect $gated
$gate setLocation {*}[$buffer getLocation]
$gate setPlacementStatus PLACED

set results $::env(BAD_WORK)/results/ihp-sg13g2/fermont_dfe/base
file mkdir $results
write_db $results/4_cts.odb
file copy -force $::env(RESULTS_DIR)/4_cts.sdc $results/4_cts.sdc
