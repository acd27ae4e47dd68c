source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(CHECK_STAGE)
read_db $::env(RESULTS_DIR)/[dict get {floorplan 2_floorplan.odb place 3_place.odb} $stage]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core_box [$block getCoreArea]
set failures 0

proc fail { message } {
  upvar failures failures
  puts "FAIL: $message"
  incr failures
}

proc overlap { a b } {
  return [expr { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
                   && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] }]
}

# CONSTRAINTS
# Every warning while the constraints are read counts, above all a pattern
# that matches nothing.
set sdc_log $::env(LOG_DIR)/${stage}_check_sdc.log
sta::redirect_file_begin $sdc_log
read_sdc $::env(SDC_FILE)
sta::redirect_file_end
set channel [open $sdc_log]
foreach line [split [read $channel] "\n"] {
  if { [regexp {WARNING|ERROR} $line] } {
    fail "constraints: $line"
  }
}
close $channel

# The scan pins stay open until the chains are stitched after the first
# placement, so endpoints are counted once the design is placed.
if { $stage == "place" } {
  set endpoint_log $::env(LOG_DIR)/${stage}_check_endpoints.log
  check_setup -unconstrained_endpoints -verbose > $endpoint_log
  set channel [open $endpoint_log]
  set report [read $channel]
  close $channel
  if { [regexp {unconstrained endpoint} $report] } {
    fail "unconstrained endpoints, listed in $endpoint_log"
  }
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$inst getOrient] ni {R0 MX} } {
    fail "$name is turned [$inst getOrient]"
  }
  if { [$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] \
         || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax] } {
    fail "$name leaves the core"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "$name is off the manufacturing grid"
  }
  foreach obstruction [$block getObstructions] {
    if { [overlap $box [$obstruction getBBox]] } {
      fail "$name overlaps a routing blockage"
    }
  }
}
foreach a $macros {
  foreach b $macros {
    if { $a != $b && [overlap [$a getBBox] [$b getBBox]] } {
      fail "[$a getName] overlaps [$b getName]"
    }
  }
}
puts "Checked [llength $macros] macros."

# SUPPLY PINS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  set options [expr { $stage == "floorplan" ? "-floorplanning" : "" }]
  if { [catch { check_power_grid -net $net {*}$options } message] } {
    fail "grid of $net: $message"
  }
}

# PLACEMENT
if { $stage == "place" && [catch { check_placement -verbose } message] } {
  fail "placement: $message"
}

if { $failures > 0 } {
  utl::error FLW 941 "Layout check after $stage: $failures failures."
}
puts "Layout check after $stage passed."
