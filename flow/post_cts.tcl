# PORT BUDGETS
# The constraints measure the registers' mean clock arrival once the tree
# is marked as built, so they are read again before any repair.
set ::clock_tree_built 1
source $::env(BUDGET_SDC)
estimate_parasitics -placement

# CLOCK BALANCE
# The aclk registers trade handshake levels with clk registers, and the two
# clocks are timed as synchronous, so the small aclk tree is delayed at its
# root until its mean arrival meets that of clk at the slow corner. At the
# fast corner aclk then arrives up to about 0.1 ns early, within the 0.25 ns
# of hold uncertainty between the clocks.
set block [ord::get_db_block]
set port [$block findBTerm aclk]
set port_box [$port getBBox]
set x [expr { double([$port_box xMin]) / [$block getDbUnitsPerMicron] }]
set y 20.0
# The first buffer drives the port's whole net and the later ones only the
# buffer after them, so the steps shrink, and each buffer is kept only if it
# brings the means closer.
set gap [expr { [mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow] }]
set count 0
while { $gap > 0 && $count < 20 } {
  set buffer [insert_buffer -net [[$port getNet] getName] -buffer_cell sg13g2_buf_1 \
    -location [list $x $y] -buffer_name aclk_delay]
  estimate_parasitics -placement
  set new_gap [expr { [mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow] }]
  if { abs($new_gap) >= $gap } {
    remove_buffers [list [get_full_name $buffer]]
    estimate_parasitics -placement
    break
  }
  set_dont_touch $buffer
  incr count
  set gap $new_gap
}
utl::info FLW 941 [format "%d buffers at the aclk root leave its mean arrival %.3f ns before that of clk." \
  $count $gap]

source $::env(BUDGET_SDC)
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Every SRAM input takes its hold from the SRAM's clock pin, and the tree
# delivers A_CLK about when it reaches the registers, so the logic that
# launches into the SRAMs needed delay cells on many inputs. Each A_CLK gets
# a buffer of its own, fed from the net SRAM_CLOCK_LEAD stages further up the
# tree, so that the SRAMs are clocked ahead of the registers. An odd count of
# inverters passed is made even by one stage more, to keep the edge's sense,
# and a net that already drives 8 inputs, Liberty's fanout limit, is passed
# by for the one above it.
proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

proc driver_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set lead $::env(SRAM_CLOCK_LEAD)
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set tapped 0
set removed 0
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend srams $inst
  }
}
foreach inst $srams {
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  set stages 0
  set inverted 0
  while { $stages < $lead || $inverted || [input_count $net] >= 8 } {
    set driver [clock_driver $net]
    if { $driver == "" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [string match "sg13g2_inv_*" $master] } {
      set inverted [expr { !$inverted }]
    } elseif { ![string match "sg13g2_buf_*" $master] } {
      break
    }
    set net [driver_input $driver]
    incr stages
  }
  if { $stages < $lead || $inverted || [input_count $net] >= 8 } {
    utl::error FLW 944 "[$inst getName]: no tap $lead stages up its clock tree with room under the fanout limit."
  }

  # A tap taken from the root net sits at the clock port.
  set source [clock_driver $net]
  if { $source == "" } {
    set source_box [[lindex [$net getBTerms] 0] getBBox]
  } else {
    set source_box [$source getBBox]
  }
  set buffer [odb::dbInst_create $block $tap_master "sram_clock_tap_$tapped"]
  $buffer setLocation [$source_box xMin] [$source_box yMin]
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block "sram_clock_tap_net_$tapped"]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tap_net
  set old_net [$pin getNet]
  $pin disconnect
  $pin connect $tap_net
  incr tapped

  # Stages left with nothing to drive go, up to the first net with a load.
  while { [input_count $old_net] == 0 } {
    set driver [clock_driver $old_net]
    if { $driver == "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] } {
      break
    }
    set above [driver_input $driver]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    incr removed
    set old_net $above
  }
}
global_connect
detailed_placement
utl::info FLW 943 "$tapped SRAM clock pins tapped $lead stages up the clock tree, $removed stages left without a load removed."
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
