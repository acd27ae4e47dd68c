source [file dirname [info script]]/macros.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc ports { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] && [[$bterm getNet] getSigType] == "SIGNAL" } {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# WEST: SAMPLES AND DESCRIPTORS
# Both streams enter at the mouth of the FIFO channel, the samples in its
# lower half and the descriptors just above them, so that every net runs
# straight into the channel on a horizontal layer.
set fifo_bottom [microns [[[find_sram u_sample_fifo/u_f0] getBBox] yMax]]
set fifo_top [microns [[[find_sram u_sample_fifo/u_f1] getBBox] yMin]]
set fifo_middle [expr { ($fifo_bottom + $fifo_top) / 2 }]
set_io_pin_constraint -pin_names [ports smp_*] -region left:[expr { $fifo_bottom + 2 }]-$fifo_middle
set_io_pin_constraint -pin_names [ports dsc_*] -region left:$fifo_middle-[expr { $fifo_top - 2 }]

# EAST: DECISIONS
# Below C4, beside the decision loop that sits under it.
set decision_bottom [microns [[[find_sram $decision_sram] getBBox] yMin]]
set_io_pin_constraint -pin_names [ports dec_*] \
  -region right:[expr { $decision_bottom - 70 }]-[expr { $decision_bottom - 5 }]

# SOUTH: AXI, CLOCKS, RESETS AND SCAN
# East of the west column, whose lowest SRAM stands on the south edge.
set column_east [microns [[[find_sram u_sample_fifo/u_f0] getBBox] xMax]]
set south_ports [concat [ports s_axi_*] [ports clk] [ports aclk] [ports rst_n] [ports aresetn] [ports scan_*]]
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[expr { $column_east + 20 }]-[expr { $die_width - 20 }]
