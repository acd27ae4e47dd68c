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
# The samples take the lower half of the stretch in front of C3, level with
# the FIFO pair, and run east over C3 on Metal5, which the SRAMs leave free,
# to the mouth of the FIFO channel. The descriptors enter in front of the
# backs of C2 and C1 and cross them on Metal5 to the sequencer, which then
# stays north of the corridor beside F1.
set c3_box [[find_sram u_equalizer/u_coef_store/u_c3] getBBox]
set c3_bottom [microns [$c3_box yMin]]
set c3_top [microns [$c3_box yMax]]
set c3_middle [expr { ($c3_bottom + $c3_top) / 2 }]
set_io_pin_constraint -pin_names [ports smp_*] -region left:[expr { $c3_bottom + 5 }]-$c3_middle
set backs_bottom [microns [[[find_sram u_equalizer/u_coef_store/u_c2] getBBox] yMin]]
set backs_top [microns [[[find_sram u_equalizer/u_coef_store/u_c1] getBBox] yMax]]
set_io_pin_constraint -pin_names [ports dsc_*] -region left:[expr { $backs_bottom + 5 }]-[expr { $backs_top - 5 }]

# EAST: DECISIONS
# Below C4, beside the decision loop that sits under it.
set decision_bottom [microns [[[find_sram $decision_sram] getBBox] yMin]]
set_io_pin_constraint -pin_names [ports dec_*] \
  -region right:[expr { $decision_bottom - 70 }]-[expr { $decision_bottom - 5 }]

# SOUTH: AXI, CLOCKS, RESETS AND SCAN
# Between the west column and the FIFO pair, which both stand on the south
# edge.
set column_east [microns [[[find_sram u_equalizer/u_coef_store/u_c3] getBBox] xMax]]
set fifo_west [microns [[[find_sram u_sample_fifo/u_f0] getBBox] xMin]]
set south_ports [concat [ports s_axi_*] [ports clk] [ports aclk] [ports rst_n] [ports aresetn] [ports scan_*]]
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[expr { $column_east + 20 }]-[expr { $fifo_west - 20 }]
