Area recovery: sequencer
========================

At synthesis of the release RTL (main at dd0e537, RTL of 42c5af4) the
sequencer has 15,462 cells and 2,309 registers, against the plan's 4,000
cells. We changed its RTL on the same function, ports and cycle timing and
judged each change by ``make synth``: the unit's cells and registers
(``units.txt``), the worst ``clk`` path (``paths.txt``), the decision loop
(``loop.txt``) and the locked bench. Four changes paid and are kept. The
sequencer now has 14,048 cells and 2,293 registers (commit d614e87), 1,414
cells (9.1%) fewer, and the whole design 47,031 cells against 48,688.

Besides ``make synth`` we used two scratch scripts, which are not in the
repository: a copy of the synthesis script with one more report, the five
worst register paths into and out of the sequencer, and a synthesis of the
sequencer alone with only the ``clk`` period as constraint. The unit alone
has no paths from other units, so its count moves only with its own RTL,
and we used it to screen ideas before the full synthesis.

Kept changes
------------

- Fixed sets (118b968). Each channel keeps its current and its pending
  burst in two fixed register sets, and the pending burst moves into the
  current set, with the counts it reaches in that cycle, when the current
  burst ends. This removes the slot pointer of each channel and the 2:1
  select of every field read from a slot.
- Round-robin (5ab0920). The next channel is the first ready one above the
  last one chosen, else the first ready one from channel 0, from two
  priority encoders in place of sixteen rotated candidates. The order is the
  same.
- Clock gates for conditional loads (32f9424). The first beat's fields, the
  head's descriptor fields and the held cleanup end load under a gate of
  their own instead of holding through a select on every bit. The descriptor
  beat register had one too, but it is the ``dsc_`` input register, which
  stays a plain register at the port, and its gate saved only 9 cells, so
  564f926 takes it back.
- The check that a moved burst arrives whole (de90215) keeps the pending
  set's values in registers of its own. Synthesis removes them with the
  check: the netlist has the same counts as that of 32f9424.
- Count gates (d614e87). The counts of each set load under gates of their
  own: in the current set one for the owed count and started flag, one for
  the available count and one for the wait count, and in the pending set
  one for the claimed counts and one for the wait count. A claim or a burst
  end then only opens a gate, and the current set's owed and wait counts
  step by a constant, so the late claim no longer enters their borrow
  chains. This adds 48 clock gates and still removes 209 cells.

.. list-table:: Sequencer and design by step (make synth)
   :header-rows: 1

   * - Step
     - Commit
     - Sequencer cells
     - Sequencer registers
     - Sequencer alone
     - Design cells
     - Worst ``clk`` path (ns)
     - Decision loop (ns)
     - Sequencer worst path (ns)
   * - release
     - dd0e537
     - 15,462
     - 2,309
     - 15,230
     - 48,688
     - -0.646
     - -0.294
     - -0.106
   * - fixed sets
     - 118b968
     - 14,459
     - 2,293
     - 14,439
     - 47,598
     - -1.007
     - +0.141
     - -0.093
   * - round-robin
     - 5ab0920
     - 14,393
     - 2,293
     - 14,047
     - 47,963
     - -0.781
     - +0.044
     - -0.584
   * - clock gates
     - 32f9424
     - 14,248
     - 2,293
     - 14,015
     - 47,398
     - -1.010
     - +0.512
     - -0.269
   * - move check
     - de90215
     - 14,248
     - 2,293
     - 14,015
     - 47,398
     - -1.010
     - +0.512
     - -0.269
   * - beat register on the free clock
     - 564f926
     - 14,257
     - 2,293
     - 13,991
     - 47,365
     - -0.836
     - +0.360
     - -0.348
   * - count gates
     - d614e87
     - 14,048
     - 2,293
     - 13,971
     - 47,031
     - -0.776
     - -0.298
     - +0.117

