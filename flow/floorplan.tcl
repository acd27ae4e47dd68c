set flow_dir [file dirname [info script]]
source $flow_dir/scan_swap.tcl
source $flow_dir/macros.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# TARGETS
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect_ratio $::env(FLOORPLAN_ASPECT_RATIO)
set fifo_channel_target $::env(FLOORPLAN_FIFO_CHANNEL)
set west_lane $::env(FLOORPLAN_WEST_LANE)
set halo $::env(FLOORPLAN_HALO)
set keepout $::env(FLOORPLAN_KEEPOUT)
set c4_gap $::env(FLOORPLAN_C4_GAP)
set east_margin $::env(FLOORPLAN_EAST_MARGIN)
set lower_share $::env(FLOORPLAN_LOWER_CHANNEL_SHARE)

# ROWS AND MARGINS
# The core stands about 10 um inside the die at the top and bottom, on whole
# sites and rows. The side margins are 20 um: C4 is flush with the east core
# edge, and the nets from the east end of its pins climb past it there to the
# logic above it.
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set margin_x [expr { 42 * $site_width }]
set margin_y [expr { 3 * $row_height }]

set sram_master [[find_sram $decision_sram] getMaster]
set sram_width [expr { double([$sram_master getWidth]) / $dbu }]
set sram_height [expr { double([$sram_master getHeight]) / $dbu }]

set geometry [dict create margin_x $margin_x margin_y $margin_y row_height $row_height \
  site_width $site_width width $sram_width height $sram_height \
  fifo_channel_target $fifo_channel_target west_lane $west_lane east_margin $east_margin halo $halo \
  keepout $keepout c4_gap $c4_gap lower_share $lower_share]

# CELL AREA
# Measured after the scan swap. A tie cell with one load counts for
# 1 / FLOORPLAN_TIE_SHARE, the tied pins that the first placement gives each
# tie cell, and each SRAM read output gets a buffer below.
proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

set read_buffer_master [[ord::get_db] findMaster $::env(SRAM_READ_BUFFER)]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    foreach iterm [$inst getITerms] {
      if { [string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
        set cell_area [expr { $cell_area + [master_area $read_buffer_master] }]
      }
    }
    continue
  }
  set share 1.0
  if { [regexp {^sg13g2_tie(hi|lo)$} [$master getName]] } {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] == "SIGNAL" } {
        set net [$iterm getNet]
      }
    }
    if { $net != "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0 } {
      set share [expr { 1.0 / $::env(FLOORPLAN_TIE_SHARE) }]
    }
  }
  set cell_area [expr { $cell_area + $share * [master_area $master] }]
}

# MACRO ARRANGEMENT
# Every pin edge lies on a row line, so each channel holds whole rows. The
# west column fills the core height: C0 hangs from the top, C3 stands on the
# south edge, the backs of C1 and C2 are 10 um apart, and the two coefficient
# channels share the rest. The FIFO pair stands in the south-east corner, its
# channel open to the west, and C4 hangs below the keep-out.
#
# Three lanes are kept free of cells for nets that pass between SRAMs. West
# of the column, the nets between the west ends of the two coefficient
# channels pass the backs of C1 and C2. Beside F1, the corridor between the
# column and the FIFO pair is the only way from the lower coefficient channel,
# the FIFO channel and the south pins to the rest of the die; below F1 it
# holds the logic at the FIFO channel's mouth and the clock buffers that reach
# the FIFO pair. Between C4 and the keep-out, a lane takes the nets from the
# east margin to the logic above C4 (FLOORPLAN_C4_GAP).
proc snap_down { value origin pitch } {
  return [expr { $origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch }]
}

proc snap_up { value origin pitch } {
  return [expr { $origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch }]
}

