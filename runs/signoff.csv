name,figure,value
fermont_dfe,bench_switch_cycles,5
fermont_dfe,bench_symbol_rate_msps,102.19
fermont_dfe,bench_window_end_ns,101001
fermont_dfe,bench_window_start_ns,26093.7
fermont_dfe,cell_area_um2,813884
fermont_dfe,core_area_um2,2.59981e+06
fermont_dfe,die_area_um2,2.72851e+06
fermont_dfe,excepted_endpoints,0
fermont_dfe,exceptions,2
fermont_dfe,hold_slack_ns,0.09057
fermont_dfe,period_ns,8.695
fermont_dfe,power_mw,40.989
fermont_dfe,setup_slack_ns,0.392047
fermont_dfe,synth_cells,42306
fermont_dfe,timed_endpoints,24028
fermont_dfe,wire_length_um,3.79244e+06