The worst ``clk`` path lies in the FFE, the LMS or the output stage in
every run and moves by up to 0.4 ns between runs that change only the
sequencer. The same
goes for the decision loop and for the counts of the other units (the FFE
moved from 13,724 to 13,579 cells with no change to its RTL). We therefore
do not judge sequencer changes by those paths. These slacks are taken with
ideal clocks and fan-out wires before any repair, and the synthesis's own
layout estimate met the clock in every run, by 0.07 ns (564f926) to
0.17 ns (release and d614e87).

Up to 564f926 the sequencer's own worst path ran from a channel's owed
count, through the choice of the arrival's target and the claim, into the
borrow chain of that channel's owed count. It was -0.106 ns at the release
and -0.348 ns at 564f926. The count gates take the claim off that chain, and
at d614e87 the worst path, +0.117 ns, runs from the first beat's modem
through the modem order into a wait count. No placement was run here.

.. list-table:: Cells by unit, release and d614e87 (make synth)
   :header-rows: 1

   * - Unit
     - Cells, dd0e537
     - Registers, dd0e537
     - Cells, d614e87
     - Registers, d614e87
   * - ``dfe_ffe``
     - 13,724
     - 382
     - 13,579
     - 382
   * - ``dfe_sequencer``
     - 15,462
     - 2,309
     - 14,048
     - 2,293
   * - ``dfe_sample_fifo``
     - 6,441
     - 1,050
     - 6,395
     - 1,050
   * - ``dfe_lms``
     - 3,839
     - 333
     - 3,757
     - 333
   * - ``dfe_fbf_slicer``
     - 3,843
     - 255
     - 3,825
     - 255
   * - ``dfe_config``
     - 1,968
     - 433
     - 2,000
     - 433
   * - ``dfe_decision_out``
     - 1,567
     - 506
     - 1,567
     - 506
   * - ``dfe_coef_store``
     - 1,335
     - 206
     - 1,347
     - 206
   * - ``dfe_axil_slave``
     - 223
     - 87
     - 222
     - 87
   * - top level
     - 286
     - 4
     - 291
     - 4
   * - total
     - 48,688
     - 5,565
     - 47,031
     - 5,549

Changes that did not pay
------------------------

Sharing the claim step was tried in three forms in the design and a fourth
alone. One arrival claims at most one burst, so its owed decrement and
available increment can be formed once and loaded into the set that holds
the burst. The select of the claimed burst's counts costs more than the 32
steps it replaces, and the longer claim path costs more cells at timing
repair. We also wrote the steps as a select between ``x - 1`` and ``x``, to
take the late claim off the borrow chain of each count. That cost far more,
and for the head's counts alone it gained nothing.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Sequencer cells
     - Alone
     - Against
   * - one step for the unit, selected by ``arrival_channel`` from the 32
       sets and the head, with separate gates for the claimed counts, the
       available count and the wait count
     - 14,651
     - 14,329
     - 14,459 and 14,439 (fixed sets)
   * - the same with one count gate in each set
     - 15,742
     - 15,412
     - 14,459 and 14,439
   * - one step for each channel, selected from its two sets
     - 14,922
     - 14,318
     - 14,459 and 14,439
   * - one step for each channel, on top of 32f9424
     - not run
     - 15,033
     - 14,015
   * - each count written as a select between ``x - 1`` and ``x``
     - 16,311
     - 16,504
     - 14,459 and 14,439
   * - the head's counts alone written that way, on top of the round-robin
     - 14,385
     - 14,135
     - 14,393 and 14,047

The head-only form gains 8 cells in the design and loses 88 alone, so it
was not kept. Count gates for the head as for the sets, on top of d614e87,
gave 13,941 cells alone (13,971 before) but 14,288 in the design (14,048
before), with the sequencer's worst path at -0.443 ns, and were not kept
either.

Fields and widths were checked and stay as they are. The wait count needs
6 bits, because it can reach 35 (the two sets of each of the 15 other
channels, the head, the next, live and written-back chunks and a held
cleanup end). The owed count takes the descriptor's 16-bit length. The
available count holds at most the 192 samples of a channel's FIFO for a
valid burst and wraps at 256 for an invalid one, as before. Keeping owed
plus available as one count, which the chunk parameters read, would remove
the owed decrements, but an invalid burst's available count wraps and the
owed-not-zero and owed-is-one tests become 16-bit comparisons. We judged
that on paper as a loss and did not build it.

