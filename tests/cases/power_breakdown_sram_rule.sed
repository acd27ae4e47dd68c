# fails: fit neither wrapper rule
# file: signoff/fermont_dfe/activity/activity.tcl
/u_sample_fifo\.u_f1\.u_macro\.A_REN)/s/ [0-9.e+-]*}$/ 0.3}/
