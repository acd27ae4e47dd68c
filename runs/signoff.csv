name,figure,value
fermont_dfe,bench_switch_cycles,5
fermont_dfe,bench_symbol_rate_msps,102.17
fermont_dfe,bench_window_end_ns,99244.7
fermont_dfe,bench_window_start_ns,26093.7
fermont_dfe,cell_area_um2,822375
fermont_dfe,core_area_um2,2.68357e+06
fermont_dfe,die_area_um2,2.81431e+06
fermont_dfe,excepted_endpoints,0
fermont_dfe,exceptions,2
fermont_dfe,hold_slack_ns,0.088647
fermont_dfe,period_ns,8.695
fermont_dfe,power_mw,32.2772
fermont_dfe,setup_slack_ns,0.950371
fermont_dfe,synth_cells,43729
fermont_dfe,timed_endpoints,24992
fermont_dfe,wire_length_um,3.73247e+06
