set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_fanout $::env(TIE_FANOUT)
set tie_span [expr { round($::env(TIE_SPAN) * $dbu) }]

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