proc arrange_macros { geometry die_width die_height } {
  dict with geometry {}

  set x0 $margin_x
  set y0 $margin_y
  set x1 [expr { $die_width - $margin_x - $east_margin }]
  set y1 [expr { $die_height - $margin_y }]

  set c0_y [snap_down [expr { $y1 - $height }] $y0 $row_height]
  set c3_top [snap_up [expr { $y0 + $height }] $y0 $row_height]
  set backs [snap_up [expr { 2 * $height + $halo }] 0 $row_height]
  set channel_rows [expr { round(($c0_y - $c3_top - $backs) / $row_height) }]
  set lower_rows [expr { round($channel_rows * $lower_share) }]
  set channel_a [expr { ($channel_rows - $lower_rows) * $row_height }]
  set channel_b [expr { $lower_rows * $row_height }]
  set c1_top [expr { $c0_y - $channel_a }]
  set c2_y [expr { $c1_top - $backs }]

  set west_x [snap_up [expr { $x0 + $west_lane }] $x0 $site_width]
  set east_x [snap_down [expr { $x1 - $width }] $x0 $site_width]
  set f0_top $c3_top
  set fifo_channel [expr { round($fifo_channel_target / $row_height) * $row_height }]
  set f1_y [expr { $f0_top + $fifo_channel }]
  set c4_y [snap_down [expr { $die_height - $keepout - $c4_gap - $height }] $y0 $row_height]

  return [dict create \
    core [list $x0 $y0 $x1 $y1] \
    lanes [list \
      [list $x0 $y0 $west_x $y1] \
      [list [expr { $west_x + $width + $halo }] $f1_y [expr { $east_x - $halo }] \
        [expr { $f1_y + $height + $halo }]] \
      [list [expr { $east_x - $halo }] [expr { $c4_y + $height }] $x1 \
        [expr { $die_height - $keepout }]]] \
    coefficient_channel [expr { min($channel_a, $channel_b) }] \
    fifo_channel $fifo_channel \
    mouths [list \
      [list [expr { $west_x + $width }] $c1_top $c0_y] \
      [list [expr { $west_x + $width }] $c3_top $c2_y]] \
    decision_space [expr { $c4_y - $f1_y - $height - $halo }] \
    placements [list \
      u_equalizer/u_coef_store/u_c0 $west_x $c0_y R0 \
      u_equalizer/u_coef_store/u_c1 $west_x [expr { $c1_top - $height }] MX \
      u_equalizer/u_coef_store/u_c2 $west_x $c2_y R0 \
      u_equalizer/u_coef_store/u_c3 $west_x [expr { $c3_top - $height }] MX \
      u_sample_fifo/u_f1 $east_x $f1_y R0 \
      u_sample_fifo/u_f0 $east_x [expr { $f0_top - $height }] MX \
      u_equalizer/u_coef_store/u_c4 $east_x $c4_y R0] \
    keepout [list [expr { $die_width - $keepout }] [expr { $die_height - $keepout }] \
      $die_width $die_height]]
}

# HALOS
# Each SRAM keeps a halo on the three sides where no pins face; halos end at
# the core edge.
proc halo_boxes { geometry arrangement } {
  dict with geometry {}
  lassign [dict get $arrangement core] x0 y0 x1 y1
  set boxes {}
  foreach {path x y orient} [dict get $arrangement placements] {
    set left [expr { $x - $halo }]
    set right [expr { $x + $width + $halo }]
    if { $orient == "R0" } {
      set back [list $left [expr { $y + $height }] $right [expr { $y + $height + $halo }]]
    } else {
      set back [list $left [expr { $y - $halo }] $right $y]
    }
    foreach box [list $back \
      [list $left $y $x [expr { $y + $height }]] \
      [list [expr { $x + $width }] $y $right [expr { $y + $height }]]] {
      lassign $box bx0 by0 bx1 by1
      set bx0 [expr { max($bx0, $x0) }]
      set by0 [expr { max($by0, $y0) }]
      set bx1 [expr { min($bx1, $x1) }]
      set by1 [expr { min($by1, $y1) }]
      if { $bx1 > $bx0 && $by1 > $by0 } {
        lappend boxes [list $bx0 $by0 $bx1 $by1]
      }
    }
  }
  return $boxes
}

