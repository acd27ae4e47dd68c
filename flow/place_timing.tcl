source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(PLACE_TIMING_REPORT)
file mkdir [file dirname $report]
set out [open $report w]

# PATH GROUPS
proc group_slacks { delay corner from to } {
  set slacks [lmap end [find_timing_paths -path_delay $delay -corner $corner -from $from -to $to \
                          -group_path_count 1000000 -endpoint_path_count 1] {
    get_property $end slack
  }]
  if { [llength $slacks] == 0 } {
    utl::error FLW 951 "No $delay path at the $corner corner from $from to $to."
  }
  set total 0.0
  set failing 0
  foreach slack $slacks {
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  return [list [tcl::mathfunc::min {*}$slacks] $total $failing [llength $slacks]]
}

set clk_registers [all_registers -clock clk]
set aclk_registers [all_registers -clock aclk]
set clk_ends [all_registers -clock clk -data_pins]
set aclk_ends [all_registers -clock aclk -data_pins]
set groups [list \
  clk_to_clk $clk_registers $clk_ends \
  aclk_to_aclk $aclk_registers $aclk_ends \
  clk_to_aclk $clk_registers $aclk_ends \
  aclk_to_clk $aclk_registers $clk_ends \
  inputs [all_inputs -no_clocks] [concat $clk_ends $aclk_ends] \
  outputs [concat $clk_registers $aclk_registers] [all_outputs]]

proc write_groups { out delay corner groups } {
  puts $out [format "%-14s %10s %10s %9s %9s" group wns_ns tns_ns failing endpoints]
  foreach { name from to } $groups {
    lassign [group_slacks $delay $corner $from $to] worst total failing count
    puts $out [format "%-14s %10.3f %10.3f %9d %9d" $name $worst $total $failing $count]
  }
}

puts $out "Placed database, clocks ideal, wires estimated from the placement, functional constraints."
puts $out ""
puts $out "SETUP AT THE SLOW CORNER"
write_groups $out max slow $groups
puts $out [format "%-14s %10.3f %10.3f" all [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $out ""

# DECISION LOOP
# The decision register (term_*) feeds the first feedback term, the adder and
# the slicer, which load it again. The slicer's other registers join the loop
# through the history when no symbol is valid, so they are reported as well.
# Only data pins count as ends, since the scan inputs close no loop.
proc registers_matching { pattern } {
  set names [lmap cell [all_registers -cells -edge_triggered] { get_full_name $cell }]
  set matched [lsearch -all -inline -glob $names $pattern]
  if { [llength $matched] == 0 } {
    utl::error FLW 952 "No register matches $pattern."
  }
  return [get_cells $matched]
}

set decision [registers_matching {u_equalizer.u_fbf_slicer.term_*}]
set slicer [registers_matching {u_equalizer.u_fbf_slicer.*}]
set decision_ends [get_pins {u_equalizer.u_fbf_slicer.term_*/D}]
set slicer_ends [get_pins {u_equalizer.u_fbf_slicer.*/D}]
lassign [group_slacks max slow $decision $decision_ends] loop_worst loop_total loop_failing loop_count
lassign [group_slacks max slow $slicer $slicer_ends] slicer_worst slicer_total slicer_failing slicer_count
puts $out "DECISION LOOP AT THE SLOW CORNER"
puts $out [format "%-34s %10s %10s %9s %9s" registers wns_ns tns_ns failing endpoints]
puts $out [format "%-34s %10.3f %10.3f %9d %9d" "decision register to itself" \
  $loop_worst $loop_total $loop_failing $loop_count]
puts $out [format "%-34s %10.3f %10.3f %9d %9d" "slicer registers to themselves" \
  $slicer_worst $slicer_total $slicer_failing $slicer_count]
puts $out ""
close $out

report_checks -path_delay max -corner slow -from $decision -to $decision_ends \
  -format full -fields {fanout capacitance slew} -digits 3 >> $report

# WORST PATHS
# Each of the five worst endpoints is reported again by its own start and
# end, because the report would otherwise give five paths for each clock.
set out [open $report a]
puts $out ""
puts $out "FIVE WORST PATHS AT THE SLOW CORNER"
close $out
set worst_ends [lrange [find_timing_paths -path_delay max -corner slow -group_path_count 5 \
                          -endpoint_path_count 1 -sort_by_slack] 0 4]
foreach end $worst_ends {
  report_checks -path_delay max -corner slow \
    -from [get_property $end startpoint] -to [get_property $end endpoint] \
    -format full -fields {fanout capacitance slew} -digits 3 >> $report
}

# HOLD
set out [open $report a]
puts $out ""
puts $out "HOLD AT THE FAST CORNER"
write_groups $out min fast $groups
puts $out [format "%-14s %10.3f %10.3f" all [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
close $out
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 3 >> $report

puts "Wrote $report."
