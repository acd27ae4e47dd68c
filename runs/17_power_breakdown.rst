Power breakdown
===============

Release 1.2 recovers power on the function, ports and cycle timing of 1.1,
and each change is judged against a breakdown of sign-off's power check on
the workload. ``scripts/power_breakdown.py`` writes that breakdown from a
build folder (``make power-breakdown``, with ``POWER_BUILD`` naming the
folder), and it will be run again after each change and on the release.

Every figure here comes from the build folder of the clean clone of fb20a69
on which ``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS (run record
"Release 1.1"), read by the script of commit 2149e39. The whole target took
11 s, of which the simulation of the SRAM accesses took about 2 s and the
reading of the routed netlist most of the rest.

Method
------

Sign-off's power check gives each leaf instance its internal, switching and
leakage power at the typical corner, with the activity of the workload's
window (26,093.7 to 101,001.1 ns, 8,614 ``clk`` edges). The script groups
the dynamic power (total less leakage) and gives leakage apart. The clock
network is traced in the routed netlist from ``clk`` and ``aclk`` through
buffers, inverters and clock gates to the register and SRAM clock pins. A
buffer between a port and the gates belongs to the free tree, and a buffer
below a gate to that gate's gated tree. The groups add up to the table's
40.989 mW, and the clock group with its leakage gives sign-off's own clock
figure of 7.892 mW.

The SRAM accesses follow from the activity of the macro pins. The 1.1
wrapper drives ``A_WEN = write``, ``A_REN = ~write`` and ``A_MEN = enable &
~scan_en``, and a write is always enabled, so writes per cycle are
P(``A_WEN``) and reads P(``A_MEN``) - P(``A_WEN``). The script finds the
rule from the activity (P(``A_WEN``) + P(``A_REN``) = 1 for this rule,
P(``A_MEN``) = P(``A_WEN``) + P(``A_REN``) for ``A_REN = enable & ~write``)
and fails where neither fits. ``make sram-counts`` runs the workload on the
RTL with a counter bound into every SRAM wrapper over the same window. Its
21 pin high times agree with the activity to the activity's six digits, and
its 14 counts lie within 0.2 of the activity's (F1 writes 4,138 against
4,137.8), the part of a cycle that the window cuts off at its start.

A gate saves the clock-pin energy of its registers in the cycles that it
removes. We take that energy from the typical Liberty as the ``CLK``
internal power of a register that keeps its value (reset high, scan off,
``D`` equal to ``Q``, the mean of the two cases), rise plus fall at
sign-off's clock slew of 65.9 ps: 21.38 fJ a cycle for ``sg13g2_sdfrbpq_1``
and 21.39 fJ for ``sg13g2_sdfrbpq_2``. A gate costs its latch cells (every
copy), the free-tree buffers whose whole fanout lies below its copies, and
the share by load count of each other free-tree buffer that drives a copy.

Results
-------

.. list-table:: Power by group, workload
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Share
   * - Clock (tree buffers and gates)
     - 2414
     - 7.891
     - 19.3%
   * - Clock, free tree, port to gates, free registers and SRAMs
     - 313
     - 4.644
     - 11.3%
   * - Clock, clock gates with their copies
     - 594
     - 1.339
     - 3.3%
   * - Clock, gated trees below the gates
     - 1507
     - 1.908
     - 4.7%
   * - Registers
     - 5483
     - 10.068
     - 24.6%
   * - Logic
     - 42485
     - 10.415
     - 25.4%
   * - SRAMs
     - 7
     - 12.578
     - 30.7%
   * - Ties, decap and antenna cells
     - 53514
     - 0.000
     - 0.0%
   * - Leakage, every cell
     - 103903
     - 0.037
     - 0.1%
   * - Total
     - 103903
     - 40.989
     - 100.0%

