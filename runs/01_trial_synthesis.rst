Trial synthesis and FFE_TAPS
============================

The first synthesis of the whole design, with six feed-forward taps, gave
54,281 cells (5,732 registers) against the plan's 32,000 placed cells. It ran
on the working copy of the RTL before the control units were committed, so its
figures name no commit; every later figure here does.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Plan
     - First synthesis, 6 taps
     - After the control rework, 6 taps
     - Commit 6914065, 4 taps
   * - ``dfe_ffe``
     - 15,000
     - 18,281
     - 18,372
     - 13,709
   * - ``dfe_sequencer``
     - 4,000
     - 16,756
     - 11,904
     - 11,921
   * - ``dfe_sample_fifo``
     - 1,500
     - 7,479
     - 6,285
     - 6,345
   * - ``dfe_lms``
     - 3,500
     - 4,155
     - 4,124
     - 3,784
   * - ``dfe_fbf_slicer``
     - 2,000
     - 2,074
     - 2,008
     - 3,790
   * - ``dfe_config``
     - 1,500
     - 1,976
     - 1,950
     - 1,911
   * - ``dfe_decision_out``
     - 300
     - 1,554
     - 1,567
     - 1,561
   * - ``dfe_coef_store``
     - 1,200
     - 1,467
     - 1,461
     - 1,362
   * - ``dfe_axil_slave``
     - 300
     - 220
     - 221
     - 219
   * - total
     -
     - 54,281
     - 49,527
     - 44,848

The sequencer and FIFO were four to five times their estimates. Their first
version kept every channel's pointer and claim arithmetic in full, 16 times
over, and compared claimed counts against lengths every cycle. The rework gave
each channel two burst slots with a current pointer and down-counters, computed
the FIFO pointer updates once for the channel concerned, and registered the
chosen channel a cycle ahead of the chunk parameters. That removed about 6,500
cells with the function unchanged (a lockstep comparison against the old pair
showed no difference before the selection stage was added). What remains is
real per-channel state: two slots of counters and descriptor fields for each
of 16 channels, 32 modem comparisons for the live-modem check, the prefetch
buffer and the write queues. The output stage holds 16 energy accumulators,
which the plan left out. The decision loop grew by 1,800 cells when the b1
multiples were made to update in parallel with b1 (commit 0855665), which
took the update path from -0.57 to -0.05 ns in synthesis.

``FFE_TAPS`` was then set from these counts. Each tap costs about 2,450 cells
in the FFE. With four taps, the value nearest the plan, synthesis of commit
6914065 gives 44,848 cells and its placement 49,674 placed cells, against
about 55,000 with six. The specification's planned size was corrected to about
50,000 placed cells; nothing was padded or cut. The locked planned size in the
sign-off limits (64,000) differs from the statement of work's 32,000 and is
listed as pending.
