# fails: chain 1 within one clock
s/ ( u_sequencer\.g_context\\\[8\\\]\.pending_modulation_q\\\[1\\\]\$_DFF_P_ CLK )//
s/^\( *- clknet_2_1__f_u_sequencer__00017_\) (/\1 ( u_sequencer.g_context\\[8\\].pending_modulation_q\\[1\\]$_DFF_P_ CLK ) (/
