Sample FIFO read side against 1.1
=================================

Release 1.2 changes only the write side of the sample FIFO. The feeder, the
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
- the tree allows it with a margin of eight, or two with ``write_queued``
  low, or with ``write_pending`` low.

This is the sequencer's rule in the FIFO's terms. The sequencer's ``need``
and ``need_margin`` count to the chunk's last read sample, and a burst behind
with two claimed samples (``behind_held``) is a margin of two. The read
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

All runs were on this branch's two-lane FIFO (rtl/ unchanged from 246e70d)
with ABC's ``bmc3`` through sby, one thread each, on the shared machine. The
first three ran at 9db045c, whose model took the watched values as free
constants inside the environment, with the same meaning as the inputs held
constant of b558c82. The last two are ``make fifo-compare`` and ``make
fifo-compare-seeded`` at 27f4178, run side by side.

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

The solver's lines for the last run::

    6 + : Var =   28695. Cla =   108646. Conf = 208553. Learn =  41518.    1 MB  18 MB    46.60 sec
    7 + : Var =   39489. Cla =   151233. Conf =1689522. Learn = 122985.    1 MB  52 MB   759.05 sec
    FIFO COMPARE PASS: read side equal to cycle 7

The depth reached in about 15 minutes is therefore 7 cycles, one short of
the first cycle in which a stored sample is handed out. ``FIFO_COMPARE_DEPTH``
is 7 and ``FIFO_COMPARE_SECONDS`` 1200.

Seeded faults
-------------

``make fifo-compare-seeded`` applies each ``tests/cases/fifo_compare_*.patch``
to a scratch copy of ``FIFO_RTL`` and requires the comparison to fail by
cycle 8.

.. list-table::
   :header-rows: 1

   * - Patch
     - Line changed
     - Found in cycle
     - Output
     - Time
   * - ``fifo_compare_held_not_pending``
     - ``write_pending`` leaves out the held lanes
     - 8
     - ``buffer_sample``
     - 762 s
   * - ``fifo_compare_feed_ending``
     - ``feed_ending`` rises with five items left instead of six
     - 2
     - ``feed_ending``
     - 16 s

The trace of the held-lane fault, shortened::

    cycle 1: core_reset=0 smp_valid=1 smp_channel=8 smp_q=080 ...
    cycle 2: arrival_store=1 ...
    cycle 3: feed_start=1 feed_channel=8 feed_lead=0 feed_stored=01 ...
    outputs that differ in cycle 8:
      buffer_sample: release 20000, tree 00000

A sample of channel 8 is stored in cycle 2 and held in lane 0. Without the
held lanes in ``write_pending`` the chunk starts in cycle 3, reads the word
before the sample is written, and hands out the watched word's old lane.
This is the only fault of the two that tests the write side, and it needs
cycle 8. Both patches are for the two-lane FIFO and may not apply to a
reworked one.

What is not covered
-------------------

- Depth. The comparison passes to cycle 7, and no stored
  sample reaches ``buffer_sample`` before cycle 8, so at the depth reached
  the held lanes, the flushes and the words written whole are not compared
  on the unchanged tree at all. Only the feeder's zero items, its timing
  and the outputs of the arrival side are. The held-lane fault shows that
  cycle 8 would see such a difference, but finding it took 745 s of solver
  time, and cycle 8 of the unfaulted tree did not finish within the
  15 minutes. Longer cases, such as a flush that waits behind queued writes
  or a chunk read across a word boundary, lie further out still.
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
  plain names since b558c82, and the table above is from 27f4178.
