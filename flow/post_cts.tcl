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
set gap [expr { [mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow] }]
set step 0.0
set count 0
while { $gap > $step / 2 && $count < 20 } {
  set buffer [insert_buffer -net [[$port getNet] getName] -buffer_cell sg13g2_buf_1 \
    -location [list $x $y] -buffer_name aclk_delay]
  set_dont_touch $buffer
  incr count
  estimate_parasitics -placement
  set new_gap [expr { [mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow] }]
  set step [expr { $gap - $new_gap }]
  set gap $new_gap
}
utl::info FLW 941 [format "%d buffers at the aclk root leave its mean arrival %.3f ns before that of clk." \
  $count $gap]

source $::env(BUDGET_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
