# SRAM INSTANCES
# The netlist is flat, so a unit's path stands in the instance name with
# either separator.
proc find_sram { path } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != "RM_IHPSG13_1P_512x64_c2_bm_bist" } {
      continue
    }
    set name [string map {. /} [$inst getName]]
    if { [string first "$path/" $name] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 911 "Expected one SRAM under $path, found [llength $found]."
  }
  return [lindex $found 0]
}

set decision_sram u_equalizer/u_coef_store/u_c4
