# fails: every ECO row holds in the routed DEF
s/ ( u_decision_out\.term\\\[15\\\]\$_SDFF_PP0_ SCD )//
s/^\( *- net6156\) (/\1 ( u_decision_out.term\\[15\\]$_SDFF_PP0_ SCD ) (/
