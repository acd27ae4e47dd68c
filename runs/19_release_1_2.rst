Release 1.2 candidate
=====================

This record is kept as it stood for the candidate; run record "Release 1.2"
gives the fix of both failed items, the signed-off layout and the release
run.

The candidate for release 1.2 is commit 5473139. ``make place handoff`` and
then ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of it gave
SIGNOFF FAIL, 28 passed, with two items failed (69 minutes in all, with the
kit's extra DRC rules):

- electrical, port buffers: ``smp_channel[2]`` drives an AND-OR cell of the
  sample FIFO directly, beside its port buffer. The input buffers are placed
  at the first global placement, and a repair of this layout took that one
  load off the buffer. The earlier layouts of the same RTL (0b3fcb9) passed
  the check (19 of 19).
- faults, ``layout_targets_settings``: the planted fault's patch of the
  settings file no longer applied, because the settings around it changed.
  8c635a1 rewrites its context; the patch applies and the layout target
  check fails on it (``FAIL setting FLOORPLAN_KEEPOUT`` and ``FAIL setting
  MAX_ROUTING_LAYER``), but the faults check was not run again.

Every other check passed, and so did every script of the project's own::

    SCAN SHIFT PASS: 8 chains, 878 cycles, 1242 bits checked
    XCHECK PASS: no control output unknown from reset on
    109 passed, 0 failed
    PASS clock gating: 5639 of 5782 flops gated (97.5%), 143 ungated as allowed, 0 ungated otherwise, 0 clocks not traced
    PASS loop setup (func, slow corner): loop slack 1.109 ns, captured 8.695 ns after launch (period 8.695)
    6 passed, 0 failed

The release run (``--release``) was not made, and the record that the run
wrote was not committed, so ``runs/signoff.csv`` still holds 1.1's figures.
Release 1.1 stays the signed-off release. CI passed 11 of 11 steps on
5473139 (10 minutes).

An earlier layout of the same RTL, 0b3fcb9 (the outline's ties counted for 8
pins, the C4 corner's blockage a 200 um square), failed the layout target
check in the same run: its placed cells filled 57.16% of the free area,
over the band of 53.5% to 57.0%, and its faults check ran out of disk. The
outline now counts a tie cell for 3 tied pins, as placement shares them, and
that alone put the global route at 50 tracks; the corner's blockage up C4's
west side and 10% of Metal3 held back at global route instead of 15% gave 5
(run record "Clock tree of release 1.2" for the trials).

Before and after
----------------

Release 1.0 is the record of 42c5af4 and 1.1 that of fb20a69 (run records
"Release 1.0" and "Release 1.1"); 1.2 is the release commit. Timing is
sign-off's, in the functional mode unless named; tree figures come from the
project's clock report at the tree stage; power by group, unit and SRAM comes
from ``make power-breakdown`` on each sign-off build (run records "Power
breakdown" and "Power breakdown of release 1.2").

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (42c5af4)
     - 1.1 (fb20a69)
     - 1.2 candidate (5473139)
   * - Power: total, clock, registers, logic, SRAMs, leakage (mW)
     - 40.97, 5.46, 11.51, 11.41, 12.58, 0.04
     - 40.99, 7.89, 10.07, 10.44, 12.58, 0.04
     - 32.45, 5.30, 10.80, 10.60, 5.72, 0.04
   * - Power with each SRAM pin state counted at the clock edges (mW)
     - not computed
     - 43.64, of which SRAMs 15.23
     - 38.47, of which SRAMs 11.73
   * - Clock power: free tree, gates with copies, gated trees (mW)
     - not split
     - 4.64, 1.34, 1.91
     - 2.57, 0.84, 1.90
   * - Power by unit: FIFO (with F0, F1), FFE, LMS, slicer, sequencer, output (mW)
     - not split
     - 13.94 (10.86), 7.81, 2.96, 2.36, 1.99, 1.37
     - 9.34 (5.40), 7.71, 2.92, 2.30, 1.66, 1.38 (layout of 0b3fcb9)
   * - SRAM power at sign-off: F0, F1, each of C0 to C4 (mW)
     - not split
     - 5.48, 5.38, 0.33 to 0.35
     - 2.91, 2.50, 0.05 to 0.07
   * - FIFO SRAM writes per sample / reads per decision (workload)
     - 1.000 / not counted
     - 1.000 / 0.358
     - 0.669 / 0.358
   * - Coefficient word reads and writes per decision
     - not counted
     - 0.0179 each
     - 0.0180 each
   * - Clock gates, gate cells with copies
     - 181, not counted
     - 305, 594
     - 304, 379
   * - ``clk`` buffers and inverters, levels
     - 1,662, 11 to 14
     - 1,782, 11 to 14
     - 1,566, 6 to 11
   * - Register skew of ``clk``, slow corner: clock report / sign-off
     - 0.471 ns / not recorded
     - 0.152 / 0.205 ns
     - 0.200 / 0.302 ns
   * - Hold buffers of the repair after the tree
     - 562
     - 466
     - 252
   * - Cells after synthesis (sign-off's count)
     - 48,681
     - 42,306
     - 43,274
   * - Cells by unit (synthesis): sequencer, FFE, FIFO
     - 15,462, 13,724, 6,441
     - 14,314, 12,043, 4,510
     - 14,184, 11,829, 5,676
   * - Cells by unit: slicer, LMS, configuration, output, coefficient store, AXI
     - 3,843, 3,839, 1,968, 1,567, 1,335, 223
     - 3,184, 3,604, 1,449, 1,569, 1,303, 222
     - 3,177, 3,719, 1,440, 1,570, 1,308, 225
   * - Registers
     - 5,565
     - 5,430
     - 5,782
   * - Cells in the routed layout (spare cells and their ties aside)
     - 56,281
     - 52,050 (and 583)
     - 52,529 (and 594)
   * - Die
     - 1937.76 x 1474.20 um, 2,856,600 um2
     - 1894.56 x 1440.18 um, 2,728,500 um2
     - 1923.84 x 1462.86 um, 2,814,309 um2
   * - Utilization of the free area, floorplan / placed
     - 54.04% / 55.81%
     - 54.15% / 56.98% (spares another 0.60%)
     - 54.09% / 56.72% (spares another 0.58%)
   * - Setup, slow / typical / fast
     - +0.424 / +2.415 / +3.032 ns
     - +0.392 / +2.526 / +3.116 ns
     - +0.546 / +2.751 / +3.249 ns
   * - Hold, slow / typical / fast
     - +0.163 / +0.117 / +0.080 ns
     - +0.280 / +0.163 / +0.091 ns
     - +0.206 / +0.153 / +0.086 ns
   * - Shift setup, slow / typical / fast
     - +26.541 / +27.855 / +28.581 ns
     - +26.290 / +27.693 / +28.479 ns
     - +26.132 / +27.584 / +28.406 ns
   * - Shift hold, slow / typical / fast
     - +0.162 / +0.117 / +0.080 ns
     - +0.333 / +0.180 / +0.098 ns
     - +0.297 / +0.168 / +0.094 ns
   * - Decision loop
     - +1.231 ns
     - +1.014 ns
     - +1.109 ns
   * - Symbol rate, switch
     - 102.19 Msym/s, 5 cycles
     - 102.19 Msym/s, 5 cycles
     - 102.12 Msym/s, 5 cycles
   * - Static IR drop, VDD / VSS
     - 0.097% / 0.098%
     - 0.161% / 0.106%
     - 0.157% / 0.092%
   * - Global route overflow
     - 6 tracks
     - 10 tracks
     - 5 tracks
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - Coverage, lines / branches
     - 99.6% / 98.0%
     - 99.2% / 97.5%
     - 99.2% / 97.5% (99.6% / 98.7% with the extra benches)
   * - Mutants
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 by the design's own bench; 30 of 30 with the extra benches

What the figures say
--------------------

- Power at sign-off fell by 8.54 mW, 21%: the clock by 2.59 mW (the free
  tree with fewer gate copies and softer edges), the SRAMs by 6.86 mW. With
  each SRAM pin state counted at the clock edges the block falls by 5.17
  mW, 12%, of which the FIFO writes give about 3.5 mW (run record "Power
  breakdown of release 1.2").
- The registers take 0.73 mW more, most of it the FIFO's held samples.
- Synthesis grew by 968 cells for the held lane-0 samples, and the routed
  layout by 479, within this release's limit of 53,090.
- The decision loop keeps 1.109 ns against 1.014 ns in 1.1.

Not run or open
---------------

- The two failed items above, and with them the release run.
- Coverage and mutants are the sign-off's own figures; by the design's own
  bench they are as in 1.1, and the extra benches reach the rest.
- The timing correlation (``make correlation``) ran on the layout of 0b3fcb9,
  not on the candidate: its setup estimate at global route was up to 1.96 ns
  better than sign-off on paths into and out of the coefficient SRAMs, whose
  clocks now come from the taps, and its hold estimate up to 0.114 ns better
  on an AXI read-data register. Every such endpoint met sign-off. The
  margins were kept.

