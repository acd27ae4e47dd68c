.. Written by scripts/timing_correlation.py (make correlation): the flow's slack at global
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
     - +0.078
     - +0.287
     - -0.042
     - +0.424
     - +0.558
   * - hold
     - fast
     - 50
     - +0.033
     - +0.088
     - -0.001
     - +0.080
     - +0.114

Setup at the slow corner

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off (ns)
     - Flow (ns)
     - Flow less sign-off (ns)
   * - ``u_equalizer.u_coef_store.g_capture[4].value[26]$_DFF_P_/D``
     - +0.424
     - +0.558
     - +0.135
   * - ``u_equalizer.u_fbf_slicer.history_code_q[3]$_DFF_P_/D``
     - +0.429
     - +0.534
     - +0.105
   * - ``u_equalizer.u_fbf_slicer.history_code_i[1]$_DFF_P_/D``
     - +0.434
     - +0.565
     - +0.131
   * - ``u_equalizer.u_coef_store.g_capture[4].value[9]$_DFF_P_/D``
     - +0.442
     - +0.544
     - +0.102
   * - ``u_equalizer.u_fbf_slicer.history_code_i[6]$_DFF_P_/D``
     - +0.447
     - +0.550
     - +0.103
   * - ``u_equalizer.u_lms.g_feedback_tap[4].tap_q[0]$_DFF_P_/D``
     - +0.448
     - +0.432
     - -0.016
   * - ``u_equalizer.u_fbf_slicer.history_code_i[10]$_DFF_P_/D``
     - +0.455
     - +0.646
     - +0.192
   * - ``u_equalizer.u_lms.g_feedback_tap[1].tap_q[6]$_DFF_P_/D``
     - +0.460
     - +0.631
     - +0.171
   * - ``u_equalizer.u_lms.g_feedback_tap[3].tap_i[10]$_DFF_P_/D``
     - +0.462
     - +0.469
     - +0.008
   * - ``u_equalizer.u_coef_store.g_capture[1].value[12]$_DFF_P_/D``
     - +0.465
     - +0.426
     - -0.039
   * - ``u_equalizer.u_coef_store.g_capture[4].value[29]$_DFF_P_/D``
     - +0.466
     - +0.560
     - +0.093
   * - ``u_equalizer.u_coef_store.g_capture[4].value[17]$_DFF_P_/D``
     - +0.472
     - +0.551
     - +0.079
   * - ``u_equalizer.u_coef_store.g_capture[4].value[23]$_DFF_P_/D``
     - +0.473
     - +0.509
     - +0.037
   * - ``u_equalizer.u_lms.g_feedback_tap[3].tap_i[8]$_DFF_P_/D``
     - +0.474
     - +0.432
     - -0.042
   * - ``u_equalizer.u_lms.g_feedback_tap[4].tap_q[9]$_DFF_P_/D``
     - +0.477
     - +0.458
     - -0.019
   * - ``u_equalizer.u_lms.g_feedback_tap[4].tap_q[8]$_DFF_P_/D``
     - +0.477
     - +0.459
     - -0.019
   * - ``u_equalizer.u_coef_store.g_capture[4].value[1]$_DFF_P_/D``
     - +0.480
     - +0.558
     - +0.078
   * - ``u_equalizer.u_coef_store.g_capture[2].value[3]$_DFF_P_/D``
     - +0.488
     - +0.488
     - +0.000
   * - ``u_equalizer.u_coef_store.g_capture[4].value[7]$_DFF_P_/D``
     - +0.492
     - +0.675
     - +0.183
   * - ``u_equalizer.u_lms.g_feedback_tap[1].tap_q[9]$_DFF_P_/D``
     - +0.496
     - +0.618
     - +0.121
   * - ``u_equalizer.u_lms.g_feedback_tap[1].tap_q[4]$_DFF_P_/D``
     - +0.497
     - +0.598
     - +0.101
   * - ``u_equalizer.u_lms.g_feedback_tap[3].tap_q[6]$_DFF_P_/D``
     - +0.498
     - +0.497
     - -0.000
   * - ``u_sample_fifo.word_data[30]$_SDFF_PP0_/D``
     - +0.498
     - +0.785
     - +0.287
   * - ``u_equalizer.u_coef_store.g_capture[1].value[13]$_DFF_P_/D``
     - +0.500
     - +0.520
     - +0.021
   * - ``u_equalizer.u_coef_store.g_capture[4].value[13]$_DFF_P_/D``
     - +0.505
     - +0.546
     - +0.041
   * - ``u_equalizer.u_coef_store.g_capture[4].value[4]$_DFF_P_/D``
     - +0.507
     - +0.547
     - +0.040
   * - ``u_equalizer.u_lms.g_feedback_tap[3].tap_q[8]$_DFF_P_/D``
     - +0.507
     - +0.484
     - -0.023
   * - ``u_equalizer.u_coef_store.g_capture[4].value[3]$_DFF_P_/D``
     - +0.514
     - +0.611
     - +0.096
   * - ``u_sample_fifo.word_data[54]$_SDFF_PP0_/D``
     - +0.516
     - +0.741
     - +0.225
   * - ``u_sample_fifo.word_data[57]$_SDFF_PP0_/D``
     - +0.518
     - +0.630
     - +0.111
   * - ``u_equalizer.u_coef_store.g_capture[4].value[28]$_DFF_P_/D``
     - +0.519
     - +0.544
     - +0.026
   * - ``u_equalizer.u_coef_store.g_capture[4].value[27]$_DFF_P_/D``
     - +0.519
     - +0.595
     - +0.076
   * - ``u_equalizer.u_coef_store.g_capture[2].value[14]$_DFF_P_/D``
     - +0.520
     - +0.523
     - +0.003
   * - ``u_equalizer.u_coef_store.g_capture[4].value[31]$_DFF_P_/D``
     - +0.521
     - +0.614
     - +0.093
   * - ``u_equalizer.u_fbf_slicer.history_code_q[0]$_DFF_P_/D``
     - +0.521
     - +0.639
     - +0.118
   * - ``u_equalizer.u_lms.g_feedback_tap[1].tap_q[11]$_DFF_P_/D``
     - +0.523
     - +0.682
     - +0.160
   * - ``u_equalizer.u_lms.g_feedback_tap[1].tap_q[10]$_DFF_P_/D``
     - +0.523
     - +0.603
     - +0.080
   * - ``u_equalizer.u_lms.g_feedback_tap[4].tap_q[11]$_DFF_P_/D``
     - +0.523
     - +0.544
     - +0.021
   * - ``u_equalizer.u_fbf_slicer.history_code_i[5]$_DFF_P_/D``
     - +0.524
     - +0.648
     - +0.124
   * - ``u_sample_fifo.word_data[39]$_SDFF_PP0_/D``
     - +0.525
     - +0.808
     - +0.283
   * - ``u_equalizer.u_lms.g_feedback_tap[4].tap_q[6]$_DFF_P_/D``
     - +0.527
     - +0.499
     - -0.028
   * - ``u_equalizer.u_coef_store.g_capture[1].value[24]$_DFF_P_/D``
     - +0.530
     - +0.509
     - -0.021
   * - ``u_equalizer.u_coef_store.g_capture[2].value[0]$_DFF_P_/D``
     - +0.530
     - +0.578
     - +0.048
   * - ``u_equalizer.u_coef_store.g_capture[2].value[2]$_DFF_P_/D``
     - +0.532
     - +0.571
     - +0.039
   * - ``u_sample_fifo.word_data[51]$_SDFF_PP0_/D``
     - +0.535
     - +0.751
     - +0.216
   * - ``u_equalizer.u_lms.g_feedback_tap[3].tap_q[5]$_DFF_P_/D``
     - +0.537
     - +0.545
     - +0.008
   * - ``u_equalizer.u_lms.g_feedback_tap[4].tap_q[4]$_DFF_P_/D``
     - +0.537
     - +0.530
     - -0.007
   * - ``u_equalizer.u_coef_store.g_capture[4].value[5]$_DFF_P_/D``
     - +0.538
     - +0.671
     - +0.134
   * - ``u_equalizer.u_lms.g_feedback_tap[4].tap_q[10]$_DFF_P_/D``
     - +0.538
     - +0.546
     - +0.008
   * - ``u_equalizer.u_fbf_slicer.history_code_i[3]$_DFF_P_/D``
     - +0.538
     - +0.750
     - +0.212