# BLOCKED AREA
# Union of the SRAMs, their halos, the lanes and the part of the keep-out
# inside the core, counted on the grid of all box edges.
proc blocked_area { geometry arrangement } {
  dict with geometry {}
  lassign [dict get $arrangement core] x0 y0 x1 y1
  set boxes [halo_boxes $geometry $arrangement]
  lappend boxes {*}[dict get $arrangement lanes]
  foreach {path x y orient} [dict get $arrangement placements] {
    lappend boxes [list $x $y [expr { $x + $width }] [expr { $y + $height }]]
  }
  lassign [dict get $arrangement keepout] kx0 ky0 kx1 ky1
  lappend boxes [list [expr { max($kx0, $x0) }] [expr { max($ky0, $y0) }] \
    [expr { min($kx1, $x1) }] [expr { min($ky1, $y1) }]]

  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    lappend xs $bx0 $bx1
    lappend ys $by0 $by1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    set cx [expr { ([lindex $xs $i] + [lindex $xs $i+1]) / 2 }]
    for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
      set cy [expr { ([lindex $ys $j] + [lindex $ys $j+1]) / 2 }]
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if { $cx > $bx0 && $cx < $bx1 && $cy > $by0 && $cy < $by1 } {
          set area [expr { $area + ([lindex $xs $i+1] - [lindex $xs $i]) \
            * ([lindex $ys $j+1] - [lindex $ys $j]) }]
          break
        }
      }
    }
  }
  return $area
}

# OUTLINE
# The die is solved for the aspect ratio from the core area that the cells
# need plus what is blocked, then snapped to whole rows and sites. The blocked
# area depends a little on the back gaps, so the solution is repeated until
# it no longer changes. A layout that must keep an earlier outline gives it
# in FLOORPLAN_DIE, which has to fall on whole rows and sites.
set blocked [expr { 7 * $sram_width * $sram_height }]
set rows 0
set sites 0
if { [info exists ::env(FLOORPLAN_DIE)] && $::env(FLOORPLAN_DIE) != "" } {
  lassign $::env(FLOORPLAN_DIE) die_width die_height
  set rows [expr { round(($die_height - 2 * $margin_y) / $row_height) }]
  set sites [expr { round(($die_width - 2 * $margin_x - $east_margin) / $site_width) }]
  if { abs(2 * $margin_y + $rows * $row_height - $die_height) > 1e-6 || \
       abs(2 * $margin_x + $east_margin + $sites * $site_width - $die_width) > 1e-6 } {
    utl::error FLW 928 "The die $die_width x $die_height um is not made of whole rows and sites."
  }
  set arrangement [arrange_macros $geometry $die_width $die_height]
  set blocked [blocked_area $geometry $arrangement]
} else {
  for { set pass 0 } { $pass < 5 } { incr pass } {
    set core_area [expr { $cell_area / $utilization + $blocked }]
    set a $aspect_ratio
    set b [expr { 2 * $margin_x + 2 * $aspect_ratio * $margin_y }]
    set c [expr { 4 * $margin_x * $margin_y - $core_area }]
    set die_height [expr { ($b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a) }]
    set new_rows [expr { round(($die_height - 2 * $margin_y) / $row_height) }]
    set new_sites [expr { round(($aspect_ratio * $die_height - 2 * $margin_x) / $site_width) }]
    set die_width [expr { 2 * $margin_x + $east_margin + $new_sites * $site_width }]
    set die_height [expr { 2 * $margin_y + $new_rows * $row_height }]
    set arrangement [arrange_macros $geometry $die_width $die_height]
    set blocked [blocked_area $geometry $arrangement]
    if { $new_rows == $rows && $new_sites == $sites } {
      break
    }
    set rows $new_rows
    set sites $new_sites
  }
}

if { [dict get $arrangement coefficient_channel] <= 0 } {
  utl::error FLW 921 [format "The west column leaves no room for its channels in a core of %.2f um." \
    [expr { $rows * $row_height }]]
}
if { [dict get $arrangement decision_space] < 0 } {
  utl::error FLW 924 [format "The FIFO pair reaches %.2f um into C4." [expr { -[dict get $arrangement decision_space] }]]
}

lassign [dict get $arrangement core] core_x0 core_y0 core_x1 core_y1
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site [$site getName]
source $flow_dir/tracks.tcl

set free_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $blocked }]
utl::info FLW 922 [format "Die %.2f x %.2f um, cells %.0f um2 in %.0f um2 of free area (%.2f%%)." \
  $die_width $die_height $cell_area $free_area [expr { 100 * $cell_area / $free_area }]]
utl::info FLW 925 [format "Coefficient channels %.2f um, FIFO channel %.2f um, %.2f um between the FIFO pair and C4." \
  [dict get $arrangement coefficient_channel] [dict get $arrangement fifo_channel] \
  [dict get $arrangement decision_space]]

