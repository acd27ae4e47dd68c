name,figure,value
fermont_dfe,bench_switch_cycles,5
fermont_dfe,bench_symbol_rate_msps,102.19
fermont_dfe,bench_window_end_ns,101001
fermont_dfe,bench_window_start_ns,26093.7
fermont_dfe,cell_area_um2,835551
fermont_dfe,core_area_um2,2.78075e+06
fermont_dfe,die_area_um2,2.8838e+06
fermont_dfe,excepted_endpoints,0
fermont_dfe,exceptions,2
fermont_dfe,hold_slack_ns,0.061449
fermont_dfe,period_ns,8.695
fermont_dfe,power_mw,41.7296
fermont_dfe,setup_slack_ns,0.331229
fermont_dfe,synth_cells,48681
fermont_dfe,timed_endpoints,23742
fermont_dfe,wire_length_um,3.79785e+06
