Sequencer repairs
=================

Six faults of the release 1.4 sequencer were mended together and the block
was laid out again from the RTL on the outline, keep-out and pins of 1.4.
Every fault has a run of an extra bench that fails on the RTL of 1.4
(814e784) and passes on the repaired RTL, and ``make
sequencer-bench-cases`` shows each run failing again on a copy of the RTL
with its repair undone by one line.

Faults, causes and repairs
--------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Repair
     - Runs (on 1.4)
   * - A modem moved from X to Y and back deadlocks X and Y when X closes
     - the cleanup of X waited until none of X's valid bursts waited for an
       earlier burst of its modem: X waited for B, B for W, W for A, and
       only X's cleanup could end A
     - each channel keeps its own cleanup step; bursts end in order, only a
       step whose own burst waits holds, and a holding cleanup gives way to
       other channels and is picked again once that burst may end; a burst
       that a held cleanup has ended counts no later end of its modem
     - ``moved_close_disable``, ``_overflow``, ``_mark``, ``_both``: W never
       decoded, the descriptor stream stopped
   * - A held last sample is lost behind an invalid burst
     - readiness took any started pending burst as the holder of the held
       sample, but an invalid burst's claims store nothing, so the flush
       was never requested
     - readiness counts stored samples: only a valid burst behind (pending,
       or in the head behind a pending burst that owes none) that has
       stored a sample holds the held sample
     - ``invalid_behind_held``: the FIFO's check fired, words 91 to 93 wrong
   * - A last chunk whose 8 samples of margin lie in the next burst waits for
       a pause, or overflows
     - readiness counted only the current burst's claims
     - 8 or more samples stored by the valid burst behind serve as the
       margin once the chunk's burst has all of its samples
     - ``next_burst_margin``: 36 to 88 edges, overflow with back-to-back
       bursts
   * - CTRL step sizes (and with eight taps PREAMBLE) taken before the
       chunk starts
     - the step sizes were registered when the next chunk was chosen, the
       preamble bits at the first priming shift
     - both are taken at the switch's read of the coefficient word (edge 4)
       into the live chunk's registers
     - ``ctrl_at_switch``, ``preamble_at_switch`` (4 and 8 taps): old values
       used
   * - The switch takes 9 or 10 edges after chunks of 1 or 2 symbols (and
       after 64k + 1 symbols with eight taps)
     - the following chunk could be chosen only once the next one had
       started, too late for the feeder to bring three samples
     - between chunks a chunk may be chosen while the next one waits for its
       start, once the feeder has that chunk's stream in hand, and it moves
       into the next-chunk registers at the start edge; two chunks at most
       are in flight, as before
     - ``short_chunks`` (4 and 8 taps): gaps of 9 and 10 edges
   * - The moved-burst check fires after a one-edge reset
     - the check's register had no reset
     - it is cleared in reset
     - ``short_reset``: the check fired

The switch runs time every decision at the port, with ``dec_ready`` held
high, and ask for 8 edges from a chunk's last decision to the next chunk's
first when every chunk is ready. The sequencer and switch benches run in the
sign-off as extra benches at ``FFE_TAPS`` = 4; their eight-tap runs go
through ``make switch-bench-8`` (part of ``make test``), because the
sign-off's mutants check builds the extra benches against mutants of the
top at its default parameters, where a top that sets ``FFE_TAPS`` does not
build (``PINNOTFOUND``, seen in the sign-off run of 7ad39e0).

Cost and proofs
---------------

Synthesis puts the sequencer at 14,654 cells against 14,273 in 1.4 (design
43,729 against 43,421, sign-off's count). A first readiness that summed the
partial counts of the burst behind with the chunk's own spare samples put
it at 15,135 in a trial synthesis, 426 cells of them for the sums. A chunk
that the sums would start waits at most for 8 more stored samples or for
its write queue to drain, so they were left out.

The flush-bound proofs take the sequencer's schedule as it is, with
readiness free. The early choice let a chosen chunk wait beside a fed next
chunk, which the read proof's invariants did not allow for (induction
failed at the overdraft bound). With the state limited to the time between
chunks in the RTL, and the environment asserting it and counting four
thirds for each of the two chunks still to start, ``make flush-bound``
proves the read rate of (n + 26) / 3 in 22 s and the four stages of the
104-cycle flush wait (the third in 17 minutes), and ``make
flush-bound-seeded`` still fails on every seeded fault. ``make
release-compare COMPARE_UNITS=dfe_sequencer`` still finds the sequencer
equal to release 1.0 for 8 cycles from reset.

Layout
------

