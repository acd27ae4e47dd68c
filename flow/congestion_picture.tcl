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
source [file dirname [info script]]/routing.tcl
global_route -allow_congestion -congestion_iterations 2

# VIEW
# The whole die: the west column with its two channels, the FIFO pair in the
# south-east corner and the logic between them.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing LogScale 0
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr { double([$die xMax]) / $dbu }] [expr { double([$die yMax]) / $dbu }]] \
  -width 800 $::env(PNG)
