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
# The placement stage gives every data input a buffer of its own in front of
# its pin, kept from the repairs. This stage adds none, and stops if one has
# gone.
set unbuffered {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 962 "Input $name has no net in the layout."
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] != "CORE_ANTENNACELL" } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] != 1 } {
    lappend unbuffered $name
    continue
  }
  set lib_cell [lindex [get_lib_cells -quiet */[[[lindex $loads 0] getMaster] getName]] 0]
  if { $lib_cell == "" || ![get_property $lib_cell is_buffer] } {
    lappend unbuffered $name
  }
}
puts $report "inputs without a port buffer: [llength $unbuffered]"
if { $unbuffered != {} } {
  utl::error FLW 963 "Inputs without a port buffer of their own: [join $unbuffered {, }]."
}

# SRAM READ BUFFERS
# Each coefficient SRAM's read data run from its read buffers to the
# equalizer across the die. A buffer whose slowest edge at any pin of its
# net exceeds SRAM_READ_SLEW becomes SRAM_READ_BUFFER_STRONG.
set strengthened 0
foreach inst [$block getInsts] {
  if { ![regexp {u_coef_store\.u_c\d\.u_macro_read_buffer_\d+$} [$inst getName]] } {
    continue
  }
  if { [[$inst findITerm X] getNet] == "NULL" } {
    continue
  }
  set slowest 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/X]]] {
    set slowest [expr { max($slowest, [get_property $pin slew_max]) }]
  }
  if { $slowest > $::env(SRAM_READ_SLEW) } {
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $::env(SRAM_READ_BUFFER_STRONG)
    $inst setDoNotTouch 1
    puts $report [format "read buffer: %s had an edge of %.3f ns, now %s" [$inst getName] $slowest \
      $::env(SRAM_READ_BUFFER_STRONG)]
    incr strengthened
  }
}
puts $report "read buffers strengthened: $strengthened"

# CLOCK BALANCE
# The tree builder balances the clk registers on estimated wires, and on
# the routed tree of the first full layout of release 1.4 their arrivals
# spread 0.34 ns at the slow corner, against 0.25 ns allowed. Here the late
# arrivals at the slow corner, with sign-off's parasitics, are brought
# within CLOCK_BALANCE_SPREAD of the latest: a leaf net whose registers all
# arrive earlier than that gets a delay buffer at its root, or at the root
# of the largest branch above it that holds only such early registers
# behind buffers and inverters, the weakest of
# CLOCK_BALANCE_BUFFERS that leaves its registers no later than the latest
# and their clock edges within CLOCK_BALANCE_SLEW, and none if even the
# strongest would not. A first version took the weakest buffer alone and
# left 182 register clock pins over sign-off's 150 ps at the typical
# corner. The latest registers sit on gated
# sequencer leaves deep in the tree, and the earliest on short leaves of
# ungated port and energy registers, so few leaves are delayed. Only nets
# that drive registers alone are touched, so no clock gate, SRAM clock tap
# or SRAM moves. A second round runs only if the first narrowed the
# spread. Sizing up the drivers of late leaves was tried and made the
# spread wider, because the larger inputs slow the stage above. On the tree
# of the sequencer repairs whole branches of sequencer and configuration
# leaves came early, and one buffer a leaf took 366 of them, so a buffer
# now goes where such a branch starts.
proc register_pins { } {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { ![[$inst getMaster] isBlock] } {
      lappend pins [list $pin $inst]
    }
  }
  return $pins
}

