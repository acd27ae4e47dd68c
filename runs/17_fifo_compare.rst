Sample FIFO read side against 1.1
=================================

Release 1.2 changes only the write side of the sample FIFO, which now holds
lane 0 of each channel's word and writes it with the lane 1 sample (run
record "Sample FIFO writes"). The feeder, the
prefetch buffer and the pointer logic are the same lines as in 1.1, so the
read side can differ only through what the SRAMs hold when the feeder reads
them, and through when a chunk may start. We therefore compare the FIFO of
the tree with its 1.1 version (fb20a69) on what the feeder hands out, for
the same arrivals, stores, empties, chunk starts and pops, under the chunk
start rules of both releases.

The comparison
--------------

``make fifo-compare`` builds a pair of ``dfe_sample_fifo`` from
``FIFO_RTL`` (default ``rtl/dfe_sample_fifo.sv``) and of the 1.1 file, with
its module and its SRAM wrapper renamed, on shared inputs, and checks by
bounded model checking that these outputs are equal in every cycle after
reset:

.. list-table::
   :header-rows: 1

   * - Output
     - Why it is compared
   * - ``buffer_count``, ``buffer_sample``
     - the samples that F1 takes and when
   * - ``feed_idle``, ``feed_ending``
     - the sequencer starts the next chunk from them
   * - ``arrival_valid``, ``arrival_channel``, ``arrival_first``, ``arrival_burst``, ``channel_full``
     - the sequencer decides each store from them, so equal stores need them equal

``write_pending``, ``write_queued`` and ``smp_ready`` are expected to
differ and are used only in the rules below. ``flush_request`` is a free
input of the tree in every cycle. The setup is that of the release
comparison (run record "Release 1.0 against 1.1, bounded comparison"): both
versions start with every register at zero, each clock gate becomes an
enable on the free clock, ``scan_en`` is low (``func`` mode) and the RTL's
own checks are left out.

Each SRAM is modelled exactly at one watched address and freely elsewhere.
The watched address and its word at power-up are free constants that both
versions share. Writes to that address update each version's own copy of
the word under the mask, and a read of it returns that copy. A read of any
other address returns a free word, the same in both versions, held until the
next read. The release comparison's model, which returns a free word at
every read, cannot see a sample that 1.2 writes later than 1.1 did, and the
feeder is unchanged, so with that model the comparison would compare little
but the feeder with itself. Because the solver picks the watched address,
any read of a word whose lanes differ between the versions can be reached.

Rules of the environment
------------------------

Every input is free in every cycle apart from these rules.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - ``core_reset`` high in the first cycle, then equal to ``reset_stage`` of the cycle before
     - the top's reset synchronizer (``fermont_dfe``: ``core_reset <= reset_stage``)
   * - ``smp_valid`` high only while both versions' ``smp_ready`` agree
     - the comparison is for the same arrivals, so a sample is taken by both or by neither
   * - no ``arrival_store`` for a channel that either version reports full
     - the sequencer stores only with ``~channel_full[arrival_channel]`` (``dfe_sequencer``, ``arrival_store``)
   * - no ``buffer_pop`` while ``buffer_count`` is 0
     - F1 shifts in a stored sample at every pop (specification, section Pipeline)
   * - a chunk starts (``feed_start`` with ``feed_idle``) only when both versions allow it, as below
     - the two releases' chunk readiness (``dfe_sequencer``, ``chunk_ready``)

A chunk is allowed when every sample it reads has been stored since reset or
the channel's last empty, and when both releases allow it by the samples
stored after its last one (the margin):

- 1.1 allows it with a margin of eight, or with ``write_pending`` of the
  channel low,
- the tree allows it with a margin of eight, or one with ``write_queued``
  low, or with ``write_pending`` low.

