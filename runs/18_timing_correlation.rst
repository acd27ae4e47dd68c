.. Written by scripts/timing_correlation.py (make correlation) on the layout of 0b3fcb9: the flow's slack at global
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
     - +0.365
     - +1.956
     - -0.359
     - +0.502
     - +1.016
   * - hold
     - fast
     - 50
     - +0.048
     - +0.114
     - -0.027
     - +0.084
     - +0.130

Setup at the slow corner

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off (ns)
     - Flow (ns)
     - Flow less sign-off (ns)
   * - ``u_equalizer.u_lms.g_feedback_tap[3].tap_q[8]$_DFF_P_/D``
     - +0.502
     - +1.016
     - +0.514
   * - ``u_equalizer.u_coef_store.u_c4.u_macro/A_DIN[44]``
     - +0.568
     - +2.226
     - +1.658
   * - ``u_equalizer.u_coef_store.u_c4.u_macro/A_DIN[39]``
     - +0.573
     - +2.486
     - +1.913
   * - ``u_equalizer.u_coef_store.g_capture[1].value[2]$_DFF_P_/D``
     - +0.609
     - +0.783
     - +0.175
   * - ``u_equalizer.u_coef_store.u_c4.u_macro/A_DIN[43]``
     - +0.645
     - +2.338
     - +1.693
   * - ``u_equalizer.u_coef_store.g_capture[1].value[1]$_DFF_P_/D``
     - +0.647
     - +0.680
     - +0.034
   * - ``u_equalizer.u_coef_store.u_c2.u_macro/A_DIN[17]``
     - +0.667
     - +2.037
     - +1.371
   * - ``u_equalizer.u_coef_store.g_capture[1].value[5]$_DFF_P_/D``
     - +0.670
     - +0.749
     - +0.078
   * - ``u_equalizer.u_coef_store.g_capture[1].value[15]$_DFF_P_/D``
     - +0.680
     - +0.843
     - +0.163
   * - ``u_equalizer.u_coef_store.g_capture[1].value[0]$_DFF_P_/D``
     - +0.682
     - +0.696
     - +0.015
   * - ``u_equalizer.u_coef_store.u_c4.u_macro/A_DIN[45]``
     - +0.690
     - +2.200
     - +1.511
   * - ``u_equalizer.u_coef_store.g_capture[1].value[12]$_DFF_P_/D``
     - +0.696
     - +0.832
     - +0.135
   * - ``u_equalizer.u_coef_store.g_capture[0].value[20]$_DFF_P_/D``
     - +0.707
     - +0.751
     - +0.044
   * - ``u_equalizer.u_coef_store.g_capture[1].value[8]$_DFF_P_/D``
     - +0.711
     - +0.845
     - +0.134
   * - ``u_equalizer.u_coef_store.g_capture[1].value[21]$_DFF_P_/D``
     - +0.713
     - +0.800
     - +0.087
   * - ``u_equalizer.u_coef_store.g_capture[1].value[19]$_DFF_P_/D``
     - +0.717
     - +0.804
     - +0.087
   * - ``u_equalizer.u_coef_store.u_c2.u_macro/A_DIN[19]``
     - +0.717
     - +1.997
     - +1.280
   * - ``u_equalizer.u_coef_store.g_capture[0].value[17]$_DFF_P_/D``
     - +0.718
     - +0.705
     - -0.013
   * - ``u_equalizer.u_coef_store.g_capture[1].value[11]$_DFF_P_/D``
     - +0.723
     - +0.695
     - -0.029
   * - ``u_equalizer.u_lms.g_feedback_tap[4].tap_q[10]$_DFF_P_/D``
     - +0.725
     - +1.061
     - +0.335
   * - ``u_equalizer.u_coef_store.g_capture[1].value[13]$_DFF_P_/D``
     - +0.725
     - +0.823
     - +0.097
   * - ``u_sample_fifo.u_f0.u_macro/A_DIN[0]``
     - +0.732
     - +0.373
     - -0.359
   * - ``u_equalizer.u_coef_store.u_c2.u_macro/A_DIN[11]``
     - +0.733
     - +2.151
     - +1.418
   * - ``u_equalizer.u_lms.g_feedback_tap[3].tap_i[8]$_DFF_P_/D``
     - +0.738
     - +0.773
     - +0.034
   * - ``u_equalizer.u_coef_store.g_capture[0].value[13]$_DFF_P_/D``
     - +0.742
     - +0.675
     - -0.067
   * - ``u_equalizer.u_coef_store.g_capture[1].value[4]$_DFF_P_/D``
     - +0.744
     - +0.644
     - -0.100
   * - ``u_equalizer.u_coef_store.g_capture[2].value[15]$_DFF_P_/D``
     - +0.746
     - +1.022
     - +0.277
   * - ``u_sequencer.g_context[2].current_wait_q[4]$_DFF_P_/D``
     - +0.749
     - +0.573
     - -0.176
   * - ``u_equalizer.u_coef_store.g_capture[1].value[30]$_DFF_P_/D``
     - +0.749
     - +0.787
     - +0.038
   * - ``u_equalizer.u_coef_store.u_c2.u_macro/A_DIN[16]``
     - +0.753
     - +1.949
     - +1.196
   * - ``u_sequencer.g_context[10].u_pending_data_gate.u_cell/GATE``
     - +0.755
     - +1.201
     - +0.446
   * - ``u_sequencer.g_context[1].current_wait_q[4]$_DFF_P_/D``
     - +0.761
     - +0.725
     - -0.037
   * - ``u_sequencer.g_context[15].current_wait_q[4]$_DFF_P_/D``
     - +0.763
     - +0.634
     - -0.129
   * - ``u_equalizer.u_coef_store.g_capture[1].value[26]$_DFF_P_/D``
     - +0.765
     - +0.837
     - +0.072
   * - ``u_equalizer.u_coef_store.g_capture[1].value[16]$_DFF_P_/D``
     - +0.770
     - +0.708
     - -0.062
   * - ``u_equalizer.u_coef_store.g_capture[1].value[14]$_DFF_P_/D``
     - +0.774
     - +0.768
     - -0.005
   * - ``u_equalizer.u_coef_store.g_capture[1].value[27]$_DFF_P_/D``
     - +0.774
     - +0.673
     - -0.101
   * - ``u_equalizer.u_coef_store.g_capture[0].value[21]$_DFF_P_/D``
     - +0.777
     - +0.699
     - -0.078
   * - ``u_equalizer.u_coef_store.u_c2.u_macro/A_DIN[9]``
     - +0.778
     - +1.882
     - +1.103
   * - ``u_equalizer.u_coef_store.g_capture[0].value[18]$_DFF_P_/D``
     - +0.787
     - +0.621
     - -0.166
   * - ``u_equalizer.u_coef_store.u_c4.u_macro/A_DIN[32]``
     - +0.787
     - +2.368
     - +1.581
   * - ``u_equalizer.u_coef_store.g_capture[0].value[9]$_DFF_P_/D``
     - +0.790
     - +0.693
     - -0.096
   * - ``u_equalizer.u_lms.g_feedback_tap[1].tap_q[10]$_DFF_P_/D``
     - +0.791
     - +0.971
     - +0.180
   * - ``u_equalizer.u_lms.g_feedback_tap[4].tap_q[11]$_DFF_P_/D``
     - +0.798
     - +0.965
     - +0.166
   * - ``u_sequencer.g_context[10].current_wait_q[4]$_DFF_P_/D``
     - +0.800
     - +0.617
     - -0.183
   * - ``u_equalizer.u_coef_store.g_capture[1].value[29]$_DFF_P_/D``
     - +0.803
     - +0.692
     - -0.112
   * - ``u_equalizer.u_coef_store.u_c4.u_macro/A_DIN[51]``
     - +0.805
     - +2.761
     - +1.956
   * - ``u_equalizer.u_fbf_slicer.history_code_q[1]$_DFF_P_/D``
     - +0.806
     - +0.873
     - +0.068
   * - ``u_equalizer.u_coef_store.g_capture[1].value[3]$_DFF_P_/D``
     - +0.806
     - +0.781
     - -0.024
   * - ``u_equalizer.u_coef_store.g_capture[2].value[0]$_DFF_P_/D``
     - +0.807
     - +0.945
     - +0.137