# Ties placed for the first outline may now lie outside it; the placer
# starts them afresh.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus UNPLACED
  }
}

# MACRO PLACEMENT
foreach {path x y orient} [dict get $arrangement placements] {
  set inst [find_sram $path]
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
  utl::info FLW 923 [format "%s at %.2f %.2f %s" [$inst getName] $x $y $orient]
}

# SRAM READ BUFFERS
# Each read output gets a buffer, placed once the rows are cut.
set read_buffers 0
foreach {path x y orient} [dict get $arrangement placements] {
  set sram [find_sram $path]
  foreach iterm [$sram getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { ![string match A_DOUT* $pin_name] || $net == "NULL" } {
      continue
    }
    set bit [regsub -all {[^0-9]} $pin_name ""]
    set buffer [odb::dbInst_create $block $read_buffer_master "[$sram getName]_read_buffer_$bit"]
    set pin_net [odb::dbNet_create $block "[$sram getName]_read_$bit"]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $net
    $buffer setDoNotTouch 1
    $pin_net setDoNotTouch 1
    incr read_buffers
  }
}
utl::info FLW 927 "$read_buffers SRAM read outputs buffered."

proc microns_to_dbu { box } {
  upvar dbu dbu
  return [lmap value $box { expr { round($value * $dbu) } }]
}

foreach box [concat [halo_boxes $geometry $arrangement] [dict get $arrangement lanes]] {
  lassign $box bx0 by0 bx1 by1
  if { $bx1 > $bx0 && $by1 > $by0 } {
    odb::dbBlockage_create $block {*}[microns_to_dbu $box]
  }
}

# KEEP-OUT
set keepout_box [microns_to_dbu [dict get $arrangement keepout]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    odb::dbObstruction_create $block $layer {*}$keepout_box
  }
}

# Rows are cut back from the keep-out, so that no rail enters it.
lassign $keepout_box keepout_x0 keepout_y0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0 } {
    continue
  }
  set row_site [$row getSite]
  set kept_sites [expr { ($keepout_x0 - [$box xMin]) / [$row_site getWidth] }]
  set row_name [$row getName]
  set row_orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $row_name $row_site [$box xMin] [$box yMin] $row_orient HORIZONTAL \
    $kept_sites [$row_site getWidth]
}

# CHANNEL MOUTHS
# Soft blockages keep the first placement from filling the last 30 um of each
# coefficient channel and the 30 um in front of it, where the channel's nets
# leave east and those between the two channels turn round the column. The
# column's corners at each mouth are kept free as well, 30 um up and down
# the column's east side and 60 um east of it, since the nets that run up
# that side turn into the channel there and overflowed global routing by a
# few tracks where cells stood (run records "Global route overflow of
# release 1.4" and "Sequencer repairs").
foreach mouth [dict get $arrangement mouths] {
  lassign $mouth mouth_x bottom top
  set blockage [odb::dbBlockage_create $block \
    {*}[microns_to_dbu [list [expr { $mouth_x - 30 }] $bottom [expr { $mouth_x + 30 }] $top]]]
  $blockage setSoft
  foreach {low high} [list [expr { $bottom - 30 }] $bottom $top [expr { $top + 30 }]] {
    set corner [odb::dbBlockage_create $block \
      {*}[microns_to_dbu [list [expr { $mouth_x + $halo }] $low [expr { $mouth_x + 60 }] $high]]]
    $corner setSoft
  }
}

# C4 CORNER
# Nets between the upper channel, the logic under C4 and the logic above it
# turn round the south-west corner of C4 and run up its west side. A partial
# blockage there keeps the cell density down, so that those nets find free
# tracks.
set reach $::env(FLOORPLAN_CORNER_REACH)
set c4_box [[find_sram $decision_sram] getBBox]
set corner_x [expr { double([$c4_box xMin]) / $dbu - $halo }]
set corner_y [expr { double([$c4_box yMin]) / $dbu }]
set blockage [odb::dbBlockage_create $block {*}[microns_to_dbu [list [expr { $corner_x - $reach }] \
  [expr { $corner_y - $reach / 2 }] $corner_x [expr { $corner_y + $reach }]]]]
$blockage setMaxDensity $::env(FLOORPLAN_CORNER_DENSITY)
