# WIRE VALUES BY CORNER
# Sign-off extracts with the kit's nominal rules and scales the capacitance
# by 1.12 at the slow corner and 0.88 at the fast one. The platform's fitted
# values are read as they are and set again for each corner with the same
# scaling, so that estimates and repairs at each corner see the wires that
# sign-off will extract there.
#
# The platform gives every via 2 ohm, but sign-off takes each cut's
# resistance from the technology LEF (20 ohm for Via1 to Via4), so the vias
# keep the LEF's values, in the session's unit of kilohm.
source [file dirname [info script]]/via_ohms.tcl

set ::layer_rc_calls {}
rename set_layer_rc platform_set_layer_rc
rename set_wire_rc platform_set_wire_rc
proc set_layer_rc { args } { lappend ::layer_rc_calls [list set_layer_rc $args] }
proc set_wire_rc { args } { lappend ::layer_rc_calls [list set_wire_rc $args] }
source $::env(PLATFORM_DIR)/setRC.tcl
rename set_layer_rc {}
rename set_wire_rc {}
rename platform_set_layer_rc set_layer_rc
rename platform_set_wire_rc set_wire_rc

set ::corner_capacitance_scale [dict create slow 1.12 typ 1.0 fast 0.88]
foreach corner_name $::env(CORNERS) {
  set scale [dict get $::corner_capacitance_scale $corner_name]
  foreach call $::layer_rc_calls {
    lassign $call command arguments
    set index [lsearch -exact $arguments -capacitance]
    if { $index >= 0 } {
      lset arguments [expr { $index + 1 }] [expr { [lindex $arguments $index+1] * $scale }]
    }
    set via [lsearch -exact $arguments -via]
    set index [lsearch -exact $arguments -resistance]
    if { $via >= 0 && $index >= 0 && [dict exists $::via_ohms [lindex $arguments $via+1]] } {
      lset arguments [expr { $index + 1 }] [expr { [dict get $::via_ohms [lindex $arguments $via+1]] / 1000.0 }]
    }
    $command {*}$arguments -corner $corner_name
  }
}
