# VIA RESISTANCE
# Ohms a cut of each via layer, as the technology LEF states them.
set ::via_ohms [dict create]
set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
while { [gets $lef line] >= 0 } {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line - layer] } {
    set cut 0
  } elseif { [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
    set cut 1
  } elseif { $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - ohms] } {
    dict set ::via_ohms $layer $ohms
  } elseif { [regexp {^\s*END\s+(\S+)} $line - name] && $name == $layer } {
    set cut 0
  }
}
close $lef
if { [dict size $::via_ohms] == 0 } {
  error "No via resistance in $::env(TECH_LEF)."
}
