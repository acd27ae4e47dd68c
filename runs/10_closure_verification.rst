Closure verification
====================

This round closed the verification items left open after the sign-off of
1315bca: the reset guard of the RTL checks, the two mutants of the seed-2
draw that no bench run kills, and four cases of the second review that the
bench did not run. The synthesized logic did not change, so the layout of
56220da and its sign-off stand.

Checks from a random start
--------------------------

The RTL checks of the sample FIFO, the sequencer, the coefficient store and
the decision output were guarded by ``core_reset``, which is itself the
second reset register. In four states it reads X until the reset has reached
it, and the concurrent checks held off on X. From a random power-on state it
reads 0 on the first two edges while ``rst_n`` is low, and the checks fire on
the random state behind it. We ran the bench in the simulator with the
design's registers and memories starting at random values, on the RTL of
19eea9b, which the sign-off used. The commands are now the target
``make bench-random``::

    ERROR: rtl/dfe_sample_fifo.sv:621: [ProcAssertFail] immediate assertion failed
           Time: 4348  Scope: fermont_dfe_tb.dut.u_sample_fifo
    ERROR: rtl/dfe_sequencer.sv:1349: [ProcAssertFail] immediate assertion failed
    ERROR: rtl/dfe_sequencer.sv:1351: [ProcAssertFail] immediate assertion failed

That was seed 1 on ``converge``. Seed 7 failed every entry on the coefficient
store (``no_sweep_without_busy``) and the decision output
(``no_word_beside_energy``). Every failure came in the first two cycles of
the power-on reset, and every run still ended on ``BENCH PASS`` apart from
the assertions, so no unit was found that does not reset cleanly.

Commit c26c089 guards each check on the ``rst_n`` port as well, carried to
the four units by a port that only the checks read. Synthesis reads no
assertion, and the netlist of ``make synth`` is byte-identical before and
after (md5 ``8ed0efbcf54bb7d8a0dd0c1910729051``, 48,688 cells).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 19eea9b
     - After c26c089
   * - ``bench-random``, seed 7, twelve entries
     - 12 fail (assertions)
     - 12 pass
   * - Random start, seeds 1 to 3, ``converge``
     - fails (seed 1)
     - passes
   * - ``xcheck``, four states from X, RTL and synthesized netlist
     - passes (sign-off of 1315bca)
     - both pass, 8,307 output samples over 1,042 cycles, 0 unknown

Review cases
------------

We wrote a run for each case from the specification and the interface
document. Each ran in the simulator on the RTL of 19eea9b, and in the
simulator and the sign-off's bench after c26c089. All four passed on both,
so the design was left alone. Where the documents were silent we wrote the
outcome into the specification (section "Sample FIFO" for the lost-mark
cases, "Coefficient store" for the cursor).

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - RTL of 19eea9b
     - After c26c089
   * - lost mark of a burst that waits in the head register on a modem count
     - ``head_waiting``
     - PASS
     - PASS
   * - mark with the number of the burst two behind
     - ``mark_two_behind``
     - PASS
     - PASS
   * - drop at the edge of a descriptor of the same modem
     - ``drop_edge``
     - PASS
     - PASS
   * - cursor change with a just-disabled channel's chunks in flight
     - ``cursor_in_flight``
     - PASS
     - PASS

A few lines from the simulator's run of ``cursor_in_flight``::

    cursor change with a chunk in flight after 70 words: dsc_ready low from cycle 922 for 594 cycles
    cursor change after 70 words: 128 words out before the cut
    cursor change with a chunk in flight after 125 words: dsc_ready low from cycle 3026 for 611 cycles
    cursor change after 125 words: 192 words out before the cut

A probe of the sequencer during ``head_waiting`` and ``drop_edge`` showed the
intended paths: the head's modem count falling while the unmarked burst was
still in the head, the burst moving into a slot with its count at 1, and the
invalid descriptor formed at the same edge as the drop. The probe is not part
of the bench, which sees only the ports.

Surviving mutants
-----------------

The seed-2 draw (``--only design,bench,mutants --seed 2 --out
build/signoff/seed2``) on c63d657 still catches 29 of 30 and 19 of 20, and
its two survivors are the ones the bench notes already named::

    survivor 1 (all): rtl/dfe_sample_fifo.sv:602: u_sample_fifo.fill_point[0] stuck at 1 in '4'(e) >= fill_point'
    survivor 98 (control): rtl/dfe_sequencer.sv:1195: bit 1 of a constant inverted in
        'if (core_reset | clear) begin', in the logic of u_sequencer.g_context[2].count_q

Both are equivalent to the design, and ``make mutant-proofs`` proves it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proof
     - Result
     - Observable variant
   * - fill point bit 0 set in the test of prefetch entry 11
     - equivalence of the mutated sample FIFO with the RTL at its ports
     - equivalent
     - entry 10: not equivalent, ``buffer_sample[0]`` differs
   * - chunk count of channel 2 reset to 2
     - model check (PDR) of a shadow count with the mutant's reset value,
       equal to the count where it is read
     - proved, about 1 minute
     - shadow set to 2 at an install: fails at step 15

The equivalence checker could not settle the chunk-count mutant on the
sequencer (exit 2 after 7 minutes without a named reset, and after its
900 s budget with ``core_reset`` named), so the model check stands in for it.
The shadow argument rests on the count being read in two places only, a
chosen chunk of the channel and the abort word of its cleanup, which we took
from the RTL by reading it. The sign-off's report does not name the loop
index of the fill-point mutant. The patch models entry 11, as the bench notes
recorded when the draw was first made, and that was not checked again here.

Sign-off figures
----------------

``signoff run signoff/fermont_dfe.toml --only design,bench,coverage,mutants
--out build/signoff/final -j 6``, with the RTL, bench and ``design.json`` of
846d184, which no later commit of this round changes:

.. list-table::
   :header-rows: 1

   * - Figure
     - 6c51d4b (run record "Second review cases")
     - 846d184
   * - Bench
     - 16 runs in 12 entries, pass
     - 20 runs in 12 entries, pass (16 of 16 items)
   * - Coverage, lines and branches
     - 99.6%, 97.7%
     - 99.6% (1,256 of 1,261), 98.0% (478 of 488)
   * - Mutants, default draw
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20 (3 more control mutants proved equivalent by the
       check, 1 set aside)

Not run or still open
---------------------

- The layout and the full sign-off were not rerun, because no synthesized
  logic changed.
- A lost mark found while the unmarked burst is still in the head register
  cannot arise, because the burst behind it cannot be transferred before it
  leaves, and a mark between an earlier burst's last decision and its
  write-back is still not run.
- The random-start runs cover seeds 1 to 3 on ``converge`` and seed 7 on
  every entry. The gate-level runs from random states are the sign-off's and
  were not rerun.
- This round has no row in the table of runs, which lists runs of the flow.
