source [file dirname [info script]]/macros.tcl

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# SRAM READ BUFFERS
# Each read output's buffer stands in front of its pin, fixed and kept from
# repairs, so that no later step can hang a long wire on a pin whose load
# limit is 64 fF. The row that touches the SRAM is cut away with its rail,
# so the buffers stand in the next one.
proc row_under { y x } {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax] } {
      return $row
    }
  }
  utl::error FLW 926 "No row starts at $y under $x."
}

set placed 0
foreach inst [$block getInsts] {
  if { ![regexp {^(.*)_read_buffer_\d+$} [$inst getName]] } {
    continue
  }
  set pin_net [[$inst findITerm A] getNet]
  set pin ""
  foreach iterm [$pin_net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set pin $iterm
    }
  }
  set sram_box [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  if { [[$pin getInst] getOrient] == "R0" } {
    set y [expr { [$sram_box yMin] - 2 * $row_height }]
  } else {
    set y [expr { [$sram_box yMax] + $row_height }]
  }
  set width [[$inst getMaster] getWidth]
  set center [expr { ([$pin_box xMin] + [$pin_box xMax] - $width) / 2 }]
  set row [row_under $y $center]
  set row_x [[$row getBBox] xMin]
  set site [[$row getSite] getWidth]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr { $row_x + (($center - $row_x) / $site) * $site }] $y
  $inst setPlacementStatus FIRM
  incr placed
}
utl::info FLW 929 "$placed SRAM read buffers placed at their pins."