The check-only logic (``drop_shared`` and ``target_modem``) leaves nothing:
the unit alone has 14,439 cells with and without the checks. The modem
comparators stay. Each set compares its modem with the burst end port,
because one end can lower the counts of several bursts, and with the new
descriptor, because both can happen in one cycle.

What remains
------------

The 16 channels keep two full burst contexts of 56 bits, 1,792 registers,
and the unit has 2,293 registers and 143 clock gates, so about 2,400 of its
cells are storage. Removing parts of the unit alone showed where much of
the logic lies. In the release RTL the owed steps took about 1,040 cells
and the available steps about 650. With the fixed sets the 32 wait counts
and their comparators against the end port take about 890, and the owed
and available counts of the selected channel with the chunk parameters
about 450. After the round-robin change the modem order (comparators
against the new descriptor, count tree and overlap test) takes about 670.
About 600 registers take their data through an AOI22 cell and an inverter,
because the flops keep their polarity and synthesis maps no select to a
multiplexer cell. The plan's 4,000 cells cannot be reached while the two
contexts of each channel are kept in registers. The sequencer stays about
3.5 times its plan, and the placed count of the design stays off the
statement of work's estimate.

Verification
------------

At d614e87 every bench run of design.json passes, with 102.19 Msym/s and a
switch of 5 cycles as before. Coverage and mutants pass (sign-off command,
``--only lock,design,bench,coverage,mutants``)::

    PASS  coverage     3 of 3 items passed
          lines 99.623 % (at least 90), 1321 of 1326 covered
          branches 98.211 % (at least 90), 494 of 503 covered
    PASS  mutants      2 of 2 items passed
          all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
          control 100 % (at least 70), 20 of 20 caught (3 others proved equivalent, 1 set aside)

No mutant survives. In the sequencer the bench leaves uncovered the test of
the head against a new descriptor of the same modem on another channel, and
three ``else`` arms of the live chunk, gap and quiet counters. A coverage run
of the release RTL of the sequencer, in the same tree, leaves the same four
uncovered, and the hold arm of the cleanup end, which is gone now (lines
99.603%, branches 97.951%).

``make equiv`` proves the netlist of d614e87 equal to its RTL, ``make
xcheck-rtl`` passes, and ``make bench-random`` passes all 12 bench entries
from random register values (seed 7)::

    Verdict: EQUIVALENT (exit 0)
    XCHECK PASS: no control output unknown from reset on

The checks guarded on ``rst_n`` stay, rewritten for the fixed sets. We
added checks that an install finds a free set, that it overwrites neither
set, that an arrival claims from at most one set of its channel, and that a
moved burst arrives whole. Each failed the bench on a planted fault, put
into the RTL for one run of the bench and taken out after it (on de90215).

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Check that failed
     - Failing bench runs
   * - an install into the current set ignores a current burst that ends
     - install finds a free set
     - 1 of 12
   * - an install into the current set ignores the current burst
     - install overwrites no current burst
     - 11 of 12
   * - a descriptor is installed into a full channel
     - install overwrites no pending burst
     - 5 of 12
   * - a current claim also hits the pending set
     - one set claims
     - 12 of 12
   * - a move takes the pending owed count without this cycle's claim
     - moved burst arrives whole
     - 5 of 12

A first version of the last check, written with ``$past`` inside the
per-channel loop, failed the bench on channels that had no move, in the
cycle after another channel's move. The version with its own registers
passes on the same runs. We did not find the cause.

A probe of the 12 runs, not committed, counted the cases that the fixed
sets add. A claim on the pending burst in the cycle of a move occurred 61
times, a move on a drop of the current burst 7 times, a chunk step and a
claim on one current burst 311 times, and an install into a current set
that ends in that cycle once. A move in a cycle in which a burst end lowers
the moving burst's wait count did not occur. That case is reached by no
bench run, and the move check would catch a fault in it only in a run that
reaches it.

Not run here: placement and sign-off timing of the new netlist, the
gate-level bench, and the full sign-off.