.. list-table:: Power by unit, workload (mW)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Logic
     - Clock gates
     - Tree buffers
     - SRAMs
     - Other
     - Leakage
     - Total (mW)
   * - u_sequencer
     - 14159
     - 1.119
     - 0.213
     - 0.655
     - 0.000
     - 0.000
     - 0.000
     - 0.003
     - 1.991
   * - u_sample_fifo
     - 4829
     - 2.119
     - 0.760
     - 0.197
     - 0.000
     - 10.862
     - 0.000
     - 0.002
     - 13.940
   * - u_equalizer.u_ffe
     - 11884
     - 2.612
     - 5.035
     - 0.164
     - 0.000
     - 0.000
     - 0.000
     - 0.002
     - 7.811
   * - u_equalizer.u_lms
     - 3429
     - 1.656
     - 1.227
     - 0.080
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 2.964
   * - u_equalizer.u_fbf_slicer
     - 3127
     - 1.383
     - 0.904
     - 0.077
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 2.364
   * - u_equalizer.u_coef_store
     - 2165
     - 0.005
     - 0.041
     - 0.026
     - 0.000
     - 1.715
     - 0.000
     - 0.002
     - 1.789
   * - u_decision_out
     - 1564
     - 1.089
     - 0.221
     - 0.056
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 1.367
   * - u_config
     - 1430
     - 0.051
     - 0.000
     - 0.076
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.128
   * - u_axil_slave
     - 234
     - 0.017
     - 0.000
     - 0.008
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.025
   * - clock tree
     - 1820
     - 0.000
     - 0.000
     - 0.000
     - 6.552
     - 0.000
     - 0.000
     - 0.001
     - 6.553
   * - repair buffers
     - 6523
     - 0.000
     - 1.996
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 1.997
   * - spares
     - 583
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - the rest
     - 52156
     - 0.016
     - 0.019
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.024
     - 0.059

The clock tree unit holds the 1,820 buffers and inverters of both trees, and
every one of them lies on a clock net. Repair buffers carry 2.00 mW, 1.66 mW
of it in the 5,165 buffers of the setup repair. The rest is the decap and
antenna cells, the 27 top-level cells, the four reset registers and the scan
buffers.

.. list-table:: SRAM accesses over the workload's window
   :header-rows: 1

   * - SRAM
     - Power (mW)
     - Writes/cycle
     - Reads/cycle
     - Writes
     - Reads
     - Writes, sim
     - Reads, sim
     - Writes/decision
     - Reads/decision
   * - u_equalizer.u_coef_store.u_c0
     - 0.346
     - 0.0159
     - 0.0159
     - 137.0
     - 137.0
     - 137
     - 137
     - 0.0179
     - 0.0179
   * - u_equalizer.u_coef_store.u_c1
     - 0.351
     - 0.0159
     - 0.0159
     - 137.0
     - 137.0
     - 137
     - 137
     - 0.0179
     - 0.0179
   * - u_equalizer.u_coef_store.u_c2
     - 0.344
     - 0.0159
     - 0.0159
     - 137.0
     - 137.0
     - 137
     - 137
     - 0.0179
     - 0.0179
   * - u_equalizer.u_coef_store.u_c3
     - 0.331
     - 0.0159
     - 0.0159
     - 137.0
     - 137.0
     - 137
     - 137
     - 0.0179
     - 0.0179
   * - u_equalizer.u_coef_store.u_c4
     - 0.346
     - 0.0159
     - 0.0159
     - 137.0
     - 137.0
     - 137
     - 137
     - 0.0179
     - 0.0179
   * - u_sample_fifo.u_f0
     - 5.485
     - 0.4930
     - 0.1565
     - 4247.0
     - 1348.0
     - 4247
     - 1348
     - 0.5548
     - 0.1761
   * - u_sample_fifo.u_f1
     - 5.378
     - 0.4804
     - 0.1618
     - 4137.8
     - 1394.0
     - 4138
     - 1394
     - 0.5406
     - 0.1821

Per decision divides by the 7,655 decisions that the bench counts in its own
window of cycles 3,001 to 11,616. That window is one edge longer than the
power window, because the bench counts cycles of 8.695 ns and its clock
runs at 8.696 ns (a half period rounded to 1 ps). The simulation counts
8,384 samples and 7,687 output words (7,655 decisions and 32 energy words)
at the ports over the power window.

.. list-table:: SRAM accesses against the least
   :header-rows: 1

   * - Accesses
     - Window
     - Rate
     - Least in window
     - Least
     - Excess at A_CLK (mW)
   * - FIFO pair, writes
     - 8385
     - 1.000 per sample
     - 2795
     - 1/3 per sample
     - 5.972
   * - FIFO pair, reads
     - 2742
     - 0.358 per decision
     - 2552
     - 1/3 per decision
     - 0.175
   * - Coefficient word, writes
     - 137
     - 0.0179 per decision
     - 120
     - 1 per switch, 1/64 per decision with full chunks
     - 0.093
   * - Coefficient word, reads
     - 137
     - 0.0179 per decision
     - 120
     - 1 per switch, 1/64 per decision with full chunks
     - 0.080