The layout is laid out anew from the repaired RTL by ``make final``, with the
floorplan, pins and settings of 1.4 but for four changes, each judged at
global route or on the routed layout of trial runs (one ``make final``
takes under two minutes):

- The SRAM clock tap reached the root net for the first time, where the
  step stopped on a missing driver; a tap taken there now stands at the
  clock port.
- The corner blockages at each channel mouth reach 60 um east of the column
  instead of 30 (below).
- The ECO's clock balance puts one delay buffer at the root of the largest
  branch of early registers instead of one a leaf: on the first layout it
  took 366 buffers and left the tree at 1,829, against 195 and 1,658 by
  branches.
- The ``aclk`` root delay kept stopping after one buffer: the first buffer
  drives the port's whole net, made a step of 0.49 ns, and the loop took the
  next step to be as large, leaving ``aclk`` 0.300 ns early on the routed
  layout. Each buffer is now kept only while it narrows the gap: 4 buffers,
  0.011 ns. The tree after it needed 90 balance branches.

Global route overflow
~~~~~~~~~~~~~~~~~~~~~

Every layout of the repaired RTL leaves one to a few tracks over the
adjusted capacity where the upper coefficient channel's mouth meets the
column's east side (x 849.6 to 871.2 um, y 813.6 to 828.0 um), upright on
Metal2 and Metal4. The report of the last incremental route names
sequencer, coefficient store, scan, tie and repair-buffer nets there; 36
nets climb the column's side through those three gcells, whose capacities
are 13, 25 and 16 tracks. The repaired sequencer puts 1,017 of its cells
into the upper channel against 651 in 1.4 (tree stage), mostly context
data registers that are read only through the selection multiplexers east
of the column. Attempts, on the same synthesis:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tracks over at the last global route
     - Kept
   * - the floorplan of 1.4 (corners 30 um)
     - 2; with placement seeds 1 and 3: 2 and 6
     - no
   * - corners 60 um east of the column
     - 1; seeds 1 to 4: 1, 322, 1, 4
     - yes
   * - corners 60 um down the column as well
     - 3
     - no
   * - hard blockages in the corners
     - 1, at C4's south-west corner
     - no
   * - hard blockage in the inner 30 um, soft to 60 um
     - 2
     - no
   * - the channel's last 60 um kept free instead of 30
     - 2
     - no
   * - routability target of the placer 0.85 instead of 0.9
     - 2
     - no
   * - density 0.82
     - 1
     - no
   * - TopMetal1 straps moved by 18.9 um, off the corner
     - 1, moved to the new strap's gcell
     - no
   * - TopMetal1 straps at twice the pitch
     - 3
     - no
   * - scan enable groups split where loads lie over 100 um apart
     - 1
     - no
   * - sequencer unpadded
     - 1; seed 3: 2
     - no
   * - a second full global route after the repairs
     - 1
     - no
   * - 100 congestion iterations instead of 30
     - 1
     - no
   * - the sequencer in an inclusive region east of the column
     - not placed (1,989 sites short in detailed placement)
     - no

The flow of 1.4 on its own RTL leaves 0, 0, 5, 0 and 2 tracks with the
default seed and seeds 1 to 4, so 1.4 closed at the same corner with
little room. The miss is listed in ``signoff/pending``
(``global-route-overflow``); the flow keeps its limit of 0, warns up to the
listed track and stops above it. Detailed routing finishes with no
violation.

Sign-off
--------

``make handoff`` and ``make signoff SIGNOFF_ARGS=--record`` on a clean
clone of 7f4835a with an empty HOME gave SIGNOFF PASS with the kit's extra
DRC rules and every script of the project's own passing, in 33 minutes;
``runs/signoff.csv`` (1ffe3a0) is its record::

   SIGNOFF PASS fermont_dfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   120 passed, 0 failed, 1 listed as missed   (layout targets; the miss is utilization)
   9 passed, 0 failed                         (specification targets)

The scan shift passed through the 8 chains (816, 817, 817, 816, 817, 817,
817 and 89 flops) with no SRAM access in 881 shift edges, and the
four-state reset check passed on the RTL and the netlist. The sign-off run
of 7ad39e0 before it failed on two counts: its mutants check could not
build the eight-tap switch bench, and its record check read the record of
1.4, whose setup slack and wire length the new layout no longer matches.
Its layout and the one after the branch balance (de7f353) passed every
other check; the ``aclk`` repair (7f4835a) then gave the layout recorded.

The same command on a clean clone of 1ffe3a0, which adds the record, gave
SIGNOFF PASS (29 passed), every script of the project's own passing, and a
record equal to the committed one byte for byte, in 33 minutes; its placed
and routed DEFs equal those of the run of 7f4835a by digest.

