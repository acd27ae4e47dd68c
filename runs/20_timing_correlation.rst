.. Written by scripts/timing_correlation.py (make correlation) on the layout of release 1.2 (529da05,
   clean clone, the sign-off run of its record): the flow's slack at global
   route against a sign-off run's, on the worst endpoints of each check.

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Endpoints
     - Mean (ns)
     - Most optimistic (ns)
     - Most pessimistic (ns)
     - Worst sign-off (ns)
     - Flow there (ns)
   * - setup
     - slow
     - 50
     - +0.056
     - +1.608
     - -0.330
     - +0.546
     - +0.570
   * - hold
     - fast
     - 50
     - +0.028
     - +0.170
     - -0.012
     - +0.087
     - +0.101

Setup at the slow corner

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off (ns)
     - Flow (ns)
     - Flow less sign-off (ns)
   * - ``u_equalizer.u_coef_store.g_capture[1].value[16]$_DFF_P_/D``
     - +0.546
     - +0.570
     - +0.024
   * - ``u_equalizer.u_coef_store.g_capture[1].value[8]$_DFF_P_/D``
     - +0.570
     - +0.686
     - +0.116
   * - ``u_equalizer.u_coef_store.g_capture[1].value[12]$_DFF_P_/D``
     - +0.614
     - +0.622
     - +0.008
   * - ``u_equalizer.u_coef_store.g_capture[4].value[1]$_DFF_P_/D``
     - +0.616
     - +0.777
     - +0.161
   * - ``u_equalizer.u_coef_store.g_capture[4].value[10]$_DFF_P_/D``
     - +0.617
     - +0.694
     - +0.076
   * - ``u_equalizer.u_coef_store.g_capture[4].value[8]$_DFF_P_/D``
     - +0.627
     - +0.687
     - +0.060
   * - ``u_equalizer.u_coef_store.g_capture[4].value[7]$_DFF_P_/D``
     - +0.647
     - +0.722
     - +0.075
   * - ``u_equalizer.u_coef_store.g_capture[1].value[14]$_DFF_P_/D``
     - +0.657
     - +0.530
     - -0.128
   * - ``u_equalizer.u_coef_store.g_capture[1].value[13]$_DFF_P_/D``
     - +0.660
     - +0.583
     - -0.077
   * - ``u_equalizer.u_coef_store.g_capture[4].value[12]$_DFF_P_/D``
     - +0.673
     - +0.738
     - +0.065
   * - ``u_equalizer.u_coef_store.g_capture[4].value[13]$_DFF_P_/D``
     - +0.673
     - +0.653
     - -0.020
   * - ``u_sequencer.g_context[15].u_current_claim_gate.u_cell/GATE``
     - +0.675
     - +0.797
     - +0.122
   * - ``u_sequencer.g_context[13].u_pending_claim_gate.u_cell/GATE``
     - +0.679
     - +0.592
     - -0.087
   * - ``u_equalizer.u_coef_store.g_capture[0].value[22]$_DFF_P_/D``
     - +0.680
     - +0.642
     - -0.038
   * - ``u_equalizer.u_coef_store.g_capture[4].value[3]$_DFF_P_/D``
     - +0.696
     - +0.773
     - +0.077
   * - ``u_equalizer.u_coef_store.g_capture[4].value[9]$_DFF_P_/D``
     - +0.699
     - +0.866
     - +0.167
   * - ``u_equalizer.u_coef_store.u_c4.u_macro/A_DIN[32]``
     - +0.708
     - +2.316
     - +1.608
   * - ``u_equalizer.u_coef_store.g_capture[1].value[22]$_DFF_P_/D``
     - +0.713
     - +0.773
     - +0.060
   * - ``u_equalizer.u_coef_store.g_capture[1].value[1]$_DFF_P_/D``
     - +0.715
     - +0.707
     - -0.009
   * - ``u_equalizer.u_coef_store.g_capture[4].value[4]$_DFF_P_/D``
     - +0.725
     - +0.696
     - -0.030
   * - ``u_equalizer.u_coef_store.g_capture[1].value[29]$_DFF_P_/D``
     - +0.739
     - +0.849
     - +0.110
   * - ``u_equalizer.u_coef_store.g_capture[4].value[6]$_DFF_P_/D``
     - +0.739
     - +0.790
     - +0.051
   * - ``u_equalizer.u_coef_store.g_capture[1].value[6]$_DFF_P_/D``
     - +0.741
     - +0.811
     - +0.070
   * - ``u_equalizer.u_coef_store.g_capture[4].value[5]$_DFF_P_/D``
     - +0.749
     - +0.974
     - +0.225
   * - ``u_equalizer.u_coef_store.g_capture[4].value[15]$_DFF_P_/D``
     - +0.753
     - +0.869
     - +0.115
   * - ``u_sequencer.g_context[2].current_owed_q[13]$_DFF_P_/D``
     - +0.758
     - +0.716
     - -0.042
   * - ``u_equalizer.u_coef_store.g_capture[1].value[24]$_DFF_P_/D``
     - +0.774
     - +0.942
     - +0.169
   * - ``u_equalizer.u_coef_store.g_capture[1].value[0]$_DFF_P_/D``
     - +0.785
     - +0.631
     - -0.155
   * - ``u_equalizer.u_coef_store.g_capture[4].value[11]$_DFF_P_/D``
     - +0.788
     - +0.796
     - +0.008
   * - ``u_equalizer.u_coef_store.g_capture[1].value[26]$_DFF_P_/D``
     - +0.791
     - +0.700
     - -0.091
   * - ``u_equalizer.u_coef_store.g_capture[1].value[23]$_DFF_P_/D``
     - +0.793
     - +0.782
     - -0.011
   * - ``u_equalizer.u_coef_store.g_capture[1].value[11]$_DFF_P_/D``
     - +0.797
     - +0.627
     - -0.170
   * - ``u_equalizer.u_coef_store.g_capture[1].value[27]$_DFF_P_/D``
     - +0.798
     - +0.746
     - -0.053
   * - ``u_equalizer.u_coef_store.g_capture[1].value[15]$_DFF_P_/D``
     - +0.800
     - +0.802
     - +0.002
   * - ``u_equalizer.u_coef_store.g_capture[1].value[20]$_DFF_P_/D``
     - +0.803
     - +0.702
     - -0.102
   * - ``u_equalizer.u_coef_store.g_capture[4].value[22]$_DFF_P_/D``
     - +0.807
     - +0.786
     - -0.021
   * - ``u_equalizer.u_coef_store.g_capture[1].value[30]$_DFF_P_/D``
     - +0.808
     - +0.858
     - +0.051
   * - ``u_equalizer.u_coef_store.g_capture[1].value[9]$_DFF_P_/D``
     - +0.819
     - +0.780
     - -0.039
   * - ``u_sequencer.g_context[15].u_current_wait_gate.u_cell/GATE``
     - +0.823
     - +0.734
     - -0.089
   * - ``u_equalizer.u_coef_store.g_capture[4].value[2]$_DFF_P_/D``
     - +0.828
     - +0.744
     - -0.084
   * - ``u_equalizer.u_lms.g_feedback_tap[3].tap_q[11]$_DFF_P_/D``
     - +0.829
     - +1.043
     - +0.214
   * - ``u_sequencer.g_context[5].current_owed_q[1]$_DFF_P_/D``
     - +0.837
     - +0.845
     - +0.008
   * - ``u_equalizer.u_coef_store.g_capture[1].value[28]$_DFF_P_/D``
     - +0.839
     - +0.688
     - -0.151
   * - ``u_sequencer.g_context[2].current_owed_q[3]$_DFF_P_/D``
     - +0.840
     - +0.952
     - +0.113
   * - ``u_sequencer.g_context[5].current_owed_q[10]$_DFF_P_/D``
     - +0.844
     - +0.628
     - -0.216
   * - ``u_equalizer.u_coef_store.g_capture[1].value[10]$_DFF_P_/D``
     - +0.853
     - +0.599
     - -0.254
   * - ``u_equalizer.u_lms.g_feedback_tap[4].tap_q[2]$_DFF_P_/D``
     - +0.859
     - +0.892
     - +0.033
   * - ``u_equalizer.u_coef_store.g_capture[1].value[2]$_DFF_P_/D``
     - +0.860
     - +0.830
     - -0.029
   * - ``u_sequencer.g_context[2].current_wait_q[4]$_DFF_P_/D``
     - +0.865
     - +0.535
     - -0.330
   * - ``u_equalizer.u_coef_store.u_c2.u_macro/A_DIN[14]``
     - +0.867
     - +2.095
     - +1.228