The excess column prices the accesses above the least at the Liberty's
``A_CLK`` energy of a write (80.0 pJ) or a read (68.9 pJ). Each chunk
writes the coefficient word back once and reads the next one once, which is
the least per switch. The 1/64 per decision holds only for full chunks, and
the last chunk of every burst is shorter, so the coefficient rows' excess is
not an access that the SRAMs could save.

.. list-table:: SRAM clock-pin power, independent pins against exact counts
   :header-rows: 1

   * - SRAM
     - Sign-off power (mW)
     - A_CLK part, sign-off (mW)
     - A_CLK part, exact counts (mW)
     - Power with exact counts (mW)
     - A_CLK part, gated rule, sign-off (mW)
     - A_CLK part, gated rule, exact counts (mW)
   * - u_equalizer.u_coef_store.u_c0
     - 0.346
     - 0.291
     - 0.312
     - 0.367
     - 0.010
     - 0.272
   * - u_equalizer.u_coef_store.u_c1
     - 0.351
     - 0.291
     - 0.312
     - 0.371
     - 0.010
     - 0.272
   * - u_equalizer.u_coef_store.u_c2
     - 0.344
     - 0.291
     - 0.312
     - 0.365
     - 0.010
     - 0.272
   * - u_equalizer.u_coef_store.u_c3
     - 0.331
     - 0.291
     - 0.312
     - 0.351
     - 0.010
     - 0.272
   * - u_equalizer.u_coef_store.u_c4
     - 0.346
     - 0.291
     - 0.312
     - 0.366
     - 0.010
     - 0.272
   * - u_sample_fifo.u_f0
     - 5.485
     - 4.513
     - 5.791
     - 6.763
     - 3.438
     - 5.776
   * - u_sample_fifo.u_f1
     - 5.378
     - 4.454
     - 5.717
     - 6.641
     - 3.349
     - 5.702
   * - all seven
     - 12.580
     - 10.423
     - 13.066
     - 15.224
     - 6.838
     - 12.841

Sign-off takes the ``A_CLK`` energy of each state of ``A_MEN``, ``A_WEN``
and ``A_REN`` with the three pins as independent. With ``A_REN = ~write``
that gives a write the probability P(``A_MEN``) P(``A_WEN``)^2 where the
counts give P(``A_WEN``). We checked the reconstruction of sign-off's
``A_CLK`` part on F0 in OpenSTA with the Liberty alone (4.513 mW, and
3.438 mW with the probabilities of the other rule). The exact column
replaces only the ``A_CLK`` part; the other pins stay as sign-off gives
them.

.. list-table:: Clock gates, totals
   :header-rows: 1

   * - Gates
     - Groups
     - Cells
     - Saves (uW)
     - Costs (uW)
     - Net (uW)
   * - All gates
     - 305
     - 594
     - 10161.7
     - 3562.7
     - 6599.0
   * - Net benefit below zero
     - 28
     - 100
     - 380.2
     - 889.8
     - -509.6
   * - Enable duty above 0.8
     - 21
     - 82
     - 252.2
     - 732.9
     - -480.7
   * - Equal enable duty and toggles in one unit, different gates (6 sets)
     - 72
     - 261
     - 2763.2
     - 1390.2
     - 1373.0
   * - Equal enable duty and toggles in one unit, copies of one generate loop (11 sets)
     - 52
     - 59
     - 1488.0
     - 292.6
     - 1195.4
   * - Equal enable duty and toggles in one unit, idle in the window (4 sets)
     - 56
     - 71
     - 1718.9
     - 428.9
     - 1290.0

.. list-table:: Different gates with equal enable duty and toggle rate in one unit
   :header-rows: 1

   * - Unit
     - Enable duty
     - Gates
     - Registers
     - Gate cells
     - Latches (uW)
   * - u_equalizer.u_ffe
     - 0.8887
     - u_partial_gate.u_cell, u_product_gate.u_cell
     - 175
     - 23
     - 104.1
   * - u_equalizer.u_fbf_slicer
     - 0.9046
     - u_decision_gate.u_cell, u_history_gate.u_cell
     - 48
     - 6
     - 27.0
   * - u_sequencer
     - 0.01579
     - u_choose_gate.u_cell, u_next_gate.u_cell
     - 85
     - 15
     - 28.4
   * - u_sequencer
     - 0.0002322
     - g_context[N].u_current_data_gate.u_cell x16, g_context[N].u_current_wait_gate.u_cell x16
     - 480
     - 100
     - 172.1
   * - u_sequencer
     - 0.0001161
     - g_context[N].u_pending_data_gate.u_cell x16, g_context[N].u_pending_wait_gate.u_cell x16
     - 480
     - 105
     - 180.8
   * - u_sequencer
     - 0.0159
     - u_live_gate.u_cell, u_write_back_gate.u_cell
     - 57
     - 12
     - 22.9