This is the sequencer's rule in the FIFO's terms. The sequencer's ``need``
and ``need_margin`` count to the chunk's last read sample, so ``enough`` and
not ``exact`` is a margin of one, and a burst behind with a claimed sample
(``behind_held``) is a margin of one as well. With no queued write the FIFO
holds at most the channel's latest sample, so a margin of one keeps the held
sample out of the chunk. The two-lane sequencer needed two, and the
environment of the earlier run below used two. The read
range is the one the feeder computes, from ``chunk_base`` less
``feed_back`` for ``feed_stored`` samples, against the 1.1 write position.
The sequencer chooses a channel (``choose``) from the FIFO's signals of one
cycle, ``select`` follows at the next edge, and the ``next_*`` registers
that drive ``feed_channel`` and the chunk parameters are loaded then and
held until ``feed_start`` meets ``feed_idle``. A start is therefore allowed
on the signals of its own cycle or of two cycles before, at any cycle since
the chunk parameters (with the channel's ``chunk_base``) last changed.

``empty_request``, ``arrival_store`` and the chunk parameters are otherwise
free, which includes values that the sequencer never sends.

Depth and time
--------------

A stored sample reaches ``buffer_sample`` in cycle 8 at the earliest: it is
taken in cycle 1, stored in cycle 2, its chunk starts in cycle 3, the read
is issued in cycle 5 and the word enters the buffer at the end of cycle 7.

The runs on the lane 0 FIFO read ``rtl/`` of main (``dfe_sample_fifo.sv`` as
merged at f3064d0) with the environment of 101dabe, with ABC's ``bmc3``
through sby, one thread each, on the shared machine, side by side with the
seeded run of the held-lane fault and a release comparison. The deep run is
the same command with depth 12 and a limit of 2,100 s, about 15 minutes more
than the depth 7 run took.

.. list-table::
   :header-rows: 1

   * - Run
     - Limit
     - Result
   * - ``make fifo-compare``, depth 7, 101dabe
     - 1200 s
     - PASS, equal to cycle 7 in 560 s (cycle 6 done at 63 s, cycle 7 at 544 s)
   * - depth 12, 101dabe
     - 2100 s
     - time-out, no counterexample to cycle 7 (cycle 7 done at 552 s, cycle 8 not done at 2,100 s)

The solver's lines for the depth 7 run::

    6 + : Var =   26279. Cla =    98737. Conf = 263869. Learn =  48146.    1 MB  21 MB    63.24 sec
    7 + : Var =   35951. Cla =   136985. Conf =1422047. Learn = 105579.    1 MB  45 MB   544.24 sec
    FIFO COMPARE PASS: read side equal to cycle 7

The depth reached in about 15 more minutes is therefore still 7 cycles, one
short of the first cycle in which a stored sample is handed out: cycle 8 of
the unfaulted FIFO ran for over 1,500 s without a verdict.
``FIFO_COMPARE_DEPTH`` stays 7 and ``FIFO_COMPARE_SECONDS`` 1200.

Earlier run on the two-lane FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparison was first built on the two-lane FIFO (``rtl/`` unchanged from
246e70d), with the two-lane sequencer's margin of two. The first three runs
ran at 9db045c, whose model took the watched values as free constants inside
the environment, with the same meaning as the inputs held constant of
b558c82. The last is ``make fifo-compare`` at 27f4178.

.. list-table::
   :header-rows: 1

   * - Run
     - Limit
     - Result
   * - ``bmc3``, depth 40, 9db045c
     - 900 s
     - time-out, no counterexample to cycle 7 (cycle 6 done at 50 s, cycle 7 at 596 s)
   * - smtbmc with Yices, depth 40, 9db045c
     - 900 s
     - time-out, no counterexample to cycle 6 (step 7 begun at 143 s)
   * - ABC's ``pdr`` (sby prove mode), 9db045c
     - 720 s
     - stopped without a verdict: one of the six assertions proved, the others timed out between frames 7 and 10
   * - ``make fifo-compare``, depth 7, 27f4178
     - 1200 s
     - PASS, equal to cycle 7 in 775 s (cycle 7 done at 759 s)

Seeded faults
-------------

``make fifo-compare-seeded`` applies each ``tests/cases/fifo_compare_*.patch``
to a scratch copy of ``FIFO_RTL`` and requires the comparison to fail by
cycle 8. Both patches were rewritten for the lane 0 FIFO and apply to it
without offset. They were run at a44a525 with the environment of 101dabe,
each on its own (``FIFO_COMPARE_PATCHES`` set to the one patch), the
held-lane fault side by side with the depth 7 run.

.. list-table::
   :header-rows: 1

   * - Patch
     - Line changed
     - Found in cycle
     - Output
     - Time
   * - ``fifo_compare_held_not_pending``
     - ``write_pending`` leaves out the held lane 0 sample
     - 8
     - ``buffer_sample``
     - 1,033 s (cycle 7 done at 1,013 s)
   * - ``fifo_compare_feed_ending``
     - ``feed_ending`` rises with five items left instead of six
     - 2
     - ``feed_ending``
     - 15 s

The trace of the held-lane fault, shortened::

    cycle 1: core_reset=0 smp_valid=1 smp_channel=b smp_i=001 ...
    cycle 2: arrival_store=1 ...
    cycle 3: feed_start=1 feed_channel=b feed_lead=0 feed_stored=01 ...
    outputs that differ in cycle 8:
      buffer_sample: release 00001, tree 00000

A sample of channel 11 is stored in cycle 2 and held in lane 0. Without the
held sample in ``write_pending`` the chunk starts in cycle 3, reads the word
before the sample is written, and hands out the watched word's old lane.
This is the only fault of the two that tests the write side, and it needs
cycle 8. On the two-lane FIFO the same fault took 762 s (27f4178).

What is not covered
-------------------

- Depth. The comparison passes to cycle 7 and no deeper. No stored sample reaches ``buffer_sample`` before
  cycle 8, so at the depth passed the held lane, the flushes and the words
  written whole are not compared on the lane 0 FIFO at all. Only the
  feeder's zero items, its timing and the outputs of the arrival side are.
  The held-lane fault shows that cycle 8 would see such a difference, but
  finding it took 1,013 s of solver time. Longer cases, such as a flush that
  waits behind queued writes or a chunk read across a word boundary, lie
  further out still.
- The SRAM contents are exact at one address per SRAM in each run. Two
  reads of another address return free words that need not agree with
  each other, so a fault that shows only through two different addresses
  of one SRAM at once is not found. The watched words start equal in both
  versions, as after any common history.
- A non-zero power-up state, scan mode and the sequencer itself. The
  rules above are taken from the sequencer's RTL by reading it. The
  mapping of its counts (``current_available``, ``need``) to FIFO
  positions was not checked by any tool, and a real sequencer that broke
  it would not be caught here.
- The rule on ``smp_ready`` hides any cycle in which the versions differ in
  readiness, so a change of the sample port's throughput is not compared.
- ``flush_request`` is free, so the sequencer's flush rule (a flush only
  for a chunk that reads the held sample) is not part of the environment.
  The comparison covers every flush pattern, including ones that the
  sequencer never sends, which can only widen it.
- ``write_pending``, ``write_queued`` and ``flush_request`` are not
  compared with any reference. A tree that never lets a chunk start (for
  example one whose ``write_pending`` stays high) passes, because the rule
  then forbids every start that uses its samples.
- A start allowed on the signals of its own cycle comes two cycles earlier
  than the sequencer can make it, so the environment is wider than the
  real one there. No failure came from it.
- The first run of the held-lane fault found it in the solver but ended in
  an error, because the trace could not name ports with dots. An error
  counts as a failure of the run, not as a caught fault. The ports have
  plain names since b558c82.
- On the lane 0 FIFO, a first depth 7 run and a first seeded run used the
  two-lane margin of two. Both were stopped before a verdict (after cycle 6)
  once the rule was found to be the two-lane sequencer's, and are not in the
  tables. The margin of one was taken from the sequencer's RTL by reading
  it, as the other rules were.
