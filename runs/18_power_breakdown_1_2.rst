Power breakdown of release 1.2
==============================

We ran ``make power-breakdown`` (the script of run record "Power breakdown")
on three sign-off builds of the workload, one for each step of the power
recovery:

- 1.1: the build of ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
  of fb20a69 (run record "Release 1.1").
- Gating and tree: the RTL of 99af022 (clock gates merged, the 1.1 sample
  FIFO) laid out with the flow of 0b3fcb9 (the tree, floorplan and global
  route settings of release 1.2), with sign-off's timing, clock and power
  checks. Its global route left 2 tracks.
- 1.2: the layout of 0b3fcb9, with the same checks (a working copy). The
  1.2 candidate, 5473139, differs from it by the outline's tie count and the
  C4 corner's blockage (run record "Release 1.2 candidate"), and its sign-off
  gives 32.453 mW, of which the clock 5.304 mW and the SRAMs 5.718 mW.

Each breakdown's groups add up to sign-off's total, and its SRAM access
counts agree with a simulation of the same window to within two accesses.
The 1.2 window is shorter (7,425 decisions against 7,655), because the
bench's window ends when the first channel runs out of samples.

Groups and units
----------------

.. list-table:: Power by group, workload (mW)
   :header-rows: 1

   * - Group
     - 1.1
     - Gating and tree
     - 1.2
   * - Clock, free tree
     - 4.644
     - 2.393
     - 2.663
   * - Clock, gates with their copies
     - 1.339
     - 0.751
     - 0.798
   * - Clock, gated trees
     - 1.908
     - 1.880
     - 1.809
   * - Registers
     - 10.068
     - 10.196
     - 10.817
   * - Logic
     - 10.415
     - 10.519
     - 10.599
   * - SRAMs
     - 12.578
     - 12.578
     - 5.716
   * - Leakage
     - 0.037
     - 0.038
     - 0.040
   * - Total (sign-off)
     - 40.989
     - 38.355
     - 32.441
   * - SRAMs with each pin state counted at the clock edges
     - 15.23
     - 15.22
     - 11.73
   * - Total with those SRAM figures
     - 43.64
     - 41.00
     - 38.46

.. list-table:: Power by unit, workload (mW)
   :header-rows: 1

   * - Unit
     - 1.1
     - Gating and tree
     - 1.2
   * - ``u_sample_fifo`` (of which SRAMs)
     - 13.940 (10.862)
     - 13.864 (10.862)
     - 9.339 (5.402)
   * - ``u_equalizer.u_ffe``
     - 7.811
     - 7.813
     - 7.705
   * - ``u_equalizer.u_lms``
     - 2.964
     - 2.857
     - 2.923
   * - ``u_equalizer.u_fbf_slicer``
     - 2.364
     - 2.307
     - 2.301
   * - ``u_sequencer``
     - 1.991
     - 1.620
     - 1.658
   * - ``u_equalizer.u_coef_store`` (of which SRAMs)
     - 1.789 (1.715)
     - 1.786 (1.715)
     - 0.383 (0.313)
   * - ``u_decision_out``
     - 1.367
     - not read
     - 1.383
   * - clock tree (buffers on clock nets)
     - 6.553
     - not read
     - 4.304
   * - repair buffers
     - 1.997
     - not read
     - 2.085

SRAM accesses
-------------

.. list-table::
   :header-rows: 1

   * - Accesses on the workload
     - 1.1
     - 1.2
     - Least the architecture needs
   * - FIFO writes per sample
     - 1.000
     - 0.669
     - 1/3
   * - FIFO reads per decision
     - 0.358
     - 0.358
     - 1/3
   * - Coefficient word writes and reads per decision, each
     - 0.0179
     - 0.0180
     - 1 per switch, 1/64 with full chunks
   * - F0, F1 at sign-off (mW)
     - 5.48, 5.38
     - 2.91, 2.50
     -
   * - F0, F1 with each pin state counted (mW)
     - 6.76, 6.64 (the gating build)
     - 5.28, 4.82
     -

