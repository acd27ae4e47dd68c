set out $env(SYNTH_DIR)

# LIBRARIES
# The SRAM's Liberty comes last, because the first file sets the units.
read_liberty $env(SLOW_LIB)
read_liberty $env(SRAM_SLOW_LIB)
read_lef $env(TECH_LEF)

# Scan flops come in at the scan swap after the floorplan, and delay cells only
# at hold repair. The others are barred as in the kit's flow platform.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}

# SETTINGS
set_thread_count 8

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the sign-off's RTL comparison can pair every register. The SRAMs
# stay even where nothing reads them.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Each unit stays a level of the netlist, so that cells are counted by unit.
# The wrappers of the SRAM and the clock gate go into the unit around them.
set_keep_hierarchy dfe_sample_fifo dfe_sequencer dfe_coef_store dfe_ffe dfe_fbf_slicer dfe_lms \
    dfe_decision_out dfe_config dfe_axil_slave

# DESIGN
read_rtl -top fermont_dfe {*}$env(RTL_FILES)
read_sdc -read_dir $env(SIGNOFF_DIR) $env(SDC)

# Every clock gate of the RTL stays, also one whose enable turns out constant.
set_dont_touch [get_cells -hierarchical *.u_cell]

# SYNTHESIS
# Register paths get 5% of margin beyond the constraints' derate, for what
# placement and repair lose.
set_layout_estimate -figures {derate 0.05}
# After a small change of the RTL, SYNTH_LIKE names the choices of the
# earlier build, so that the operators are built as there and the new
# netlist can be proved against the earlier one's layout.
if { [info exists env(SYNTH_LIKE)] && $env(SYNTH_LIKE) != "" } {
  synthesize -stages $out/stages -like $env(SYNTH_LIKE)
} else {
  synthesize -stages $out/stages
}
report_choices > $out/choices.txt

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells_by_unit.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/checks.txt

set clk_registers [all_registers -clock clk]
set aclk_registers [all_registers -clock aclk]
report_checks -path_count 5 -from $clk_registers -to $clk_registers > $out/paths.txt
report_checks -path_count 5 -from $aclk_registers -to $aclk_registers >> $out/paths.txt
report_checks -path_count 5 -from $aclk_registers -to $clk_registers >> $out/paths.txt
report_checks -path_count 5 -from $clk_registers -to $aclk_registers >> $out/paths.txt
report_checks -path_count 5 -from [all_inputs] >> $out/paths.txt
report_checks -path_count 5 -to [all_outputs] >> $out/paths.txt

# decision loop
set slicer [get_cells -hierarchical *u_fbf_slicer*]
report_checks -path_count 5 -from $slicer -to $slicer > $out/loop.txt
report_checks -path_count 5 -to $slicer >> $out/loop.txt

# NETLIST
write_netlist -flat -paths $out/fermont_dfe.v