Hold at the fast corner

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off (ns)
     - Flow (ns)
     - Flow less sign-off (ns)
   * - ``u_sample_fifo.u_f0.u_macro/A_DIN[1]``
     - +0.087
     - +0.101
     - +0.014
   * - ``u_equalizer.u_coef_store.u_c1.u_macro/A_DIN[25]``
     - +0.088
     - +0.133
     - +0.044
   * - ``u_equalizer.u_coef_store.u_c1.u_macro/A_DIN[22]``
     - +0.090
     - +0.116
     - +0.026
   * - ``u_sample_fifo.u_f0.u_macro/A_DIN[0]``
     - +0.092
     - +0.110
     - +0.017
   * - ``u_sample_fifo.word_data[59]$_SDFF_PP0_/SCD``
     - +0.094
     - +0.150
     - +0.056
   * - ``u_equalizer.u_coef_store.u_c1.u_macro/A_DIN[31]``
     - +0.094
     - +0.134
     - +0.040
   * - ``u_equalizer.u_coef_store.u_c3.u_macro/A_DIN[30]``
     - +0.097
     - +0.144
     - +0.047
   * - ``u_sequencer.g_context[8].pending_preamble_q[6]$_DFF_P_/SCD``
     - +0.099
     - +0.101
     - +0.001
   * - ``u_equalizer.u_lms.ffe_tap_q[14]$_DFF_P_/SCD``
     - +0.100
     - +0.111
     - +0.011
   * - ``u_sample_fifo.u_f0.u_macro/A_DIN[9]``
     - +0.101
     - +0.143
     - +0.043
   * - ``u_equalizer.u_coef_store.u_c3.u_macro/A_DIN[41]``
     - +0.101
     - +0.133
     - +0.032
   * - ``u_equalizer.u_coef_store.u_c3.u_macro/A_DIN[17]``
     - +0.102
     - +0.142
     - +0.040
   * - ``u_config.core_read_data[6]$_SDFF_PP0_/SCD``
     - +0.102
     - +0.103
     - +0.001
   * - ``u_sample_fifo.u_f0.u_macro/A_DIN[7]``
     - +0.102
     - +0.135
     - +0.033
   * - ``u_equalizer.u_coef_store.u_c1.u_macro/A_DIN[30]``
     - +0.103
     - +0.150
     - +0.048
   * - ``u_axil_slave.s_axi_rdata[26]$_SDFF_PP0_/SCD``
     - +0.104
     - +0.274
     - +0.170
   * - ``u_sample_fifo.u_f0.u_macro/A_DIN[38]``
     - +0.105
     - +0.104
     - -0.002
   * - ``u_axil_slave.u_request_gate.u_cell/GATE``
     - +0.106
     - +0.191
     - +0.085
   * - ``u_equalizer.u_coef_store.u_c1.u_macro/A_DIN[51]``
     - +0.106
     - +0.126
     - +0.020
   * - ``u_sample_fifo.u_f0.u_macro/A_DIN[3]``
     - +0.106
     - +0.137
     - +0.031
   * - ``u_sample_fifo.u_f1.u_macro/A_DIN[2]``
     - +0.106
     - +0.133
     - +0.027
   * - ``u_equalizer.u_coef_store.u_c1.u_macro/A_DIN[38]``
     - +0.107
     - +0.125
     - +0.018
   * - ``u_equalizer.u_coef_store.u_c3.u_macro/A_DIN[26]``
     - +0.107
     - +0.136
     - +0.028
   * - ``u_sample_fifo.u_f0.u_macro/A_DIN[58]``
     - +0.108
     - +0.105
     - -0.003
   * - ``u_sample_fifo.u_f0.u_macro/A_DIN[17]``
     - +0.108
     - +0.121
     - +0.013
   * - ``u_sample_fifo.u_f0.u_macro/A_DIN[52]``
     - +0.108
     - +0.138
     - +0.029
   * - ``u_equalizer.u_coef_store.u_c1.u_macro/A_DIN[41]``
     - +0.109
     - +0.148
     - +0.039
   * - ``u_equalizer.u_lms.first_floor_i[5]$_DFF_P_/SCD``
     - +0.111
     - +0.115
     - +0.005
   * - ``u_equalizer.u_coef_store.u_c3.u_macro/A_DIN[25]``
     - +0.111
     - +0.144
     - +0.032
   * - ``u_sample_fifo.u_f0.u_macro/A_DIN[28]``
     - +0.111
     - +0.151
     - +0.039
   * - ``u_sequencer.g_context[5].pending_preamble_q[4]$_DFF_P_/SCD``
     - +0.112
     - +0.132
     - +0.020
   * - ``u_equalizer.u_coef_store.u_c0.u_macro/A_DIN[25]``
     - +0.112
     - +0.117
     - +0.005
   * - ``u_equalizer.u_ffe.product_tag[5]$_DFF_P_/D``
     - +0.112
     - +0.118
     - +0.006
   * - ``u_sample_fifo.u_f0.u_macro/A_DIN[6]``
     - +0.112
     - +0.134
     - +0.022
   * - ``u_equalizer.u_lms.error_feedback_negative_i[3]$_DFF_P_/D``
     - +0.112
     - +0.142
     - +0.030
   * - ``u_axil_slave.s_axi_rdata[5]$_SDFF_PP0_/SCD``
     - +0.113
     - +0.114
     - +0.001
   * - ``u_equalizer.u_coef_store.g_capture[1].value[20]$_DFF_P_/SCD``
     - +0.113
     - +0.110
     - -0.003
   * - ``u_equalizer.u_coef_store.u_c1.u_macro/A_DIN[61]``
     - +0.113
     - +0.106
     - -0.007
   * - ``u_sample_fifo.u_f0.u_macro/A_DIN[48]``
     - +0.113
     - +0.161
     - +0.048
   * - ``u_sample_fifo.u_f0.u_macro/A_DIN[32]``
     - +0.113
     - +0.143
     - +0.029
   * - ``u_equalizer.u_coef_store.u_c3.u_macro/A_DIN[32]``
     - +0.114
     - +0.143
     - +0.030
   * - ``u_sample_fifo.u_f0.u_macro/A_ADDR[4]``
     - +0.114
     - +0.157
     - +0.043
   * - ``u_sequencer.g_context[9].pending_wait_q[5]$_DFF_P_/SCD``
     - +0.114
     - +0.119
     - +0.005
   * - ``u_sample_fifo.u_f0.u_macro/A_BM[41]``
     - +0.114
     - +0.159
     - +0.045
   * - ``u_sample_fifo.u_f0.u_macro/A_BM[40]``
     - +0.114
     - +0.159
     - +0.045
   * - ``u_sequencer.g_context[9].pending_modulation_q[1]$_DFF_P_/SCD``
     - +0.114
     - +0.125
     - +0.011
   * - ``u_equalizer.u_coef_store.u_c3.u_macro/A_DIN[33]``
     - +0.115
     - +0.158
     - +0.043
   * - ``u_equalizer.u_coef_store.u_c0.u_macro/A_DIN[24]``
     - +0.115
     - +0.103
     - -0.012
   * - ``u_sample_fifo.u_f1.u_macro/A_DIN[11]``
     - +0.115
     - +0.136
     - +0.021
   * - ``u_equalizer.u_coef_store.u_c1.u_macro/A_DIN[36]``
     - +0.115
     - +0.144
     - +0.029
