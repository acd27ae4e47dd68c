# CLOCK GATE COPIES
# A gate whose registers spread over more than CTS_GATE_SPAN um (half
# perimeter) is copied, one copy for each part of its group, and every gate
# is placed in the middle of the registers that it keeps. Each copy takes the
# same enable, test enable and clock as the original, so the gated branch no
# longer crosses the die below the gate. Copying costs a latch each, so gates
# whose group stays within the span are left whole.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc is_clock_gate { master } {
  global gate_masters
  set name [$master getName]
  if { ![info exists gate_masters($name)] } {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    set gate_masters($name) [expr { $lib_cell != "" && [get_property $lib_cell is_clock_gate] }]
  }
  return $gate_masters($name)
}

proc middle { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc centre { insts } {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [middle $inst] inst_x inst_y
    set x [expr { $x + $inst_x }]
    set y [expr { $y + $inst_y }]
  }
  return [list [expr { $x / [llength $insts] }] [expr { $y / [llength $insts] }]]
}

# Halves a group across its longer side until each part fits the span.
proc split_group { insts span } {
  set points [lmap inst $insts { list $inst {*}[middle $inst] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $insts] < 2 || $width + $height <= $span } {
    return [list $insts]
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lmap point [lsort -real -index $axis $points] { lindex $point 0 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_group [lrange $sorted 0 [expr { $half - 1 }]] $span] \
    [split_group [lrange $sorted $half end] $span]]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

set gates 0
set copied 0
set copies 0
foreach gate [$block getInsts] {
  if { ![is_clock_gate [$gate getMaster]] } {
    continue
  }
  incr gates
  set output [output_iterm $gate]
  set gated_net [$output getNet]
  if { $gated_net == "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      dict lappend sinks [$iterm getInst] $iterm
    }
  }
  if { $sinks == {} } {
    continue
  }

  set parts [split_group [dict keys $sinks] [expr { $::env(CTS_GATE_SPAN) * $units }]]
  $gate setLocation {*}[centre [lindex $parts 0]]
  if { [llength $parts] > 1 } {
    incr copied
  }
  foreach part [lrange $parts 1 end] {
    incr copies
    set name "[$gate getName]_copy$copies"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if { $iterm != $output && $net != "NULL" } {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [output_iterm $copy] connect $net
    foreach inst $part {
      foreach iterm [dict get $sinks $inst] {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $copy setLocation {*}[centre $part]
    $copy setPlacementStatus PLACED
  }
}
utl::info FLW 960 [format "%d of %d clock gates copied, %d copies, for registers over %s um apart." \
  $copied $gates $copies $::env(CTS_GATE_SPAN)]

global_connect
detailed_placement
