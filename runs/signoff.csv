name,figure,value
fermont_dfe,bench_switch_cycles,5
fermont_dfe,bench_symbol_rate_msps,102.19
fermont_dfe,bench_window_end_ns,101001
fermont_dfe,bench_window_start_ns,26093.7
fermont_dfe,cell_area_um2,838276
fermont_dfe,core_area_um2,2.72491e+06
fermont_dfe,die_area_um2,2.85665e+06
fermont_dfe,excepted_endpoints,0
fermont_dfe,exceptions,2
fermont_dfe,hold_slack_ns,0.080266
fermont_dfe,period_ns,8.695
fermont_dfe,power_mw,40.9659
fermont_dfe,setup_slack_ns,0.423625
fermont_dfe,synth_cells,48681
fermont_dfe,timed_endpoints,23742
fermont_dfe,wire_length_um,3.68442e+06
