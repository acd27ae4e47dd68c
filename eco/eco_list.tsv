# Metal-only ECO of release 1.3 on the routed layout of release 1.2: one row
# for each pin that changes net, with its net in 1.2 and in 1.3 ("-" for an
# open output). Nets that 1.2 does not have are created by the ECO.
#
# ENERGY OF THE SYMBOLS AFTER THE PREAMBLE (dfe_decision_out)
# term_training takes the decision word's training bit with the term, on the
# term's gated clock, cleared by core_reset. The addend gates of the energy
# sum take term_valid & ~term_training in place of term_valid; the clear of
# a burst's first word and the accumulator enables keep term_valid. The
# spare flop goes into scan chain 4 between term_valid and term[15].
cell	pin	old_net	new_net
spare_46_mux2	S	spare_46_low_1	net10992
spare_46_mux2	A0	spare_46_low_1	_0779_
spare_46_mux2	X	-	u_decision_out.eco_term_training_next
spare_46_sdff	D	spare_46_low_2	u_decision_out.eco_term_training_next
spare_46_sdff	CLK	spare_46_low_1	clknet_leaf_3_u_decision_out__0001_
spare_46_sdff	RESET_B	spare_46_low_2	net556
spare_46_sdff	SCE	spare_46_low_2	scan_enable_0_352
spare_46_sdff	SCD	spare_46_low_2	net6156
spare_46_sdff	Q	-	u_decision_out.term_training
u_decision_out.term[15]$_SDFF_PP0_	SCD	net6156	u_decision_out.term_training
spare_46_nor2	A	spare_46_low_0	u_decision_out._0027_
spare_46_nor2	B	spare_46_low_0	u_decision_out.term_training
spare_46_nor2	Y	-	u_decision_out.eco_addend_enable
spare_46_inv	A	spare_46_low_0	u_decision_out.eco_addend_enable
spare_46_inv	Y	-	u_decision_out.eco_addend_enable_n
rebuffer13245	A	u_decision_out._0027_	u_decision_out.eco_addend_enable_n
rebuffer6156	A	u_decision_out._0027_	u_decision_out.eco_addend_enable_n
u_decision_out._1358_	A	net6156	net13244
u_decision_out._1489_	A	net6156	u_decision_out.eco_addend_enable
#
# REVISION 1 IN ID[3:0] (dfe_config)
# Bit 0 of the read data register takes its old next value or, on a read of
# the ID, 1. u_config._0589_ is low exactly on a register read of index 0
# outside reset and coefficient access.
spare_04_inv	A	spare_04_low_0	u_config._0366_
spare_04_inv	Y	-	u_config.eco_read_data0_n
spare_04_nand2	A	spare_04_low_0	u_config.eco_read_data0_n
spare_04_nand2	B	spare_04_low_0	u_config._0589_
spare_04_nand2	Y	-	u_config.eco_read_data0
u_config.core_read_data[0]$_SDFF_PP0_	D	u_config._0366_	u_config.eco_read_data0
