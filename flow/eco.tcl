source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

# PORT BUDGETS
set ::clock_tree_built 1
source $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]

# SIGN-OFF PARASITICS
# As sign-off extracts them: the kit's nominal rules with the technology
# LEF's via resistance, and the capacitance scaled for each corner.
proc read_corner_parasitics { } {
  foreach {name ohms} $::via_ohms {
    set layer [[ord::get_db_tech] findLayer $name]
    if { $layer != "NULL" } {
      $layer setResistance $ohms
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(RESULTS_DIR)/5_4_eco_nominal.spef
  write_spef $nominal
  set source [open $nominal]
  set text [read $source]
  close $source
  foreach corner $::env(CORNERS) {
    set scale [dict get $::corner_capacitance_scale $corner]
    set path $::env(RESULTS_DIR)/5_4_eco_$corner.spef
    set out [open $path w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $out
    read_spef -corner $corner $path
  }
}

proc worst_slack { corner side } {
  set worst 1.0
  foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set worst [expr { min($worst, [$end slack] * 1e9) }]
  }
  return $worst
}

proc timing_summary { label } {
  set line [format "%-8s" $label]
  foreach corner $::env(CORNERS) {
    append line [format "  %s setup %+.3f ns hold %+.3f ns" $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
  return $line
}

proc cell_list { } {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isFiller] } {
      lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return [lsort $cells]
}

read_corner_parasitics
puts $report [timing_summary before]
set cells_before [cell_list]

# Fillers leave the rows for the repairs and come back in the same order as
# in the flow: decap before routing, plain fill after it.
remove_fillers

# PORT BUFFERS
# Each data input reaches the logic through a buffer of its own, so that
# the block shows one small, known load on every input, which sign-off's
# electrical check asks. The flow buffers the ports before global placement,
# but the placer's timing-driven repairs rebuffer nets and can take a port's
# buffer away: in the 1.2 candidate's layout smp_channel[2] drove one sample
# FIFO cell directly. Every load of a data input that is neither a buffer
# nor an antenna diode gets a buffer here, placed at the load and kept from
# the repairs below. Clock inputs feed their trees and are left alone.
proc port_loads_to_buffer { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master getType] == "CORE_ANTENNACELL" } {
      continue
    }
    # Each corner has its own view of the cell; the first serves.
    set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if { $lib_cell == "" } {
      utl::error FLW 961 "[$inst getName] on input [$net getName] has no Liberty view."
    }
    if { ![get_property $lib_cell is_buffer] } {
      lappend loads $iterm
    }
  }
  return $loads
}

set port_buffers 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 962 "Input $name has no net in the layout."
  }
  set net [$bterm getNet]
  set loads [port_loads_to_buffer $net]
  if { [llength $loads] == 0 } {
    continue
  }
  set pins {}
  set x 0
  set y 0
  foreach iterm $loads {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [$iterm getAvgXY] found load_x load_y
    set x [expr { $x + $load_x }]
    set y [expr { $y + $load_y }]
  }
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $loads]
  set location [list [expr { double($x) / $count / $dbu }] [expr { double($y) / $count / $dbu }]]
  set buffer [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_1 -location $location \
    -buffer_name port_buffer -net_name port_buffered]
  set_dont_touch $buffer
  puts $report "port buffer: $name drove [llength $loads] logic input(s) ([join [lmap iterm $loads {
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] {, }]); [get_full_name $buffer] added"
  incr port_buffers
}
puts $report "inputs given a port buffer: $port_buffers"
utl::info FLW 963 "$port_buffers inputs given a port buffer."

# REPAIR
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN)
set cells_after [cell_list]

set changed 0
foreach cell $cells_after {
  if { [lsearch -sorted -exact $cells_before $cell] < 0 } {
    puts $report "changed: [lrange $cell 0 1]"
    incr changed
  }
}
foreach cell $cells_before {
  if { [lsearch -sorted -exact $cells_after $cell] < 0 && \
    [lsearch -exact -index 0 $cells_after [lindex $cell 0]] < 0 } {
    puts $report "removed: [lrange $cell 0 1]"
    incr changed
  }
}
puts $report "cells changed or added: $changed"

# ROUTE AGAIN
if { $changed > 0 } {
  global_route -start_incremental
  detailed_placement
  source $::env(DECAP_TCL)
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
  read_corner_parasitics
} else {
  source $::env(DECAP_TCL)
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts $report [timing_summary after]
close $report

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
