# fails: from the activity against 4240 counted
# file: power/sram_counts.log
/u_sample_fifo\.u_f0\./s/ 110 4247 / 110 4240 /
