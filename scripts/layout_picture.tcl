# The flow's platform LEF has the via rules that the grid was built with.
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set platform $flow_home/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $platform/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF)

# VIEW
# The supply nets are hidden, so that cells, macros, blockages and pins stay
# readable.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Blockages/Placement" visible true
gui::set_display_controls "Blockages/Routing" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Without an area the view has no size yet in a session that never opened a
# window, and nothing is drawn.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr { double($value) / $dbu } }]
save_image -area $area -width 640 $::env(PNG)
