read_db $::env(HANDOFF_ODB)

# ABSTRACT
# Every layer in use is blocked over the whole die, pins aside, so the
# keep-out stays closed to the top's placement and routing on each layer.
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# KEEP-OUT IN THE ABSTRACT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(LEF)]
set lef [read $channel]
close $channel
if { ![regexp {\n  OBS\n(.*?)\n  END\n} $lef -> obstructions] } {
  utl::error FLW 961 "$::env(LEF) has no obstructions."
}
set layer ""
foreach line [split $obstructions "\n"] {
  if { [regexp {LAYER (\S+) ;} $line -> layer] } {
    continue
  }
  if { [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] } {
    dict lappend blocked $layer [list $x0 $y0 $x1 $y1]
  }
}
set keepout_layers 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set name [[$box getTechLayer] getName]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr { double($value) / $dbu }
  }] x0 y0 x1 y1
  set covered 0
  if { [dict exists $blocked $name] } {
    foreach rect [dict get $blocked $name] {
      lassign $rect a0 b0 a1 b1
      if { $a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1 } {
        set covered 1
      }
    }
  }
  if { !$covered } {
    utl::error FLW 962 "The abstract leaves the blockage on $name at $x0 $y0 $x1 $y1 open."
  }
  incr keepout_layers
}
if { $keepout_layers == 0 } {
  utl::error FLW 963 "The database holds no routing blockage, so the keep-out is missing."
}
puts "The abstract blocks the keep-out on $keepout_layers layers."

# NETLIST
write_verilog $::env(NETLIST)
