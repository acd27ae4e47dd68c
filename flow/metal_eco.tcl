source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

# ECO LIST
set rows {}
set header 0
set source [open $::env(ECO_LIST)]
foreach line [split [read $source] "\n"] {
  if { [string trim $line] == "" || [string index $line 0] == "#" } {
    continue
  }
  set fields [split $line "\t"]
  if { $fields == {cell pin old_net new_net} } {
    incr header
    continue
  }
  if { [llength $fields] != 4 || !$header } {
    utl::error FLW 980 "Unread line of the ECO list: $line"
  }
  lappend rows $fields
}
close $source
if { $header != 1 || [llength $rows] == 0 } {
  utl::error FLW 980 "The ECO list needs one header line and at least one row."
}

# BASE CONNECTIONS
# Every row must find its pin on the old net, so that the list applies only
# to the layout that it was written for.
proc net_name { iterm } {
  set net [$iterm getNet]
  return [expr { $net == "NULL" ? "-" : [$net getName] }]
}

foreach row $rows {
  lassign $row cell pin old new
  set inst [$block findInst $cell]
  if { $inst == "NULL" } {
    utl::error FLW 981 "ECO list: no cell $cell in the base layout."
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 981 "ECO list: $cell has no pin $pin."
  }
  if { [net_name $iterm] != $old } {
    utl::error FLW 982 "ECO list: $cell/$pin is on [net_name $iterm] in the base layout, not on $old."
  }
}

proc cell_list { } {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $cells]
}
set cells_before [cell_list]

# REWIRING
# The router settings of the flow's last global route apply, and only the
# nets that gain or lose a pin lose their wires.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# The spare cells are kept from the repairs by dont_touch, which also bars
# the rewiring, so it is lifted for each move and set again after it.
set touched {}
set created 0
foreach row $rows {
  lassign $row cell pin old new
  set inst [$block findInst $cell]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  set net [$block findNet $new]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $new]
    $net setSigType SIGNAL
    incr created
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  puts $report "rewired: $cell/$pin $old -> $new"
  if { $old != "-" } {
    lappend touched $old
  }
  lappend touched $new
}
set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts $report "pins moved: [llength $rows]; nets touched: [llength $touched]; nets created: $created"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_metal_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_metal_eco_drc.rpt -droute_end_iter 64 -verbose 1

set violations 0
if { [file exists $::env(REPORTS_DIR)/6_0_metal_eco_drc.rpt] } {
  set drc [open $::env(REPORTS_DIR)/6_0_metal_eco_drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if { [string match "violation type:*" [string trim $line]] } {
      incr violations
    }
  }
  close $drc
}
puts $report "detailed route violations: $violations"
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_metal_eco_antennas.log]
puts $report "antenna violations: $antennas"
if { ![design_is_routed] } {
  utl::error FLW 983 "Nets are left unrouted after the ECO."
}

# CELLS KEPT
set cells_after [cell_list]
set changed 0
foreach before $cells_before after $cells_after {
  if { $before != $after } {
    puts $report "cell changed: $before -> $after"
    incr changed
  }
}
puts $report "cells added, removed, moved or swapped: $changed"
if { $changed } {
  utl::error FLW 984 "The ECO changed $changed cells; a metal-only change keeps them all."
}

# SCAN RECORD
# A spare flop that a chain takes goes into the record ahead of the flop
# whose scan input it now drives.
proc plain { name } {
  return [string map {\\ ""} $name]
}

set insert {}
foreach row $rows {
  lassign $row cell pin old new
  if { $pin != "SCD" || [string match "$::env(SPARE_PREFIX)*" $cell] } {
    continue
  }
  set driver ""
  foreach iterm [[$block findNet $new] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [[$iterm getInst] getName]
    }
  }
  if { ![string match "$::env(SPARE_PREFIX)*" $driver] } {
    utl::error FLW 985 "ECO list: the scan input of $cell is not driven by a spare flop."
  }
  dict set insert $cell $driver
}

set source [open $::env(ECO_BASE_CHAINS)]
set chains {}
foreach line [split [string trimright [read $source] "\n"] "\n"] {
  if { [lindex $line 0] == "chain" } {
    lappend chains [list [lrange $line 0 2] {}]
    continue
  }
  set chain [lindex $chains end]
  set flops [lindex $chain 1]
  if { [dict exists $insert [plain $line]] } {
    set spare [dict get $insert [plain $line]]
    lappend flops $spare
    puts $report "scan: $spare inserted in [lrange [lindex $chain 0] 0 1] ahead of [plain $line]"
    dict unset insert [plain $line]
  }
  lappend flops $line
  lset chains end [list [lindex $chain 0] $flops]
}
close $source
if { [dict size $insert] } {
  utl::error FLW 986 "Scan record: no chain holds [dict keys $insert]."
}
set out [open $::env(ECO_CHAINS) w]
foreach chain $chains {
  lassign $chain title flops
  puts $out "[lrange $title 0 2] [llength $flops]"
  foreach flop $flops {
    puts $out $flop
  }
}
close $out
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
