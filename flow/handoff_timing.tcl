read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(HANDOFF_ODB)
read_spef $::env(SPEF)

# CONSTRAINTS
# The port budgets take the registers' mean clock arrival only once the
# tree is marked as built. The loads that the constraints set are timed
# wrongly until the parasitics are read once more.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# TIMING VIEW
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN) $::env(LIB)

# CLOCK INSERTION DELAY
# Each register's clock pin is taken midway between its early and late
# rising edge, as the port budgets take it. The SRAMs and clock gates are no
# sinks of the tree and are left out.
proc arrival { pin } {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if { ![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return ""
  }
  return [expr { ($early + $late) / 2 }]
}

if { [info exists ::env(LATENCY)] } {
  set report [open $::env(LATENCY) w]
  foreach clock [all_clocks] {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set master [sta::sta_to_db_master [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
      if { [$master isBlock] } {
        continue
      }
      set time [arrival $pin]
      if { $time != "" } {
        lappend times $time
      }
    }
    if { [llength $times] == 0 } {
      utl::error FLW 964 "No register of [get_name $clock] has a clock arrival."
    }
    puts $report [format "clock %s corner %s registers %d mean %.3f earliest %.3f latest %.3f" \
      [get_name $clock] $::env(CORNER) [llength $times] [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  close $report
}

# WORST SETUP ENDS
report_checks -path_delay max -format end -digits 3