Sign-off prices an SRAM access by the Liberty's conditions on ``A_MEN``,
``A_WEN`` and ``A_REN`` with the pins taken as independent. In 1.1
``A_REN`` was high in every cycle without a write; 1.2 raises it only for a
read. With the 1.2 accesses, sign-off would give the SRAMs' ``A_CLK`` pins
8.31 mW under the 1.1 rule and gives 3.99 mW under the new one, where the
count of each state gives 10.01 and 10.25 mW. So sign-off's SRAM figure fell
by 6.86 mW, of which about 3.5 mW comes from fewer writes and the rest from
how sign-off treats the new enables. The excess of the FIFO writes over one
per three samples is now 3.07 mW at the SRAM's write energy, against 5.97 mW
in 1.1.

Each change
-----------

.. list-table::
   :header-rows: 1

   * - Change
     - Placed cells (change)
     - Sign-off total (change)
     - Counted total (change)
     - Per 1,000 cells added
   * - gating and tree
     - 50,625 (-1,425)
     - 38.355 mW (-2.634)
     - 41.00 mW (-2.64)
     - cells fall
   * - sample FIFO lane-0 holding
     - 52,340 (+1,715)
     - 32.441 mW (-5.914)
     - 38.46 mW (-2.54)
     - 3.45 mW at sign-off, 1.48 mW counted

The FIFO change also raised its unit's register power from 2.12 to 2.85 mW:
the 320 held-sample registers take the arrival sample on their data pins in
every cycle, and the 16 flag gates each gate a single register and cost more
than they save (the gate table below).

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - Gates
     - 1.1
     - 1.2
   * - Gate groups, gate cells
     - 305, 594
     - 304, 358
   * - Saved, cost, net (uW)
     - 10,160, 3,560, 6,600
     - 10,906, 2,218, 8,688
   * - Groups with net benefit below zero (net uW)
     - 28 (-510)
     - 37 (-254)
   * - Groups with enable duty above 0.8 (net uW)
     - 21 (-480)
     - 19 (-74)
   * - Free-tree power that serves gate copies (mW)
     - 2.22
     - 1.42

The groups below zero in 1.2 are the equalizer's datapath gates with duty
0.89 to 0.94, which save about what their latches cost and would need 28 to
147 hold multiplexers each to go, and single-register gates of the FIFO's
held flags, the sequencer and the decision output. None was removed in this
release.

On the release layout
---------------------

``make power-breakdown`` on the build of the record run of release 1.2
(529da05, clean clone; run record "Release 1.2") gives the figures that the
release's tables quote. Its layout is that of the candidate 5473139 with two
port buffers and the ECO's hold changes, and its breakdown differs from the
candidate's by 0.001 mW in the logic and in the decision output.

.. list-table:: Release 1.2, workload (mW)
   :header-rows: 1

   * - Group or unit
     - Power
   * - Total (sign-off)
     - 32.453
   * - Clock: free tree, gates with copies, gated trees
     - 2.568, 0.836, 1.899
   * - Registers, logic, SRAMs, leakage
     - 10.799, 10.595, 5.716, 0.040
   * - SRAMs with each pin state counted; total with those
     - 11.732; 38.47
   * - ``u_sample_fifo`` (of which SRAMs F0, F1)
     - 9.321 (2.905, 2.498)
   * - ``u_equalizer.u_ffe``, ``u_lms``, ``u_fbf_slicer``
     - 7.658, 2.889, 2.315
   * - ``u_sequencer``, ``u_decision_out``, ``u_equalizer.u_coef_store``
     - 1.679, 1.349, 0.391
   * - Clock tree buffers, repair buffers
     - 4.357, 2.187
   * - Gate groups and cells; saved, cost, net (uW)
     - 304 and 379; 10,892, 2,224, 8,668
   * - FIFO writes per sample, reads per decision; coefficient word accesses per decision
     - 0.669, 0.358; 0.0180 each
