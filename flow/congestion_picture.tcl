set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

# GLOBAL ROUTE
# The layout comes as a DEF without global routes, so they are made again
# here with the flow's layers and adjustments. Two rounds of rip-up
# are enough for a picture, and a die that can't close would keep the
# router busy for an hour.
set_routing_layers -signal Metal2-Metal5
source [file dirname [info script]]/pre_global_route.tcl
global_route -allow_congestion -congestion_iterations 2

# VIEW
# The west column with its three channels and the logic east of their
# mouths.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing LogScale 0
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [$block getDieArea]
set x1 1100.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getBBox] xMin] < [$west xMax] / 2 } {
    set x1 [expr { max($x1, double([[$inst getBBox] xMax]) / $dbu + 300) }]
  }
}
save_image -area [list 0 0 $x1 [expr { double([$west yMax]) / $dbu }]] -width 600 $::env(PNG)