Hold at the fast corner

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off (ns)
     - Flow (ns)
     - Flow less sign-off (ns)
   * - ``u_sequencer.g_context[15].g_slot[0].modulation_q[1]$_DFF_P_/SCD``
     - +0.080
     - +0.114
     - +0.034
   * - ``u_equalizer.u_coef_store.u_c3.u_macro/A_DIN[7]``
     - +0.080
     - +0.116
     - +0.035
   * - ``u_sample_fifo.u_f0.u_macro/A_ADDR[4]``
     - +0.085
     - +0.120
     - +0.036
   * - ``u_sequencer.g_context[15].g_slot[0].default_q$_DFF_P_/SCD``
     - +0.087
     - +0.122
     - +0.035
   * - ``u_sequencer.g_context[7].g_slot[0].modulation_q[1]$_DFF_P_/SCD``
     - +0.091
     - +0.126
     - +0.035
   * - ``u_sequencer.g_context[7].g_slot[1].modulation_q[1]$_DFF_P_/SCD``
     - +0.092
     - +0.125
     - +0.033
   * - ``u_sequencer.g_context[10].g_slot[1].default_q$_DFF_P_/SCD``
     - +0.092
     - +0.131
     - +0.039
   * - ``u_sequencer.g_context[10].g_slot[0].preamble_q[1]$_DFF_P_/SCD``
     - +0.093
     - +0.117
     - +0.024
   * - ``u_sample_fifo.u_f0.u_macro/A_DIN[48]``
     - +0.093
     - +0.122
     - +0.030
   * - ``u_sequencer.g_context[7].g_slot[1].default_q$_DFF_P_/SCD``
     - +0.093
     - +0.119
     - +0.026
   * - ``u_sample_fifo.u_f0.u_macro/A_DIN[24]``
     - +0.095
     - +0.136
     - +0.041
   * - ``u_sample_fifo.u_f0.u_macro/A_ADDR[0]``
     - +0.095
     - +0.108
     - +0.013
   * - ``u_sequencer.g_context[10].g_slot[0].modulation_q[0]$_DFF_P_/SCD``
     - +0.095
     - +0.120
     - +0.025
   * - ``u_sample_fifo.u_f0.u_macro/A_DIN[44]``
     - +0.097
     - +0.185
     - +0.088
   * - ``u_equalizer.u_coef_store.u_c1.u_macro/A_DIN[14]``
     - +0.097
     - +0.114
     - +0.017
   * - ``u_equalizer.u_coef_store.u_c3.u_macro/A_DIN[23]``
     - +0.097
     - +0.108
     - +0.010
   * - ``u_sequencer.g_context[8].g_slot[1].preamble_q[2]$_DFF_P_/SCD``
     - +0.098
     - +0.138
     - +0.039
   * - ``u_sequencer.g_context[15].g_slot[0].preamble_q[7]$_DFF_P_/SCD``
     - +0.099
     - +0.117
     - +0.018
   * - ``u_sample_fifo.u_f1.u_macro/A_DIN[3]``
     - +0.099
     - +0.133
     - +0.034
   * - ``u_sample_fifo.u_f1.u_macro/A_DIN[23]``
     - +0.100
     - +0.109
     - +0.009
   * - ``u_sample_fifo.u_f1.u_macro/A_ADDR[5]``
     - +0.100
     - +0.116
     - +0.017
   * - ``u_sequencer.beat_data[31]$_SDFFE_PP0P_/SCD``
     - +0.100
     - +0.103
     - +0.003
   * - ``u_sample_fifo.u_f0.u_macro/A_DIN[19]``
     - +0.101
     - +0.130
     - +0.029
   * - ``u_config.g_preamble[0].value[24]$_SDFF_PP0_/SCD``
     - +0.101
     - +0.130
     - +0.029
   * - ``u_equalizer.u_coef_store.u_c0.u_macro/A_DIN[3]``
     - +0.101
     - +0.165
     - +0.064
   * - ``u_sequencer.next_cursor[1]$_SDFF_PP0_/SCD``
     - +0.101
     - +0.174
     - +0.073
   * - ``u_sequencer.g_context[8].g_slot[0].preamble_q[0]$_DFF_P_/SCD``
     - +0.102
     - +0.142
     - +0.040
   * - ``u_sequencer.g_context[15].g_slot[0].preamble_q[5]$_DFF_P_/SCD``
     - +0.102
     - +0.129
     - +0.027
   * - ``u_sequencer.g_context[8].g_slot[1].preamble_q[4]$_DFF_P_/SCD``
     - +0.103
     - +0.141
     - +0.038
   * - ``u_equalizer.u_coef_store.u_c0.u_macro/A_DIN[22]``
     - +0.103
     - +0.155
     - +0.053
   * - ``u_sequencer.g_context[10].g_slot[0].preamble_q[2]$_DFF_P_/SCD``
     - +0.103
     - +0.125
     - +0.022
   * - ``u_sample_fifo.g_pointers[3].fill_q[6]$_SDFF_PP0_/SCD``
     - +0.103
     - +0.106
     - +0.003
   * - ``u_sequencer.g_context[15].g_slot[0].number_q[1]$_DFF_P_/SCD``
     - +0.103
     - +0.151
     - +0.048
   * - ``u_sequencer.g_context[12].g_slot[0].modem_q[0]$_DFF_P_/SCD``
     - +0.103
     - +0.153
     - +0.049
   * - ``u_sequencer.g_context[3].g_slot[0].modulation_q[1]$_DFF_P_/SCD``
     - +0.103
     - +0.117
     - +0.014
   * - ``u_config.g_preamble[4].value[29]$_SDFF_PP0_/SCD``
     - +0.103
     - +0.131
     - +0.028
   * - ``u_sample_fifo.u_f0.u_macro/A_ADDR[8]``
     - +0.103
     - +0.158
     - +0.055
   * - ``u_sample_fifo.u_f0.u_macro/A_DIN[29]``
     - +0.104
     - +0.146
     - +0.043
   * - ``u_equalizer.u_coef_store.u_c0.u_macro/A_DIN[16]``
     - +0.104
     - +0.144
     - +0.041
   * - ``u_config.g_preamble[0].value[29]$_SDFF_PP0_/SCD``
     - +0.104
     - +0.133
     - +0.029
   * - ``u_sample_fifo.u_f1.u_macro/A_DIN[17]``
     - +0.104
     - +0.131
     - +0.027
   * - ``u_sample_fifo.u_f0.u_macro/A_ADDR[3]``
     - +0.104
     - +0.160
     - +0.056
   * - ``u_decision_out.g_energy[0].value[5]$_SDFF_PP0_/SCD``
     - +0.104
     - +0.103
     - -0.001
   * - ``u_config.g_preamble[7].value[30]$_SDFF_PP0_/SCD``
     - +0.104
     - +0.132
     - +0.027
   * - ``u_sample_fifo.u_f0.u_macro/A_DIN[28]``
     - +0.105
     - +0.130
     - +0.025
   * - ``u_sequencer.g_context[15].g_slot[0].modem_q[3]$_DFF_P_/SCD``
     - +0.105
     - +0.138
     - +0.033
   * - ``u_sample_fifo.u_f1.u_macro/A_DIN[31]``
     - +0.105
     - +0.141
     - +0.037
   * - ``u_equalizer.u_coef_store.u_c3.u_macro/A_DIN[42]``
     - +0.105
     - +0.129
     - +0.024
   * - ``u_sequencer.g_context[8].g_slot[1].preamble_q[3]$_DFF_P_/SCD``
     - +0.105
     - +0.137
     - +0.032
   * - ``u_sample_fifo.u_f1.u_macro/A_DIN[8]``
     - +0.105
     - +0.147
     - +0.042
