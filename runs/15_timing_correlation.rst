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
     - +0.040
     - +0.264
     - -0.062
     - +0.392
     - +0.566
   * - hold
     - fast
     - 50
     - +0.015
     - +0.066
     - -0.004
     - +0.091
     - +0.112

Setup at the slow corner

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off (ns)
     - Flow (ns)
     - Flow less sign-off (ns)
   * - ``u_equalizer.u_coef_store.g_capture[4].value[13]$_DFF_P_/D``
     - +0.392
     - +0.566
     - +0.174
   * - ``u_equalizer.u_coef_store.g_capture[4].value[7]$_DFF_P_/D``
     - +0.452
     - +0.716
     - +0.264
   * - ``u_equalizer.u_fbf_slicer.history_code_i[3]$_DFF_P_/D``
     - +0.460
     - +0.545
     - +0.085
   * - ``u_equalizer.u_fbf_slicer.history_code_i[2]$_DFF_P_/D``
     - +0.462
     - +0.578
     - +0.116
   * - ``u_equalizer.u_fbf_slicer.history_code_q[0]$_DFF_P_/D``
     - +0.469
     - +0.624
     - +0.155
   * - ``u_equalizer.u_coef_store.g_capture[4].value[9]$_DFF_P_/D``
     - +0.492
     - +0.576
     - +0.084
   * - ``u_equalizer.u_coef_store.g_capture[2].value[28]$_DFF_P_/D``
     - +0.497
     - +0.500
     - +0.003
   * - ``u_equalizer.u_lms.g_feedback_tap[1].tap_q[4]$_DFF_P_/D``
     - +0.512
     - +0.608
     - +0.097
   * - ``u_equalizer.u_coef_store.g_capture[4].value[3]$_DFF_P_/D``
     - +0.513
     - +0.712
     - +0.199
   * - ``u_equalizer.u_lms.g_feedback_tap[1].tap_i[9]$_DFF_P_/D``
     - +0.517
     - +0.591
     - +0.074
   * - ``u_equalizer.u_coef_store.g_capture[2].value[20]$_DFF_P_/D``
     - +0.519
     - +0.567
     - +0.048
   * - ``u_equalizer.u_fbf_slicer.history_code_i[4]$_DFF_P_/D``
     - +0.523
     - +0.559
     - +0.036
   * - ``u_equalizer.u_fbf_slicer.history_code_q[3]$_DFF_P_/D``
     - +0.523
     - +0.603
     - +0.079
   * - ``u_equalizer.u_fbf_slicer.history_code_q[10]$_DFF_P_/D``
     - +0.527
     - +0.488
     - -0.039
   * - ``u_equalizer.u_fbf_slicer.history_code_q[2]$_DFF_P_/D``
     - +0.529
     - +0.586
     - +0.057
   * - ``u_equalizer.u_fbf_slicer.history_code_i[0]$_DFF_P_/D``
     - +0.530
     - +0.605
     - +0.074
   * - ``u_equalizer.u_lms.g_feedback_tap[4].tap_i[4]$_DFF_P_/D``
     - +0.530
     - +0.548
     - +0.017
   * - ``u_equalizer.u_lms.g_feedback_tap[1].tap_i[1]$_DFF_P_/D``
     - +0.531
     - +0.529
     - -0.003
   * - ``u_equalizer.u_lms.g_feedback_tap[1].tap_q[0]$_DFF_P_/D``
     - +0.532
     - +0.695
     - +0.163
   * - ``u_equalizer.u_coef_store.g_capture[2].value[4]$_DFF_P_/D``
     - +0.533
     - +0.524
     - -0.009
   * - ``u_equalizer.u_lms.g_feedback_tap[4].tap_q[1]$_DFF_P_/D``
     - +0.533
     - +0.551
     - +0.017
   * - ``u_equalizer.u_lms.g_feedback_tap[4].tap_q[6]$_DFF_P_/D``
     - +0.537
     - +0.519
     - -0.018
   * - ``u_equalizer.u_lms.g_feedback_tap[1].tap_q[8]$_DFF_P_/D``
     - +0.540
     - +0.688
     - +0.147
   * - ``u_equalizer.u_lms.g_feedback_tap[4].tap_q[11]$_DFF_P_/D``
     - +0.543
     - +0.511
     - -0.032
   * - ``u_equalizer.u_lms.g_feedback_tap[1].tap_q[7]$_DFF_P_/D``
     - +0.555
     - +0.524
     - -0.032
   * - ``u_equalizer.u_lms.g_feedback_tap[1].tap_q[5]$_DFF_P_/D``
     - +0.557
     - +0.622
     - +0.065
   * - ``u_equalizer.u_coef_store.g_capture[2].value[18]$_DFF_P_/D``
     - +0.559
     - +0.523
     - -0.036
   * - ``u_equalizer.u_lms.g_feedback_tap[4].tap_q[10]$_DFF_P_/D``
     - +0.563
     - +0.518
     - -0.045
   * - ``u_equalizer.u_coef_store.g_capture[2].value[1]$_DFF_P_/D``
     - +0.563
     - +0.545
     - -0.018
   * - ``u_equalizer.u_lms.g_feedback_tap[1].tap_q[3]$_DFF_P_/D``
     - +0.564
     - +0.669
     - +0.105
   * - ``u_equalizer.u_coef_store.g_capture[2].value[10]$_DFF_P_/D``
     - +0.565
     - +0.503
     - -0.062
   * - ``u_equalizer.u_lms.g_feedback_tap[1].tap_i[11]$_DFF_P_/D``
     - +0.565
     - +0.605
     - +0.040
   * - ``u_equalizer.u_coef_store.g_capture[4].value[4]$_DFF_P_/D``
     - +0.567
     - +0.699
     - +0.132
   * - ``u_equalizer.u_lms.g_feedback_tap[3].tap_q[11]$_DFF_P_/D``
     - +0.568
     - +0.564
     - -0.004
   * - ``u_equalizer.u_lms.g_feedback_tap[4].tap_q[5]$_DFF_P_/D``
     - +0.571
     - +0.557
     - -0.014
   * - ``u_equalizer.u_lms.g_feedback_tap[1].tap_i[8]$_DFF_P_/D``
     - +0.571
     - +0.688
     - +0.117
   * - ``u_equalizer.u_coef_store.g_capture[4].value[12]$_DFF_P_/D``
     - +0.572
     - +0.593
     - +0.021
   * - ``u_equalizer.u_lms.g_feedback_tap[4].tap_q[2]$_DFF_P_/D``
     - +0.572
     - +0.571
     - -0.002
   * - ``u_equalizer.u_lms.g_feedback_tap[4].tap_q[0]$_DFF_P_/D``
     - +0.573
     - +0.555
     - -0.017
   * - ``u_equalizer.u_lms.g_feedback_tap[4].tap_i[11]$_DFF_P_/D``
     - +0.575
     - +0.535
     - -0.040
   * - ``u_equalizer.u_coef_store.g_capture[2].value[2]$_DFF_P_/D``
     - +0.580
     - +0.579
     - -0.002
   * - ``u_equalizer.u_lms.g_feedback_tap[3].tap_q[9]$_DFF_P_/D``
     - +0.587
     - +0.621
     - +0.033
   * - ``u_sample_fifo.word_data[46]$_SDFF_PP0_/D``
     - +0.588
     - +0.725
     - +0.138
   * - ``u_equalizer.u_coef_store.g_capture[2].value[24]$_DFF_P_/D``
     - +0.588
     - +0.573
     - -0.014
   * - ``u_equalizer.u_lms.g_feedback_tap[1].tap_q[11]$_DFF_P_/D``
     - +0.588
     - +0.547
     - -0.040
   * - ``u_equalizer.u_lms.g_feedback_tap[4].tap_q[9]$_DFF_P_/D``
     - +0.590
     - +0.566
     - -0.024
   * - ``u_equalizer.u_coef_store.g_capture[2].value[30]$_DFF_P_/D``
     - +0.595
     - +0.574
     - -0.021
   * - ``u_equalizer.u_lms.g_feedback_tap[3].tap_q[8]$_DFF_P_/D``
     - +0.596
     - +0.587
     - -0.009
   * - ``u_equalizer.u_coef_store.g_capture[2].value[9]$_DFF_P_/D``
     - +0.596
     - +0.579
     - -0.017
   * - ``u_equalizer.u_lms.g_feedback_tap[4].tap_i[8]$_DFF_P_/D``
     - +0.597
     - +0.571
     - -0.026

