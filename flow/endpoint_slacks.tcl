source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

# ESTIMATES AT GLOBAL ROUTE
# As the last repair before routing saw them: budgets measured on the
# built tree and wires estimated from the global routes at each corner.
set ::clock_tree_built 1
source $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set out [open $::env(ENDPOINT_SLACKS) w]
puts $out "corner,check,slack_ns,endpoint"
foreach {corner side check} {slow max setup fast min hold} {
  foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1] {
    puts $out [format "%s,%s,%.4f,%s" $corner $check [expr { [$end slack] * 1e9 }] \
      [get_full_name [$end pin]]]
  }
}
close $out
