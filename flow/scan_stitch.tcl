set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc input_port_of { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [$bterm getName]
    }
  }
  return ""
}

proc is_buffer { inst } {
  return [regexp {^sg13g2_(buf|clkbuf)_} [[$inst getMaster] getName]]
}

proc is_repeater { inst } {
  return [regexp {^sg13g2_(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]
}

# CLOCK DOMAINS
# A flop's clock is traced back through buffers and clock gates to its port.
proc clock_port { net } {
  while { $net != "NULL" } {
    set port [input_port_of $net]
    if { $port != "" } {
      return $port
    }
    set driver [driver_of $net]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_buffer $inst] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops {}
set clock_of [dict create]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if { $clock != "clk" && $clock != "aclk" } {
    utl::error FLW 931 "Flop [$inst getName] is clocked by '$clock', neither clk nor aclk."
  }
  lappend flops $inst
  dict set clock_of $inst $clock
}

# SYNCHRONIZER FIRST STAGES
# Every flop that samples a port or the other clock through buffers or
# inverters alone counts as a possible first stage, whatever its fan-out.
proc source_of { net } {
  while { $net != "NULL" } {
    set port [input_port_of $net]
    if { $port != "" } {
      return [list port $port]
    }
    set driver [driver_of $net]
    if { $driver == "" } {
      return {}
    }
    set inst [$driver getInst]
    if { ![is_repeater $inst] } {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set first_stages [dict create]
foreach flop $flops {
  lassign [source_of [[$flop findITerm D] getNet]] kind origin
  if { ($kind == "port" && $origin ni {clk aclk}) \
         || ($kind == "inst" && [dict exists $clock_of $origin] \
               && [dict get $clock_of $origin] != [dict get $clock_of $flop]) } {
    dict set first_stages $flop 1
  }
}
utl::info FLW 932 "[dict size $first_stages] flops sample a port or the other clock directly."

# ORDER BY LOCATION
# A chain climbs the west half of its area in horizontal bands and comes back
# down the east half, so that both of its ends lie near the south edge, where
# the scan ports are.
proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc band_order { insts upward } {
  if { [llength $insts] == 0 } {
    return {}
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr { [tcl::mathfunc::max {*}$xs] - $x_min + 1 }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - $y_min + 1 }]
  set band [expr { max(1.0, 2.0 * sqrt(double($width) * $height / [llength $insts])) }]

  set keyed {}
  foreach inst $insts x $xs y $ys {
    set index [expr { int(($y - $y_min) / $band) }]
    if { !$upward } {
      set index [expr { int($height / $band) - $index }]
    }
    set along [expr { $index % 2 == 0 ? $x - $x_min : $x_min + $width - $x }]
    lappend keyed [list $index $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

proc chain_order { insts } {
  set sorted [lmap item [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [center $inst] 0] }]] {
    lindex $item 0
  }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [band_order [lrange $sorted 0 $half-1] 1] [band_order [lrange $sorted $half end] 0]]
}

set core_flops {}
set axi_flops {}
foreach flop $flops {
  if { [dict get $clock_of $flop] == "clk" } {
    lappend core_flops $flop
  } else {
    lappend axi_flops $flop
  }
}

# Chains 0 to 6 take seven slabs of the clk flops from west to east, and
# chain 7 takes every aclk flop.
set core_flops [lmap item [lsort -integer -index 1 [lmap inst $core_flops { list $inst [lindex [center $inst] 0] }]] {
  lindex $item 0
}]
set chains {}
set core_chains 7
for { set n 0 } { $n < $core_chains } { incr n } {
  set first [expr { $n * [llength $core_flops] / $core_chains }]
  set last [expr { ($n + 1) * [llength $core_flops] / $core_chains - 1 }]
  lappend chains [chain_order [lrange $core_flops $first $last]]
}
lappend chains [chain_order $axi_flops]

# A chain that would end on a synchronizer's first stage ends instead on the
# nearest flop before it that is none.
set fixed_chains {}
foreach chain $chains {
  for { set i [expr { [llength $chain] - 1 }] } { $i >= 0 } { incr i -1 } {
    if { ![dict exists $first_stages [lindex $chain $i]] } {
      break
    }
  }
  if { $i < 0 } {
    utl::error FLW 935 "Every flop of a chain samples a port or the other clock directly."
  }
  set last [lindex $chain $i]
  lappend fixed_chains [concat [lreplace $chain $i $i] [list $last]]
}
set chains $fixed_chains

# STITCH
proc remove_driver { net } {
  set driver [driver_of $net]
  if { $driver == "" } {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if { [llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0 } {
      remove_driver $input
      odb::dbNet_destroy $input
    }
  }
}

set buffer [$db findMaster sg13g2_buf_2]
set held {}
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for { set n 0 } { $n < [llength $chains] } { incr n } {
  set chain [lindex $chains $n]
  set scan_in [$block findBTerm "scan_in\[$n\]"]
  set scan_out [$block findBTerm "scan_out\[$n\]"]
  set clock [dict get $clock_of [lindex $chain 0]]
  puts $record "chain $n $clock [llength $chain]"

  set net [$scan_in getNet]
  set length 0
  set previous ""
  foreach flop $chain {
    [$flop findITerm SCD] connect $net
    set q [$flop findITerm Q]
    set net [$q getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_chain_${n}_[$flop getName]"]
      $q connect $net
    }
    if { $previous != "" } {
      lassign [center $previous] x0 y0
      lassign [center $flop] x1 y1
      incr length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    }
    set previous $flop
    puts $record [$flop getName]
  }

  # A port that shares its tied net with other ports gets a net of its own.
  set out_net [$scan_out getNet]
  if { [llength [$out_net getBTerms]] > 1 } {
    $scan_out disconnect
    set out_net [odb::dbNet_create $block "scan_out_$n"]
    $scan_out connect $out_net
  } else {
    remove_driver $out_net
  }
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$n"]
  [$out_buffer findITerm A] connect $net
  [$out_buffer findITerm X] connect $out_net
  lappend held $out_buffer
  $out_buffer setLocation {*}[center $previous]
  $out_buffer setPlacementStatus PLACED

  utl::info FLW 933 [format "Chain %d on %s: %d flops, %.0f um between them, ends on %s." \
    $n $clock [llength $chain] [expr { double($length) / [$block getDbUnitsPerMicron] }] [$previous getName]]
}
close $record

# SCAN ENABLE TREE
# Eight loads to a buffer, level by level, taken in chain order so that each
# group lies close together, until the port drives eight or fewer. The
# buffers are held, because timing-driven placement first removes every
# buffer that is not.
set loads {}
foreach chain $chains {
  foreach flop $chain {
    lappend loads [$flop findITerm SCE]
  }
}
set scan_en_net [[$block findBTerm scan_en] getNet]
set level 0
while { [llength $loads] > 8 } {
  set drivers {}
  for { set start 0 } { $start < [llength $loads] } { incr start 8 } {
    set group [lrange $loads $start [expr { $start + 7 }]]
    set index [expr { $start / 8 }]
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    set inst [odb::dbInst_create $block $buffer "scan_enable_buffer_${level}_$index"]
    [$inst findITerm X] connect $net
    set x 0
    set y 0
    foreach load $group {
      $load connect $net
      lassign [center [$load getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $inst setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
    $inst setPlacementStatus PLACED
    lappend drivers [$inst findITerm A]
    lappend held $inst
  }
  set loads $drivers
  incr level
}
foreach load $loads {
  $load connect $scan_en_net
}
utl::info FLW 934 "Scan enable tree of $level levels."

# The new buffers join the supply nets like the cells before them.
global_connect

foreach inst $held {
  $inst setDoNotTouch 1
}
