Sample FIFO writes
==================

The power check of release 1.1 puts 10.86 of the workload's 40.99 mW into
the two sample FIFO SRAMs (F0 5.48 mW, F1 5.38 mW, run record "Release
1.1"). Release 1.1 writes every sample on its own as a masked write into its
lane, and by the SRAM's Liberty a write costs the same internal energy
whatever its mask (80.0 pJ at ``A_CLK``, against 68.9 pJ for a read). The
wrapper also drove ``A_REN`` high in every cycle that was not a write, idle
ones included.

We first held lanes 0 and 1 of each channel's word and wrote each word once.
That cost too many cells, so the version taken holds lane 0 only and writes
it together with the lane 1 sample (specification, section Sample FIFO).
Each SRAM enable pin is now high only for its own access. Function, ports,
cycle timing and results are unchanged.

First attempt: lanes 0 and 1 held
---------------------------------

At 67eba1b the FIFO held 16 x 40 bits and wrote 0.347 times per sample on the
workload, with every bench run, coverage (99.2% and 97.6%) and mutants (30 of
30, 20 of 20) passing. Synthesis gave 44,496 cells against 42,313 for 1.1
(``dfe_sample_fifo`` 6,666 cells and 1,750 registers against 4,510 and
1,054, the sequencer 167 more for the two-sample margin). A layout trial of
it placed 51,027 cells against 48,486 for 1.1, and timing repair added about
450 buffers, which would end near 54,300 routed cells against the release's
limit of 53,090 (1.1's 52,050 plus 2%). Global routing overflowed 44 tracks
against 13 without the change. It was not kept.

Lane 0 held
-----------

The counts come from the workload run of the locked bench with
``tests/monitor/fifo_access_monitor.sv`` bound into the top (``make
fifo-access``), on fb20a69 (1.1) and on c517ae2. A write is an enabled cycle
with ``A_WEN`` high, a read an enabled cycle without it. The window is the
one that the run's figures name and that the power check reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (fb20a69)
     - Two lanes (67eba1b)
     - Lane 0 (c517ae2)
   * - Writes per sample, whole run (11,264 samples)
     - 1.000
     - 0.347
     - 0.671
   * - Writes per decision, window
     - 1.095
     - 0.384
     - 0.748
   * - Reads per decision, window
     - 0.358
     - 0.358
     - 0.358
   * - Symbol rate (FIGURE ``symbol_rate_msps``)
     - 102.19 Msym/s
     - 102.07 Msym/s
     - 102.12 Msym/s
   * - Switch (FIGURE ``switch_cycles``)
     - 5
     - 5
     - 5

The ideal is two writes per word, 0.667 per sample. The rest are flushes
and lane 0 samples written alone while their channel had a queued entry.

Cells
-----

Synthesis with the project's script (``make synth``, 8 threads). Synthesis
moves untouched units by up to about 100 cells from one netlist to the next
(the sequencer gave 14,221 to 14,365 on one RTL).

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.1 (fb20a69)
     - Two lanes (67eba1b)
     - Lane 0 (c517ae2)
   * - ``dfe_sample_fifo``, cells / registers
     - 4,510 / 1,054
     - 6,666 / 1,750
     - 5,645 / 1,406
   * - ``dfe_sequencer``
     - 14,314
     - 14,481
     - 14,351
   * - other units and top
     - 23,489
     - 23,349
     - 23,374
   * - total, cells / registers
     - 42,313 / 5,430
     - 44,496 / 6,126
     - 43,370 / 5,782

The FIFO's 352 new registers are the 320 held sample bits, 16 flags, 8 queue
flags and 8 flush registers. Removing the held samples and their select from
a copy gave 5,050 cells, so those cost 614 (320 registers and about 290 cells
of 8:1 select into lane 0 of each SRAM and buffering). The remaining 540 are
the 32 other registers, 33 clock gates and about 475 cells of flag, gate,
flush and write control. The sequencer's exact-count comparators replace the
two-sample margin and add nothing beyond synthesis noise.

The target of about 5,300 cells for the FIFO is missed by 345. Three
attempts on the lane 0 design were made:

- holding only with no queued entry and one gate for flag and sample: 5,734
  to 5,664;
- clearing the flag at the channel's next store, which drops a per-channel
  decode of the written channel: 5,645 (kept, with the sample's own gate);
- no reset on the held samples: 5,632, within synthesis noise, because the
  reset AND is shared by 16 registers a bit, so it was not kept.

The total is 1,057 cells (2.5%) above 1.1 after synthesis. In the layout of
0b3fcb9 the unit has 5,676 cells at synthesis (43,281 in all), and the routed
layout holds 1,715 cells more than the same flow gives the gating change
alone (52,340 against 50,625), within the release's limit of 53,090. The two
lanes' version placed 51,027 cells in a trial of the 1.1 flow, against 48,486
for 1.1, so it would have ended near 54,300 routed, over the limit, and it
was not kept.

Power
-----

From ``make power-breakdown`` on sign-off builds (run record "Power
breakdown of release 1.2"): the gating change with the 1.2 flow and the 1.1
FIFO, against the layout of 0b3fcb9 with the lane-0 FIFO (the 1.2
candidate, 5473139, holds 52,529 cells and takes 32.453 mW).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 FIFO
     - Lane 0
   * - F0, F1 at sign-off (mW)
     - 5.48, 5.38
     - 2.91, 2.50
   * - F0, F1 with each pin state counted at the clock edges (mW)
     - 6.76, 6.64
     - 5.28, 4.82
   * - FIFO registers (mW)
     - 2.12
     - 2.85
   * - FIFO unit, with its SRAMs (mW)
     - 13.86
     - 9.34
   * - Block total at sign-off / with the SRAM states counted (mW)
     - 38.355 / 41.00
     - 32.441 / 38.46
   * - Placed cells
     - 50,625
     - 52,340

The change saves 5.91 mW at sign-off for 1,715 placed cells, 3.45 mW per
1,000 cells added, and 2.54 mW with the SRAM pin states counted, 1.48 mW per
1,000 cells. The difference is sign-off's treatment of the enables: it takes
``A_MEN``, ``A_WEN`` and ``A_REN`` as independent, and the new wrapper
raises ``A_REN`` only for a read. The FIFO's own registers take 0.73 mW more,
because the 320 held-sample registers see the arrival sample on their data
pins in every cycle.

Timing at synthesis
-------------------

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - 1.1 (fb20a69)
     - Two lanes (67eba1b)
     - Lane 0 (c517ae2)
   * - Worst ``clk`` path, ideal (``results.txt``)
     - -0.787
     - -0.722
     - -0.581
   * - First path of ``loop.txt``
     - -0.627
     - -0.368
     - -0.519
   * - First path of the layout estimate (``estimate.txt``)
     - +0.184
     - +0.242
     - +0.164

The worst paths lie in the FFE and the slicer, which this change does not
touch. Against the two-lane version the ideal worst path is better and the
loop and estimate paths are worse by 0.15 and 0.08 ns. The worst path that
ends in the FIFO was not read out.

Review findings
---------------

The design review of the first plan (R1 to R10) was read against the lane 0
design. Each row gives what was changed and what covers it.

.. list-table::
   :header-rows: 1

   * - Finding
     - Change
     - Covered by
   * - R1, a registered flush whose channel stops holding
     - The flush register reloads in every cycle in which it is set, and a
       flush writes only if its channel still holds a sample, with that
       cycle's flag, sample and address (already so in the RTL; the
       specification now says it).
     - Assertions that a flush writes the held lane and never an empty
       mask; run ``flush_race`` (a burst end on lane 0 on F0 after a
       channel that sends in every cycle); ``make fifo-hold-events``
       requires a dropped registered flush in run ``queue_edge`` (2 seen);
       fault case ``fifo_hold_flush_race`` fails ``chunk_start`` and
       ``burst_end``
   * - R2, a lost-mark drop empties the channel
     - The specification limits emptying to a disable, an overflow and a
       wrong-length mark, and states that a drop leaves pointers, held
       sample and queue as they are. The RTL already did so.
     - Run ``lost_mark``: burst A ends on a held lane 0 sample while its
       last chunk waits behind a stalled output, B's mark is lost, C's mark
       drops it; A and C are exact and ``CNT_FRAMING`` counts one
   * - R3, history of a burst's first chunk
     - The specification cites section "Bursts, chunks and the coefficient
       word": the first chunk takes its history as zero, and no sample
       ahead of a burst's first stored sample is read.
     - ``make fifo-hold-events`` runs every held-lane run in four states
       with the SRAMs starting at X (first burst after ``rst_n``, after an
       enable and after a dropped burst); all pass bit-exact
   * - R4, the hold decision at the edge a queued entry is written
     - Holding needs no queued entry of the channel before the edge, and the
       flag clears at the channel's next store.
     - Assertions that no sample is held while its channel has a queued
       entry and that a flag is never set and cleared at one edge; fault
       case ``fifo_hold_queue_edge`` fails ``queue_edge`` and
       ``lost_mark``; the event (a lane 0 sample arriving as its channel's
       last entry is written) is seen in run ``lost_mark`` only, once
   * - R5, no bound on the flush wait
     - Not changed.
     - Open, below
   * - R6, flushes of samples the chunk does not read
     - The sequencer requests a flush only when the chunk has exactly its
       samples, or its burst is complete and the burst behind has claimed
       none.
     - Runs ``chunk_start`` and ``burst_end`` (start within 36 cycles);
       writes per sample above
   * - R7, margin and stages
     - The specification gives the boundary register, counts a sample as
       claimed at the edge at which it is held, and derives the bound of
       five against the margin of eight.
     - Assertion that at most five samples of a channel are out of the SRAM
   * - R8, queues and ``smp_ready``
     - The specification names one queue per SRAM and a registered
       ``smp_ready`` that falls when either could fill.
     - Wording only
   * - R9, two meanings of F1
     - The feeder hands samples to the feed-forward filter.
     - Wording only
   * - R10, citations by number
     - The section cites the design review by its cases.
     - Wording only

Tests
-----

- The sign-off subset ``--only lock,design,bench,coverage,mutants`` at
  7bf3e4e with both extra benches: every bench run passes, lines 99.2% and
  branches 97.5% by the design's own bench (1.1: 99.2% and 97.5%), and
  99.6% and 98.7% with both extra benches. Mutants: 30 of 30 and 20 of 20
  with both extra benches, 29 of 30 and 20 of 20 by the design's own bench
  alone (96.7%), as in 1.1. The sign-off set 109 control mutants aside by
  its rule for changes that reach only a RAM's idle pins, unused reads or
  scan mode, and redrew them.
- ``make fifo-hold-cases``: each of the seven fault cases fails on the runs
  named on its first line (chunk start and burst end by a chunk that starts
  58 and 59 cycles after its last sample, against a limit of 36, the others
  by the FIFO's or the SRAM wrapper's assertions).
- ``make fifo-hold-events``: all nine held-lane runs pass in four states,
  and each required event occurs.
- ``make xcheck-rtl``: XCHECK PASS.

Open and weak
-------------

- Cells: the FIFO is 345 cells above the target of about 5,300 after three
  attempts, and the total 1,057 above 1.1 after synthesis; the routed layout
  is within the release's limit (above).
- The 16 held-flag gates each gate one register and cost more than they
  save, about 80 uW in all by the release's gate table.
- R5 is open: a flush waits for a cycle without a read or a write on its
  SRAM, and no upper bound is stated.
- Run ``flush_race`` does not reach a dropped registered flush (0 in its
  run); run ``queue_edge`` does. The R4 event is seen once, in run
  ``lost_mark``, and not in run ``queue_edge``, which was written for it.
- A channel that sends in every cycle while its writes meet reads keeps an
  entry queued and then writes its lane 0 samples alone, so it falls back
  towards one write per sample. The workload does not do this.
- The overflow, disable and reset runs see a stale flag only through the
  FIFO's assertions; a stale held sample lands in a position that no chunk
  reads, so the ports do not show it.
- The bounded comparison of the FIFO with its 1.1 version reaches 7 cycles,
  one short of the first stored sample at the feeder's output (run record
  "Sample FIFO read side against 1.1").