Hold at the fast corner

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off (ns)
     - Flow (ns)
     - Flow less sign-off (ns)
   * - ``u_equalizer.u_coef_store.u_c1.u_macro/A_DIN[55]``
     - +0.084
     - +0.130
     - +0.046
   * - ``u_axil_slave.s_axi_rdata[16]$_SDFF_PP0_/D``
     - +0.087
     - +0.201
     - +0.114
   * - ``u_axil_slave.s_axi_rdata[3]$_SDFF_PP0_/D``
     - +0.089
     - +0.179
     - +0.090
   * - ``u_axil_slave.s_axi_rdata[29]$_SDFF_PP0_/D``
     - +0.090
     - +0.168
     - +0.078
   * - ``u_axil_slave.s_axi_rdata[18]$_SDFF_PP0_/D``
     - +0.091
     - +0.148
     - +0.057
   * - ``u_axil_slave.s_axi_rdata[10]$_SDFF_PP0_/D``
     - +0.093
     - +0.174
     - +0.081
   * - ``u_axil_slave.s_axi_rdata[31]$_SDFF_PP0_/D``
     - +0.094
     - +0.176
     - +0.082
   * - ``u_axil_slave.s_axi_rdata[21]$_SDFF_PP0_/D``
     - +0.097
     - +0.163
     - +0.066
   * - ``u_axil_slave.s_axi_rdata[17]$_SDFF_PP0_/D``
     - +0.097
     - +0.184
     - +0.087
   * - ``u_axil_slave.s_axi_rdata[23]$_SDFF_PP0_/D``
     - +0.098
     - +0.177
     - +0.079
   * - ``u_axil_slave.s_axi_rdata[7]$_SDFF_PP0_/D``
     - +0.099
     - +0.177
     - +0.078
   * - ``u_axil_slave.s_axi_rdata[1]$_SDFF_PP0_/D``
     - +0.100
     - +0.171
     - +0.071
   * - ``u_axil_slave.s_axi_rdata[25]$_SDFF_PP0_/D``
     - +0.101
     - +0.188
     - +0.087
   * - ``u_axil_slave.s_axi_rdata[11]$_SDFF_PP0_/D``
     - +0.101
     - +0.179
     - +0.079
   * - ``u_axil_slave.s_axi_rdata[12]$_SDFF_PP0_/D``
     - +0.101
     - +0.190
     - +0.088
   * - ``u_axil_slave.s_axi_rdata[24]$_SDFF_PP0_/D``
     - +0.102
     - +0.157
     - +0.055
   * - ``u_equalizer.u_coef_store.u_c3.u_macro/A_DIN[12]``
     - +0.104
     - +0.133
     - +0.029
   * - ``u_axil_slave.s_axi_rdata[20]$_SDFF_PP0_/D``
     - +0.105
     - +0.182
     - +0.078
   * - ``u_sample_fifo.g_held[14].sample_q[14]$_SDFF_PP0_/SCD``
     - +0.105
     - +0.139
     - +0.033
   * - ``u_config.g_preamble[1].g_byte[2].value[7]$_SDFF_PP0_/SCD``
     - +0.106
     - +0.167
     - +0.060
   * - ``u_axil_slave.s_axi_rdata[15]$_SDFF_PP0_/D``
     - +0.107
     - +0.194
     - +0.087
   * - ``u_sequencer.g_context[9].current_preamble_q[6]$_DFF_P_/SCD``
     - +0.108
     - +0.102
     - -0.006
   * - ``u_equalizer.u_ffe.partial_tag[6]$_DFF_P_/SCD``
     - +0.108
     - +0.102
     - -0.006
   * - ``u_axil_slave.s_axi_rdata[22]$_SDFF_PP0_/D``
     - +0.108
     - +0.176
     - +0.068
   * - ``u_equalizer.u_coef_store.u_c1.u_macro/A_DIN[45]``
     - +0.109
     - +0.176
     - +0.067
   * - ``u_axil_slave.s_axi_rdata[8]$_SDFF_PP0_/D``
     - +0.110
     - +0.159
     - +0.049
   * - ``u_axil_slave.s_axi_rdata[13]$_SDFF_PP0_/D``
     - +0.110
     - +0.158
     - +0.047
   * - ``u_sequencer.g_context[15].current_modulation_q[0]$_DFF_P_/SCD``
     - +0.110
     - +0.124
     - +0.014
   * - ``u_equalizer.u_coef_store.u_c3.u_macro/A_DIN[40]``
     - +0.111
     - +0.158
     - +0.047
   * - ``u_axil_slave.s_axi_rdata[2]$_SDFF_PP0_/D``
     - +0.111
     - +0.175
     - +0.064
   * - ``u_equalizer.u_coef_store.u_c1.u_macro/A_DIN[30]``
     - +0.111
     - +0.149
     - +0.038
   * - ``u_axil_slave.s_axi_rdata[6]$_SDFF_PP0_/D``
     - +0.111
     - +0.150
     - +0.039
   * - ``u_axil_slave.s_axi_rdata[28]$_SDFF_PP0_/D``
     - +0.112
     - +0.156
     - +0.044
   * - ``u_sequencer.g_context[8].current_preamble_q[3]$_DFF_P_/SCD``
     - +0.112
     - +0.117
     - +0.005
   * - ``u_equalizer.u_ffe.product_tag[9]$_DFF_P_/SCD``
     - +0.112
     - +0.130
     - +0.018
   * - ``u_equalizer.u_coef_store.u_c3.u_macro/A_DIN[11]``
     - +0.114
     - +0.136
     - +0.022
   * - ``u_axil_slave.s_axi_rdata[27]$_SDFF_PP0_/D``
     - +0.114
     - +0.146
     - +0.032
   * - ``u_sequencer.g_context[10].current_modulation_q[0]$_DFF_P_/SCD``
     - +0.114
     - +0.129
     - +0.015
   * - ``u_equalizer.u_coef_store.u_c1.u_macro/A_DIN[42]``
     - +0.114
     - +0.170
     - +0.056
   * - ``u_sample_fifo.g_held[3].sample_q[12]$_SDFF_PP0_/SCD``
     - +0.115
     - +0.088
     - -0.027
   * - ``u_sequencer.g_context[10].current_available_q[0]$_DFF_P_/SCD``
     - +0.115
     - +0.126
     - +0.011
   * - ``u_equalizer.u_coef_store.u_c3.u_macro/A_DIN[8]``
     - +0.116
     - +0.162
     - +0.046
   * - ``u_axil_slave.s_axi_rdata[26]$_SDFF_PP0_/SCD``
     - +0.116
     - +0.174
     - +0.058
   * - ``u_axil_slave.s_axi_rdata[19]$_SDFF_PP0_/D``
     - +0.116
     - +0.164
     - +0.047
   * - ``u_sequencer.g_context[9].current_preamble_q[0]$_DFF_P_/SCD``
     - +0.117
     - +0.105
     - -0.012
   * - ``u_sequencer.g_context[8].pending_available_q[2]$_DFF_P_/SCD``
     - +0.117
     - +0.117
     - +0.000
   * - ``u_axil_slave.s_axi_rdata[26]$_SDFF_PP0_/D``
     - +0.117
     - +0.180
     - +0.063
   * - ``u_sequencer.g_context[10].pending_owed_q[3]$_DFF_P_/SCD``
     - +0.117
     - +0.101
     - -0.017
   * - ``u_sequencer.g_context[10].current_preamble_q[3]$_DFF_P_/SCD``
     - +0.118
     - +0.122
     - +0.004
   * - ``u_equalizer.u_coef_store.u_c1.u_macro/A_DIN[53]``
     - +0.118
     - +0.193
     - +0.076
