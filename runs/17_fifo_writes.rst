Sample FIFO writes
==================

The power check of release 1.1 puts 10.86 of the workload's 40.99 mW into
the two sample FIFO SRAMs (F0 5.48 mW, F1 5.38 mW, run record "Release
1.1"). Release 1.1 writes every sample on its own as a masked write into its
lane, and by the SRAM's Liberty a write costs the same internal energy
whatever its mask (80.0 pJ at ``A_CLK``, against 68.9 pJ for a read). The
wrapper also drove ``A_REN`` high in every cycle that was not a write, idle
ones included.

We now hold lanes 0 and 1 of each channel's current word in registers and
write the word once, when its lane 2 sample arrives (specification, section
Sample FIFO). A partial word is flushed only for a chunk that needs its
samples, and the sequencer takes a two-sample margin for held samples and a
rule for a burst with another behind it, so that flushes stay rare. Each
SRAM enable pin is now high only for its own access. Function, ports, cycle
timing and results are unchanged.

Accesses
--------

The counts come from the workload run of the locked bench with
``tests/monitor/fifo_access_monitor.sv`` bound into the top (``make
fifo-access``), on the RTL of fb20a69 (1.1) and of this branch at 67eba1b.
A write is an enabled cycle with ``A_WEN`` high, a read an enabled cycle
without it. The window is the one that the run's figures name and that the
power check reads (26,094 to 101,001 ns for 1.1, 26,094 to 96,523 ns here).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (fb20a69)
     - This branch
   * - Writes per sample, whole run (11,264 samples)
     - 1.000
     - 0.347
   * - Reads per sample, whole run
     - 0.358
     - 0.358
   * - Writes per decision, window
     - 1.095
     - 0.384
   * - Reads per decision, window
     - 0.358
     - 0.358
   * - F0 enabled / ``A_WEN`` high / ``A_REN`` high, share of window cycles
     - 65.0% / 49.3% / 50.7%
     - 35.0% / 18.1% / 16.9%
   * - F1 enabled / ``A_WEN`` high / ``A_REN`` high, share of window cycles
     - 64.2% / 48.0% / 52.0%
     - 31.0% / 16.0% / 15.0%
   * - Symbol rate (FIGURE ``symbol_rate_msps``)
     - 102.19 Msym/s
     - 102.07 Msym/s
   * - Switch (FIGURE ``switch_cycles``)
     - 5
     - 5

A debug monitor on the same run and RTL, not committed, splits the 3,904 writes into 3,689
word writes that carry held lanes, 131 flushes and 84 writes of a lone
sample. The first version flushed whenever a chunk had its samples without
the margin of 8, which gave 0.52 writes a sample over the whole run, because on the workload a
channel often waits just above its chunk's need and at a burst's end the
next burst's samples were flushed one by one. The two-sample margin and the
burst-behind rule took that to 0.35. A channel that sends in every cycle
kept one queue entry waiting for good after a read met a write, and then
wrote every sample alone; a channel now holds samples as long as no queued
entry of it still has to read its held lanes.

Reads do not change: the feeder reads the same words. The 1.1 run's window
ends 4,478 ns later because the window closes when the first channel runs
out of samples, and the rate is 0.12% lower, within the 2% allowed.

Power
-----

The power figures of this change come from the sign-off power check, which
has not been run on this branch.

.. list-table::
   :header-rows: 1

   * - Power (workload)
     - 1.1 (fb20a69)
     - This branch
   * - F0, F1 (mW)
     - 5.48, 5.38
     - not yet measured
   * - Total, clock (mW)
     - 40.99, 7.89
     - not yet measured
   * - Saved per 1,000 cells added (mW)
     -
     - not yet measured

Cells
-----

Synthesis with the project's script (``make synth``, 8 threads), of fb20a69
(``build/synth/units.txt`` of the recorded 1.1 clone) and of 67eba1b:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells / registers, 1.1
     - Cells / registers, this branch
     - Change in cells
   * - ``dfe_sample_fifo``
     - 4,510 / 1,054
     - 6,666 / 1,750
     - +2,156
   * - ``dfe_sequencer``
     - 14,314 / 2,293
     - 14,481 / 2,293
     - +167
   * - ``dfe_ffe``
     - 12,043 / 325
     - 11,899 / 325
     - -144
   * - other units and top
     - 11,446 / 1,758
     - 11,450 / 1,758
     - +4
   * - total
     - 42,313 / 5,430
     - 44,496 / 6,126
     - +2,183 (+5.2%)

The FIFO's 696 new registers are the 640 held sample bits, 32 held flags,
16 lane flags of the queue entries and 8 flush registers. About 400 cells
select the held lanes of the written channel for each SRAM (an 8:1 select
of 40 bits, which synthesis builds from AND-OR gates), and the rest is the
per-channel flag logic, the flush pick, the write address and data
selection and buffers for the arrival sample, which now loads 640 more
registers. Merging the lane selection with the new sample saved 36 cells.
The sequencer's 167 are the sixteen comparators of the two-sample margin and
the burst-behind rule. The FFE did not change, so its 144 cells are the run
to run movement of synthesis.

This is more than the whole release may add: 2% of 1.1's 52,050 placed
cells is about 1,040, and the synthesis count alone rises by 2,183. The
target is missed by this change; it stays open with the figure above
(placement not run).

Timing at synthesis
-------------------

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - 1.1 (fb20a69)
     - This branch
   * - Worst ``clk`` path, ideal (``results.txt``)
     - -0.787
     - -0.722
   * - First path of ``loop.txt``
     - -0.627
     - -0.368
   * - First path of the layout estimate (``estimate.txt``)
     - +0.184
     - +0.242

The worst paths lie in the LMS, the FFE and the slicer, which this change
does not touch, and both moves are within the band that run record "Area
recovery: sample FIFO, decision output and control" gives for synthesis
noise. The first path of ``loop.txt`` is negative in both, before any
repair. The worst path that ends in the FIFO was not read out.

Tests
-----

- The locked bench, coverage and mutants with both extra benches
  (``signoff run ... --only lock,design,bench,coverage,mutants``) at 67eba1b:
  every run passes, lines 99.2% and branches 97.6% (1.1: 99.2% and 97.5%),
  mutants 30 of 30 and 20 of 20 (the design's own bench alone: 96.7% and
  100%). No mutant survived; one in the FIFO's boundary register was set
  aside by the sign-off's rule for changes that reach only a RAM's idle pins.
- The held-lane bench ``tests/bench/dfe_fifo_hold_tb.sv`` runs a chunk
  start, a burst end (with and without a burst behind), an overflow, a
  disable, a reset and a scan shift with lanes held, and passes. A paced
  chunk's first decision comes 20 or 21 cycles after its last sample when
  that sample is held, against 19 when it is not.
- ``make fifo-hold-cases`` applies each one-line fault under
  ``tests/cases/fifo_hold_*.patch`` to a copy of the RTL and sees the runs
  it names fail: no flush for a chunk with its samples (chunk start, 98
  cycles against a limit of 36), no flush at a burst end (59 cycles), held
  flags kept at an empty (overflow and disable, by the FIFO's checks), held
  flags kept through a reset (by the FIFO's checks) and SRAMs enabled during
  a shift (by the SRAM wrapper's check).
- ``make xcheck-rtl`` passes.

Open and weak
-------------

- Cells: the change adds 2,183 synthesis cells against a release budget of
  about 1,040 placed cells, and was not placed.
- Power: no sign-off power run yet. The coefficient store shares the SRAM
  wrapper, so its ``A_REN`` is now low on idle cycles too; that was not
  counted.
- The bounded comparison of the FIFO's read side with its 1.1 version was
  not written or run.
- The overflow, disable and reset runs see a wrong held state only through
  the FIFO's own checks; the ports do not show it, because stale lanes land
  in positions that no chunk reads. The scan run sees an SRAM enabled during
  a shift only through the wrapper's check, and only if the feeder has an
  access in the cycles before the reset takes effect.
- The burst-behind rule is tested by the workload, not by a run of its own,
  and no fault in it was seeded.
- A waiting chunk of a channel with held samples and no margin is flushed
  once per new sample until it is chosen, so a long wait costs writes.
