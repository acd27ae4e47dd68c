set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_fanout $::env(TIE_FANOUT)
set tie_span [expr { round($::env(TIE_SPAN) * $dbu) }]

# CONSTANT TREES
# Synthesis leaves some tied pins, above all the SRAMs' BIST pins, behind
# buffers and inverters that one tie cell drives. The repairs never size such
# a tree, because it carries a constant, and a long branch of it broke the
# SRAM pins' slew limit in sign-off. Each load of a tree gets a tie cell of
# its own value at its pin, and the tree's buffers and inverters go, so the
# sharing below treats those pins as any other tied pin.
set db [ord::get_db]
set tie_masters [dict create 0 [$db findMaster sg13g2_tielo] 1 [$db findMaster sg13g2_tiehi]]
set tie_ports {0 L_LO 1 L_HI}
set tree_cells {}
set tree_loads {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_tie(lo|hi)$} $master_name] } {
    continue
  }
  set value [expr { $master_name == "sg13g2_tiehi" }]
  set root [[$inst findITerm [dict get $tie_ports $value]] getNet]
  if { $root == "NULL" } {
    continue
  }
  set pending [list [list $root $value]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net net_value
    set pending [lrange $pending 1 end]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      set out_net NULL
      if { [regexp {^sg13g2_(buf|inv)_\d+$} $load_master] && ![$load isDoNotTouch] } {
        set out_net [[$load findITerm [expr { [string match *inv* $load_master] ? "Y" : "X" }]] getNet]
      }
      if { $out_net != "NULL" && [llength [$out_net getBTerms]] == 0 } {
        lappend tree_cells $load
        lappend pending [list $out_net [expr { [string match *inv* $load_master] ? 1 - $net_value : $net_value }]]
      } elseif { $net != $root } {
        lappend tree_loads [list $iterm $net_value]
      }
    }
  }
}

set split_ties 0
foreach entry $tree_loads {
  lassign $entry iterm value
  set load [$iterm getInst]
  set name "[$load getName]_[regsub -all {[^A-Za-z0-9_]} [[$iterm getMTerm] getName] _]"
  set tie [odb::dbInst_create $block [dict get $tie_masters $value] ${name}_tie]
  set net [odb::dbNet_create $block ${name}_tied]
  $iterm disconnect
  $iterm connect $net
  [$tie findITerm [dict get $tie_ports $value]] connect $net
  set pin_box [$iterm getBBox]
  $tie setLocation [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  $tie setPlacementStatus PLACED
  incr split_ties
}
foreach cell $tree_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    $iterm disconnect
    if { $net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $cell
}
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]] } {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
    }
  }
}
utl::info FLW 952 "[llength $tree_cells] buffers and inverters of constant trees removed, $split_ties pins tied at their own tie cells."

# SHARED TIE CELLS
# The floorplan step gave every tied pin a tie cell of its own. Once the
# first placement has put the loads in place, the loads in one square of
# TIE_SPAN on a side share a tie cell, TIE_FANOUT at most, and the tie
# stands at their centre. Ties of ports and of SRAM pins stay alone.
foreach {master_name port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set bins [dict create]
  set before 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $master_name } {
      continue
    }
    incr before
    set net [[$inst findITerm $port] getNet]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] != $inst } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] isBlock] } {
      continue
    }
    set load [lindex $loads 0]
    set box [[$load getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    dict lappend bins [list [expr { $x / $tie_span }] [expr { $y / $tie_span }]] [list $x $y $load $inst $net]
  }

  set after $before
  foreach key [lsort -dictionary [dict keys $bins]] {
    set members [lsort -integer -index 1 [lsort -integer -index 0 [dict get $bins $key]]]
    for { set start 0 } { $start < [llength $members] } { incr start $tie_fanout } {
      set group [lrange $members $start [expr { $start + $tie_fanout - 1 }]]
      lassign [lindex $group 0] - - - kept_inst kept_net
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member x y load inst net
        incr sum_x $x
        incr sum_y $y
        if { $inst == $kept_inst } {
          continue
        }
        $load disconnect
        $load connect $kept_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr after -1
      }
      set width [[$kept_inst getMaster] getWidth]
      $kept_inst setLocation [expr { $sum_x / [llength $group] - $width / 2 }] \
        [expr { $sum_y / [llength $group] }]
      $kept_inst setPlacementStatus PLACED
      $kept_inst setDoNotTouch 1
    }
  }
  utl::info FLW 951 [format "%s: %d tie cells before sharing, %d after." $master_name $before $after]
}