Before and after
----------------

1.4 is the record run of d84e95b (run record "Release 1.4"). Power by group
comes from ``make power-breakdown`` on the sign-off build, the ``clk`` tree
from ``make clock-report-final``, and the register skew from ``make
clock-skew`` with the run's extracted SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (814e784, code of d84e95b)
     - Sequencer repairs (7f4835a)
   * - Power: total, clock, registers, logic, SRAMs, leakage (mW)
     - 32.36, 5.29, 10.87, 10.44, 5.72, 0.04
     - 32.28, 5.15, 10.85, 10.51, 5.73, 0.04
   * - Power with each SRAM pin state counted at the clock edges (mW)
     - 38.37
     - 38.28
   * - Clock power: free tree, gates with copies, gated trees (mW)
     - 2.80, 0.74, 1.75
     - 2.51, 0.71, 1.93
   * - Sequencer power (mW)
     - 1.60
     - 1.58
   * - ``clk`` buffers and inverters, levels
     - 1,457 (88 of them the ECO stage's balance), 6 to 13
     - 1,553 (90 balance branches), 5 to 12
   * - ``aclk`` mean against ``clk`` mean, slow / fast (routed)
     - -0.001 / -0.050 ns
     - -0.011 / -0.060 ns
   * - Register skew of ``clk``, slow corner: clock report / sign-off
     - 0.241 / 0.241 ns
     - 0.237 / 0.237 ns
   * - SRAM clock pins against the register mean, slow corner
     - 0.49 to 0.79 ns early
     - 0.34 to 0.79 ns early
   * - Clock latency at the slow corner (sign-off)
     - 2.156 ns
     - 1.832 ns
   * - Hold buffers: after the tree, at global route, in the ECO stage (final count)
     - 267, 436, 55 (758)
     - 245, 192, 63 (500)
   * - Worst register clock slew, typical corner (limit 150 ps)
     - 123.3 ps
     - 107.5 ps
   * - Cells after synthesis (sign-off's count), sequencer
     - 43,421, 14,273
     - 43,729, 14,654
   * - Cells in the routed layout (spare cells and their ties aside)
     - 52,215 (and 594)
     - 52,248 (and 594)
   * - Wire length (sign-off)
     - 3,649,753 um
     - 3,732,469 um
   * - Utilization of the free area as the statement of work defines it, floorplan / placed
     - 49.68% / 51.76%
     - 50.06% / 52.03%
   * - Setup, slow / typical / fast
     - +0.610 / +2.092 / +2.925 ns
     - +0.950 / +2.418 / +3.058 ns
   * - Hold, slow / typical / fast
     - +0.221 / +0.121 / +0.069 ns
     - +0.248 / +0.156 / +0.089 ns
   * - Decision loop
     - +1.185 ns
     - +1.175 ns
   * - SRAM read paths / read-data slew / capture onward
     - +0.960 ns / 0.442 ns / +2.932 ns
     - +0.938 ns / 0.464 ns / +2.779 ns
   * - Symbol rate, switch
     - 102.12 Msym/s, 5 cycles
     - 102.17 Msym/s, 5 cycles
   * - Static IR drop, worst rail
     - 0.094%
     - 0.113%
   * - Global route overflow
     - 0
     - 1 track (listed)
   * - DRC, LVS, antennas
     - 0 (with the extra rules), clean, 0
     - the same

What the figures say
--------------------

- Setup at the slow corner rose from +0.610 to +0.950 ns and the clock
  latency fell by 15%: the tree is shallower, and the ``aclk`` delay and the
  branch balance leave fewer cells on it. Clock power fell by 0.14 mW.
- The hold repair took 500 buffers in all against 758, 245 of them after
  the tree, within the 277 allowed.
- The sequencer grew by 381 cells in synthesis (2.7%) and the placed cells
  besides the spares by 33; wire length rose by 2.3%, most of it from the
  sequencer's context registers in the upper channel (section Global route
  overflow above).
- The tree is 5 to 12 levels deep, one level better than 1.4 and still one
  over the 11 asked (``signoff/pending``).
- The SRAM read paths and read-data slew moved by 2% and 5% with the new
  placement and stay within their targets.
- The symbol rate rose by 0.05 Msym/s: the switch now keeps its 8 edges
  after short chunks and a last chunk starts on the next burst's stored
  samples.

Not run
-------

The release run of the sign-off command (``--release``), the timing
correlation of the flow's estimate with sign-off, the release-compare of
units other than the sequencer and the gating proofs were not run on this
layout; none of the units they compare changed but the sequencer, whose
gating proof reads its fixed earlier revision.