.. list-table:: Clock gates, the 20 of lowest net benefit
   :header-rows: 1

   * - Gate
     - Copies
     - Registers
     - Enable duty
     - Clock duty
     - Saves (uW)
     - Latches (uW)
     - Tree above (uW)
     - Net (uW)
     - Gated tree (uW)
   * - u_equalizer.u_ffe.u_product_gate.u_cell
     - 12
     - 98
     - 0.8887
     - 0.8887
     - 26.8
     - 52.7
     - 56.9
     - -82.8
     - 153.4
   * - u_equalizer.u_ffe.u_line_gate.u_cell
     - 12
     - 147
     - 0.9364
     - 0.9364
     - 23.0
     - 55.0
     - 46.9
     - -78.9
     - 243.3
   * - u_equalizer.u_ffe.u_partial_gate.u_cell
     - 11
     - 77
     - 0.8887
     - 0.8887
     - 21.1
     - 51.5
     - 48.1
     - -78.5
     - 153.4
   * - u_equalizer.u_lms.u_error_gate.u_cell
     - 10
     - 106
     - 0.8887
     - 0.8887
     - 29.0
     - 45.8
     - 41.2
     - -58.0
     - 211.5
   * - u_equalizer.u_fbf_slicer.u_decided_gate.u_cell
     - 8
     - 69
     - 0.8887
     - 0.8887
     - 18.9
     - 36.6
     - 29.2
     - -46.9
     - 104.3
   * - u_equalizer.u_fbf_slicer.u_history_gate.u_cell
     - 5
     - 28
     - 0.9046
     - 0.9046
     - 6.6
     - 22.4
     - 14.6
     - -30.4
     - 35.0
   * - u_sequencer.u_step_gate.u_cell
     - 4
     - 13
     - 0.9364
     - 0.9364
     - 2.0
     - 18.1
     - 12.7
     - -28.8
     - 29.6
   * - u_decision_out.u_term_gate.u_cell
     - 3
     - 21
     - 0.8887
     - 0.8887
     - 5.7
     - 12.9
     - 11.1
     - -18.3
     - 24.0
   * - u_equalizer.u_fbf_slicer.u_advance_gate.u_cell
     - 1
     - 2
     - 1.0000
     - 1.0000
     - 0.0
     - 4.7
     - 3.6
     - -8.2
     - 0.0
   * - u_equalizer.u_lms.u_advance_gate.u_cell
     - 1
     - 1
     - 1.0000
     - 1.0000
     - 0.0
     - 4.1
     - 4.1
     - -8.2
     - 0.0
   * - u_equalizer.u_fbf_slicer.u_multiple_gate.u_cell
     - 2
     - 136
     - 0.9169
     - 0.9169
     - 27.8
     - 9.0
     - 26.8
     - -8.0
     - 188.7
   * - u_equalizer.u_coef_store.g_capture[2].u_capture_gate.u_cell
     - 6
     - 32
     - 0.0000
     - 0.0000
     - 78.7
     - 10.3
     - 75.9
     - -7.5
     - 0.0
   * - u_equalizer.u_ffe.u_valid_gate.u_cell
     - 1
     - 3
     - 1.0000
     - 1.0000
     - 0.0
     - 4.4
     - 2.8
     - -7.2
     - 4.8
   * - u_sample_fifo.u_buffer_gate.u_cell
     - 1
     - 8
     - 0.9573
     - 0.9573
     - 0.8
     - 4.6
     - 2.9
     - -6.7
     - 9.7
   * - u_sequencer.u_choose_gate.u_cell
     - 5
     - 11
     - 0.0158
     - 0.0158
     - 26.6
     - 9.4
     - 23.3
     - -6.1
     - 0.4
   * - u_decision_out.u_pending_gate.u_cell
     - 1
     - 1
     - 0.0074
     - 0.0074
     - 2.4
     - 1.8
     - 5.3
     - -4.7
     - 0.0
   * - u_equalizer.u_lms.g_feedback_gate[2].u_feedback_gate.u_cell
     - 1
     - 24
     - 0.8974
     - 0.8974
     - 6.1
     - 5.3
     - 5.0
     - -4.2
     - 31.8
   * - u_sequencer.u_first_gate.u_cell
     - 1
     - 1
     - 0.0034
     - 0.0034
     - 2.5
     - 1.7
     - 4.8
     - -4.1
     - 0.0
   * - u_equalizer.u_lms.g_feedback_gate[3].u_feedback_gate.u_cell
     - 1
     - 24
     - 0.8938
     - 0.8938
     - 6.3
     - 5.3
     - 5.0
     - -4.0
     - 29.2
   * - u_equalizer.u_lms.g_feedback_gate[4].u_feedback_gate.u_cell
     - 1
     - 24
     - 0.8902
     - 0.8902
     - 6.5
     - 5.2
     - 5.0
     - -3.7
     - 26.7