Hold at the fast corner

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off (ns)
     - Flow (ns)
     - Flow less sign-off (ns)
   * - ``u_equalizer.u_coef_store.u_c0.u_macro/A_DIN[6]``
     - +0.091
     - +0.112
     - +0.022
   * - ``u_equalizer.u_coef_store.u_c0.u_macro/A_DIN[2]``
     - +0.096
     - +0.124
     - +0.028
   * - ``u_equalizer.u_coef_store.u_c3.u_macro/A_DIN[13]``
     - +0.097
     - +0.131
     - +0.034
   * - ``u_sample_fifo.g_queue[0].sample_q[51]$_SDFF_PP0_/SCD``
     - +0.098
     - +0.106
     - +0.008
   * - ``u_axil_slave.axi_address[10]$_SDFF_PP0_/D``
     - +0.100
     - +0.103
     - +0.003
   * - ``u_equalizer.u_coef_store.u_c3.u_macro/A_DIN[52]``
     - +0.101
     - +0.123
     - +0.022
   * - ``u_sample_fifo.g_queue[1].sample_q[33]$_SDFF_PP0_/SCD``
     - +0.103
     - +0.113
     - +0.010
   * - ``u_sequencer.g_context[15].current_number_q[2]$_DFF_P_/SCD``
     - +0.104
     - +0.106
     - +0.003
   * - ``u_sample_fifo.word_data[45]$_SDFF_PP0_/SCD``
     - +0.104
     - +0.104
     - +0.001
   * - ``u_sample_fifo.g_queue[1].sample_q[63]$_SDFF_PP0_/SCD``
     - +0.105
     - +0.114
     - +0.009
   * - ``u_sample_fifo.u_f1.u_macro/A_DIN[44]``
     - +0.105
     - +0.171
     - +0.066
   * - ``u_axil_slave.axi_address[2]$_SDFF_PP0_/D``
     - +0.105
     - +0.104
     - -0.001
   * - ``u_equalizer.u_coef_store.u_c3.u_macro/A_DIN[10]``
     - +0.105
     - +0.133
     - +0.028
   * - ``u_equalizer.u_coef_store.u_c0.u_macro/A_DIN[15]``
     - +0.105
     - +0.149
     - +0.044
   * - ``u_sample_fifo.g_queue[0].sample_q[53]$_SDFF_PP0_/SCD``
     - +0.105
     - +0.111
     - +0.006
   * - ``u_sample_fifo.g_queue[1].sample_q[29]$_SDFF_PP0_/SCD``
     - +0.106
     - +0.110
     - +0.004
   * - ``u_sample_fifo.buffer_entry[32]$_SDFF_PP0_/SCD``
     - +0.106
     - +0.104
     - -0.002
   * - ``u_equalizer.u_coef_store.u_c3.u_macro/A_DIN[16]``
     - +0.106
     - +0.141
     - +0.035
   * - ``u_sample_fifo.word_data[49]$_SDFF_PP0_/SCD``
     - +0.106
     - +0.107
     - +0.001
   * - ``u_equalizer.u_coef_store.u_c1.u_macro/A_DIN[20]``
     - +0.106
     - +0.120
     - +0.014
   * - ``u_axil_slave.axi_address[6]$_SDFF_PP0_/D``
     - +0.106
     - +0.104
     - -0.002
   * - ``u_sample_fifo.g_queue[1].sample_q[4]$_SDFF_PP0_/SCD``
     - +0.107
     - +0.104
     - -0.002
   * - ``u_equalizer.u_coef_store.u_c3.u_macro/A_DIN[12]``
     - +0.107
     - +0.136
     - +0.029
   * - ``u_sample_fifo.u_f0.u_macro/A_BM[24]``
     - +0.107
     - +0.127
     - +0.020
   * - ``u_sample_fifo.u_f0.u_macro/A_BM[25]``
     - +0.107
     - +0.128
     - +0.021
   * - ``u_sample_fifo.u_f0.u_macro/A_BM[26]``
     - +0.107
     - +0.128
     - +0.021
   * - ``u_sample_fifo.u_f0.u_macro/A_BM[27]``
     - +0.107
     - +0.128
     - +0.021
   * - ``u_sample_fifo.u_f0.u_macro/A_BM[28]``
     - +0.107
     - +0.129
     - +0.021
   * - ``u_equalizer.u_lms.sum_round$_DFF_P_/SCD``
     - +0.107
     - +0.111
     - +0.004
   * - ``u_sequencer.g_context[15].current_modulation_q[1]$_DFF_P_/SCD``
     - +0.107
     - +0.109
     - +0.002
   * - ``u_sample_fifo.g_queue[0].sample_q[23]$_SDFF_PP0_/SCD``
     - +0.108
     - +0.108
     - +0.000
   * - ``u_sample_fifo.buffer_entry[87]$_SDFF_PP0_/SCD``
     - +0.108
     - +0.112
     - +0.004
   * - ``u_equalizer.u_coef_store.u_c0.u_macro/A_DIN[55]``
     - +0.108
     - +0.113
     - +0.005
   * - ``u_sample_fifo.g_queue[0].sample_q[66]$_SDFF_PP0_/SCD``
     - +0.108
     - +0.115
     - +0.007
   * - ``u_sample_fifo.g_queue[1].sample_q[37]$_SDFF_PP0_/SCD``
     - +0.109
     - +0.115
     - +0.006
   * - ``u_equalizer.u_coef_store.u_c0.u_macro/A_DIN[34]``
     - +0.109
     - +0.136
     - +0.027
   * - ``u_sample_fifo.u_f1.u_macro/A_DIN[24]``
     - +0.109
     - +0.161
     - +0.052
   * - ``u_equalizer.u_lms.error_negative_q[1]$_DFF_P_/SCD``
     - +0.109
     - +0.106
     - -0.003
   * - ``u_sample_fifo.buffer_entry[129]$_SDFF_PP0_/SCD``
     - +0.109
     - +0.106
     - -0.003
   * - ``u_sample_fifo.g_queue[1].sample_q[34]$_SDFF_PP0_/SCD``
     - +0.109
     - +0.117
     - +0.008
   * - ``u_sample_fifo.buffer_entry[161]$_SDFF_PP0_/SCD``
     - +0.109
     - +0.110
     - +0.001
   * - ``u_axil_slave.axi_address[9]$_SDFF_PP0_/D``
     - +0.109
     - +0.108
     - -0.001
   * - ``u_equalizer.u_coef_store.u_c0.u_macro/A_DIN[13]``
     - +0.109
     - +0.135
     - +0.026
   * - ``u_sample_fifo.u_f1.u_macro/A_BM[1]``
     - +0.110
     - +0.157
     - +0.047
   * - ``u_equalizer.u_coef_store.u_c3.u_macro/A_DIN[0]``
     - +0.110
     - +0.143
     - +0.033
   * - ``u_sample_fifo.buffer_entry[20]$_SDFF_PP0_/SCD``
     - +0.110
     - +0.107
     - -0.003
   * - ``u_sample_fifo.g_queue[1].count_q[1]$_SDFF_PP0_/SCD``
     - +0.110
     - +0.106
     - -0.004
   * - ``u_sample_fifo.g_queue[1].sample_q[25]$_SDFF_PP0_/SCD``
     - +0.110
     - +0.119
     - +0.009
   * - ``u_sample_fifo.u_f1.u_macro/A_BM[0]``
     - +0.110
     - +0.157
     - +0.047
   * - ``u_sample_fifo.u_f1.u_macro/A_BM[2]``
     - +0.110
     - +0.157
     - +0.047