proc latest_of { pins } {
  return [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
}

proc slowest_edge { pins } {
  return [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
}

proc register_spread { pins } {
  set times [lmap entry $pins { get_property [lindex $entry 0] arrival_max_rise }]
  return [list [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }] \
    [tcl::mathfunc::max {*}$times]]
}

proc register_leaf { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![info exists ::leaf_register([[$iterm getInst] getName])] } {
      return 0
    }
  }
  return 1
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_repeater { inst } {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# Register clock pins below a clock net through buffers and inverters, or
# -1 where anything else hangs below it: a port, a gate or an SRAM tap.
proc branch_pins { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return -1
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [info exists ::leaf_register([$inst getName])] } {
      lappend pins $::leaf_register([$inst getName])
      continue
    }
    if { ![is_repeater $inst] } {
      return -1
    }
    set below -1
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        set below [branch_pins [$output getNet]]
      }
    }
    if { $below == -1 } {
      return -1
    }
    lappend pins {*}$below
  }
  return $pins
}

proc driver_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set width $::env(CLOCK_BALANCE_SPREAD)
set edge $::env(CLOCK_BALANCE_SLEW)
set buffer_cells $::env(CLOCK_BALANCE_BUFFERS)
set dbu [$block getDbUnitsPerMicron]
set registers [register_pins]
array unset ::leaf_register
foreach entry $registers {
  set ::leaf_register([[lindex $entry 1] getName]) [lindex $entry 0]
}
set delayed 0
set skipped 0
set balance_buffers {}
set previous ""
for { set round 0 } { $round < 2 } { incr round } {
  lassign [register_spread $registers] spread latest
  puts $report [format "clock balance round %d: clk register spread %.3f ns (late, slow corner)" $round $spread]
  if { $spread <= $width || ($previous != "" && $spread >= $previous) } {
    break
  }
  set previous $spread
  set low [expr { $latest - $width }]
  set leaves [dict create]
  foreach entry $registers {
    lassign $entry pin inst
    dict lappend leaves [[$inst findITerm CLK] getNet] $pin
  }
  set branches [dict create]
  dict for {net pins} $leaves {
    set last [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
    if { $last >= $low || ![register_leaf $net] } {
      continue
    }
    while { 1 } {
      set driver [net_driver $net]
      if { $driver == "" || ![is_repeater $driver] || [$driver isDoNotTouch] } {
        break
      }
      set parent [driver_input $driver]
      if { $parent == "NULL" } {
        break
      }
      set above [branch_pins $parent]
      if { $above == -1 || [latest_of $above] >= $low } {
        break
      }
      set net $parent
      set pins $above
    }
    dict set branches [$net getName] $pins
  }
  dict for {name pins} $branches {
    set net [$block findNet $name]
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    set driver [net_driver $net]
    if { $driver == "" } {
      continue
    }
    lassign [$driver getLocation] x y
    set buffer [insert_buffer -net [$net getName] -buffer_cell [lindex $buffer_cells 0] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name clock_balance -net_name clock_balanced]
    foreach cell [lrange $buffer_cells 1 end] {
      if { [latest_of $pins] <= $latest && [slowest_edge $pins] <= $edge } {
        break
      }
      replace_cell $buffer $cell
    }
    set now [latest_of $pins]
    if { $now > $latest || [slowest_edge $pins] > $edge } {
      remove_buffers [list [get_full_name $buffer]]
      puts $report [format "clock balance: %s left, registers %.3f to %.3f ns, a buffer would reach %.3f ns, edge %.3f ns" \
        [$net getName] $first $last $now [slowest_edge $pins]]
      incr skipped
      continue
    }
    lappend balance_buffers $buffer
    puts $report [format "clock balance: %s delayed by %s, registers %.3f to %.3f ns, now up to %.3f ns" \
      [$net getName] [get_property [get_cells [get_full_name $buffer]] ref_name] $first $last $now]
    incr delayed
  }
}

# A leaf may be delayed again in a later round, so the buffers are kept
# from the repairs only once the balance is done.
foreach buffer $balance_buffers {
  set_dont_touch $buffer
}
lassign [register_spread $registers] spread latest
puts $report [format "clock balance: clk register spread %.3f ns (late, slow corner), %d branches delayed, %d left" \
  $spread $delayed $skipped]
utl::info FLW 968 [format "Clock balance: %d branches delayed, %d left, clk register spread %.3f ns." \
  $delayed $skipped $spread]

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