The free tree has 313 buffers and takes 4.644 mW. Of that, 2.223 mW (with
leakage) serves the gate copies: 10 buffers lie below one gate group alone,
and the rest is the share of the buffers that drive copies. The 289 copies
beyond the first of each group take 0.686 mW in their latches. No group's
copies differ in enable duty, and no SRAM clock lies below a gate.

What the breakdown shows
------------------------

The largest items that release 1.2 can recover, as measured on 1.1:

- FIFO writes. F0 and F1 take one write per sample (8,385 writes for 8,384
  samples) where one write per three samples is the least, because a sample
  is written alone into its lane. The 5,590 writes above the least take
  5.97 mW of ``A_CLK`` energy by the counts. Sign-off shows the two FIFO
  SRAMs at 10.86 mW in all.
- Sign-off's SRAM figure itself. The independence of the pins puts the
  seven SRAMs' ``A_CLK`` power at 10.42 mW where the counts give 13.07 mW.
  With ``A_REN = enable & ~write`` and the same accesses, sign-off would
  show 6.84 mW and the counts 12.84 mW. That change of the wrapper alone
  would therefore lower sign-off's workload figure by about 3.6 mW, of which
  0.22 mW is energy (the idle state without ``A_REN``) and the rest is the
  independence error. A change that touches the SRAM enables must be judged
  by the exact column beside sign-off's figure.
- The free tree. Its 4.64 mW is 11.3% of the total, and 2.22 mW of it drives
  the 594 gate cells.
- Gate copies. The 289 copies beyond the first cost 0.69 mW in latches, and
  each adds a sink to the free tree.
- Gates of high duty. The 21 groups (82 cells) with an enable duty above
  0.8 save 0.25 mW and cost 0.73 mW, so they lose 0.48 mW. The 28 groups
  with a negative net benefit lose 0.51 mW. Without these gates their gated
  trees (1.67 mW for the 21) would run in every cycle, about 0.18 mW more by
  their duty, which the net benefit leaves out.
- Gates to merge. Six sets of different gates have equal enable duty and
  toggle rate within one unit: the FFE's product and partial gates (23
  cells, 0.10 mW of latches), the slicer's decision and history gates, the
  sequencer's choose and next, live and write-back gates, and each
  channel's current data and wait gates and pending data and wait gates.

Limits
------

- Savings count the register's own ``CLK`` internal energy at one slew. The
  clock pin's capacitance is switched by the driving buffer and stays in the
  tree, and the gated tree is not in the net benefit, so the savings are
  low by both.
- Shares of tree buffers are taken by load count, not by capacitance.
- The merge candidates are found by equal duty and toggle rate alone. The
  enable logic was not compared, and sets of one generate loop (per channel
  or per entry) and gates idle in the window are listed apart in the
  breakdown, not as candidates.
- The wrapper rule ``A_REN = enable & ~write`` has no build yet. Its
  detection was run only on probabilities by hand and in the failure case
  that fits neither rule.
- The check that the groups add up to the table can fail only on a fault
  of the script, since the groups are made from the table. It failed once
  while the script was written, when the data-path buffers fell in no
  group, and no input case shows it.
- The breakdown has no planted fault in the sign-off configuration, because
  a sign-off run empties the folder that it reads. ``make
  power-breakdown-cases`` edits five inputs instead: an instance row cut
  short, an activity line cut short, the window's end removed from the
  workload log, an ``A_REN`` probability that fits no rule and a write count
  seven below the activity's. Each failed with its message, in 31 s.
