Area recovery: sample FIFO, decision output and control
=======================================================

Release 1.0 synthesizes to 48,681 cells and places 56,281, against the
statement of work's estimate of about 32,000 placed cells with
``FFE_TAPS`` = 4. This record covers the RTL changes made after the freeze
for that miss in the sample FIFO, the decision output, the configuration,
the coefficient store and the AXI slave. Function, ports and cycle timing
are unchanged, and every result stays bit-exact to the model.

Every figure below comes from synthesis at the slow corner with the
project's script, run at 4 threads instead of 8 with the same settings
otherwise. For each unit we read its cells and registers, the worst path
that ends in it, the worst ``clk`` path of the design (``paths.txt``) and
the decision loop (``loop.txt``). The baseline is main at dd0e537, whose RTL
is that of 42c5af4. At 4 threads it gives 6,441 cells for the sample FIFO
where the release's figure is 6,439.

Timing at synthesis moves from run to run
-----------------------------------------

A change in one unit moves the synthesis estimate of units that were not
touched. The decision output kept its RTL through every run below, and the
worst path into it, from ``energy_pending`` through the accumulator select
and the adder to the 16 accumulators, ranged from -0.95 to +0.22 ns. In the
last run it is the worst ``clk`` path of the design. In the other runs the
worst ``clk`` path lay in the FFE, once in the LMS and once in the FIFO,
and ranged from -0.56 to -0.94 ns. The loop ranged from -0.48 to +0.31 ns.
We synthesized the baseline twice more, once with only the new
configuration and once with only the new coefficient store, to separate
cause from noise:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - FIFO path (ns)
     - Decision output path (ns)
     - Worst ``clk`` (ns)
     - Loop (ns)
   * - dd0e537
     - -0.39
     - -0.43
     - -0.65
     - -0.29
   * - dd0e537 with the new configuration
     - -0.54
     - -0.46
     - -0.82
     - +0.02
   * - dd0e537 with the new coefficient store
     - -0.60
     - -0.61
     - -0.75
     - -0.48

Neither change touches the FIFO, the decision output, the FFE or the loop.
No path of ``loop.txt`` passes through the units of this record in any run,
so we judge a change by its own unit's paths and count a move of the worst
path or the loop within this band as noise.

Changes
-------

.. list-table:: Cells / registers by unit at each step
   :header-rows: 1

   * - Step
     - Commit
     - FIFO
     - Decision output
     - Configuration
     - Coefficient store
     - AXI slave
     - Total
     - Worst ``clk`` (ns)
     - Loop (ns)
   * - baseline
     - dd0e537
     - 6,441 / 1,050
     - 1,567 / 506
     - 1,968 / 433
     - 1,335 / 206
     - 223 / 87
     - 48,688
     - -0.65
     - -0.29
   * - queue entries gated
     - in 428684d
     - 5,822 / 1,050
     - 1,585 / 506
     - 1,965 / 433
     - 1,342 / 206
     - 221 / 87
     - 47,969
     - -0.62
     - +0.01
   * - pointer fields gated
     - in 428684d
     - 5,411 / 1,050
     - 1,574 / 506
     - 1,963 / 433
     - 1,348 / 206
     - 224 / 87
     - 48,031
     - -0.83 (FIFO)
     - -0.22
   * - chunk base as word and lane
     - 428684d
     - 5,337 / 1,050
     - 1,583 / 506
     - 1,966 / 433
     - 1,340 / 206
     - 223 / 87
     - 47,428
     - -0.56
     - +0.00
   * - prefetch ring
     - e5b4fd7
     - 4,769 / 1,054
     - 1,587 / 506
     - 1,993 / 433
     - 1,353 / 206
     - 222 / 87
     - 47,063
     - -0.68
     - +0.31
   * - byte gates in the configuration
     - 4239689
     - 4,793 / 1,054
     - 1,569 / 506
     - 1,434 / 433
     - 1,346 / 206
     - 223 / 87
     - 46,308
     - -0.78
     - -0.22
   * - no result register in the coefficient store
     - d29ee2a
     - 4,761 / 1,054
     - 1,568 / 506
     - 1,437 / 433
     - 1,313 / 174
     - 224 / 87
     - 46,155
     - -0.89
     - -0.43
   * - one push sample per ring phase
     - 2ba233d
     - 4,513 / 1,054
     - 1,568 / 506
     - 1,456 / 433
     - 1,298 / 174
     - 222 / 87
     - 45,910
     - -0.79
     - -0.25
   * - head select defined for every code
     - 53604bd
     - 4,548 / 1,054
     - 1,563 / 506
     - 1,461 / 433
     - 1,303 / 174
     - 222 / 87
     - 46,076
     - -0.95 (decision output)
     - -0.12

From the baseline to 53604bd the five units fall from 11,534 to 9,097 cells
(-2,437) and from 2,282 to 2,254 registers. The design falls from 48,688 to
46,076 cells at synthesis.

The rows of these units in ``units.txt``, at dd0e537 and at 53604bd::

    unit                            cells  registers     area_um2
    dfe_axil_slave                    223         87       5549.8
    dfe_coef_store                   1335        206     771637.2
    dfe_sample_fifo                  6441       1050     399453.9
    dfe_config                       1968        433      35089.7
    dfe_decision_out                 1567        506      35316.5
    total                           48688       5565    1730836.7

    unit                            cells  registers     area_um2
    dfe_axil_slave                    222         87       5553.5
    dfe_coef_store                   1303        174     769969.9
    dfe_sample_fifo                  4548       1054     384710.3
    dfe_config                       1461        433      31799.5
    dfe_decision_out                 1563        506      35221.9
    total                           46076       5537    1708931.1

Sample FIFO
~~~~~~~~~~~

The FIFO held 1,450 ``a22oi`` cells, most of them hold and load multiplexers
in front of registers that share one gate. We kept every piece of state and
changed how it loads:

- Each write-queue entry has its own gate and loads the arrival address,
  lane and sample as they stand (-619 cells).
- Each channel has one gate for its write position, one for its chunk base
  and one for its fill count. The next write position and the next fill
  after a store are formed once, for the arrival channel, in place of 16
  incrementers (-411 cells). An empty request still wins over a store, a
  start and a free of its channel in the same cycle.
- That step made a path from the sequencer's next channel through the chunk
  base, the start position and the division by three into ``feed_word``
  the worst of the design, at -0.83 ns (-0.39 ns at the baseline). The chunk
  base is now kept as word and lane, like the write position, so the start
  position and the next base are small word and lane sums and the division
  goes (-74 cells). The worst path into the FIFO went to +0.18 ns. We checked
  the new arithmetic against the old for every base, advance (0 to 127) and
  back step (0 to 7) with a short script, which found no difference.
- The 12-entry prefetch buffer was a shift register. It is now a ring read
  at a four-bit head, each entry with its own gate (-568 cells, +4
  registers). The output is a 12-to-1 select of registers. Because 12 is a
  multiple of three, every entry that can take a word's k-th sample has the
  same phase, so three phase samples replace the per-entry select (-248
  cells).
- The head select first read ``buffer_entry[buffer_head]``, an index out of
  range for the unused codes 12 to 15. The equivalence check of the
  synthesized netlist against the RTL ended on 2ba233d without an answer
  (exit 2), with the FFE's delay line input, which takes the head sample,
  as the point in doubt. The select now reads entry 0 for those codes, and
  the check proves the netlist equivalent (+35 cells, within the noise).

The plan's 1,500 cells for the FIFO cannot be met with its function: its
1,054 registers and 73 clock gates alone are 1,127 cells. They hold the 16
channels' pointers (384 bits), the two four-entry write queues (248), the
prefetch ring (244), the SRAM word register (60) and the boundary, feeder
and pipeline registers.

Decision output
~~~~~~~~~~~~~~~

Nothing was kept. A probe that reads channel 0's sum for every channel
shows the 16 accumulators with their select at about 760 of the unit's 1,568
cells. The sums cannot be narrower: a burst has up to 65,535 symbols and a
term up to 2 x 128^2, so the 26-bit sum does reach its saturation at
2^26 - 1. Squares formed from the magnitude, with each cross product
counted once, gave 1,595 cells and a worse path (-0.64 ns). Squares of the
unsigned magnitude by the multiplier gave 1,608. The synthesized signed
square is already the smaller.

We also judged carrying the live burst's sum in the 104 unused bits of the
coefficient word (bits 168 to 271 with ``FFE_TAPS`` = 4), written back at
each switch and loaded with the next chunk, so that one accumulator would
replace 16 (about 800 cells). We did not take it, for three reasons:

- An aborted burst's flagged energy word needs the sum of a channel whose
  modem is not live. That needs a read of C2 and C3 outside the switch
  sequence, scheduled by the sequencer, and changes the cycle at which
  ``abort_done`` can answer.
- The sum that includes a chunk's last term exists only at the adder's
  output in the cycle before edge 3 of the switch, so the write-back would
  take it straight from the adder to the C2 and C3 data pins across the die.
- The interface document gives these bits as written 0 by the core and kept
  by the SRAM. The bench reads all ten halves of idle modems and expects
  the model's word, so the last write-back of every burst would have to
  write 0, and software's writes to those bits would be lost at the next
  switch of the modem.

Configuration and coefficient store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each byte of the eight preamble words and of ``COEF_ADDR`` now has its own
gate, opened by the write and the byte's strobe, and loads the write data
with the reset folded in once. The per-bit strobe merge goes (-538 cells
against the baseline in the synthesis of the change alone, 1,430 cells).
``CTRL``, ``CHAN_EN`` and ``STATUS`` keep their merge, because their bits
also change for other reasons and save little.

The coefficient store's 32-bit result register between the five capture
registers and the configuration's read register is gone. The capture
registers and the coefficient address hold from the capture until the
configuration takes the data at ``coef_done``, so the select can feed it
directly. Halves 10 to 15 still read 0. This saves 32 registers and 28 cells
in the synthesis of the change alone. Its path now runs from the capture
registers to the configuration's read register, with +0.99 ns or more into
and out of the unit in every run. Placement was not run, and the distance
from the SRAM column to the configuration along the south edge is untested.

The AXI slave is at 222 cells against its plan of 300 and was not changed.

New checks
----------

Each new assertion was seen to fail in one run of the simulator on a copy
of the RTL of the step that added it, with one planted fault, while the same
run passed on the unchanged copy. All pass on 53604bd.

.. list-table::
   :header-rows: 1

   * - Check
     - Planted fault
     - Run
     - Result
   * - lanes of the write position and chunk base never reach 3
     - the write lane wraps after 3 instead of 2
     - ``short_bursts``
     - assertion failed
   * - no fill passes 192
     - a store adds 2 to the fill
     - ``overflow``
     - assertion failed
   * - no sample is stored into a full channel
     - the sequencer's ``channel_full`` tied to 0
     - ``overflow``
     - assertion failed, then the fill check
   * - the ring's head and count stay below 12
     - the head wraps after 12
     - ``short_bursts``
     - assertion failed
   * - the captured half holds from the capture to ``coef_done``
     - the capture gate stays open one edge longer and takes the other half
     - ``registers``
     - assertion failed, and the bench saw the wrong half

Verification
------------

On 53604bd:

- The locked bench passed all 16 items (every run of ``design.json``), with
  102.19 Msym/s and a switch of 5 cycles, as at the release.
- Coverage passed, and the mutant check passed with all 30 of the general
  draw and all 20 of the control draw caught, no survivor. Three control
  mutants were proved equivalent and redrawn, one of them in the FIFO
  (``arrival_valid_q`` stuck at 1 beside ``arrival_store``, which implies
  it). One more was set aside by the sign-off's rule without proof and
  redrawn: the boundary register's load condition stuck at 1 (FIFO, line
  63), which changes only the sample register while no sample is valid.
- ``make xcheck-rtl`` passed (8,307 output samples, 0 unknown), and so did
  ``make xcheck-netlist`` on the netlist of the 4-thread synthesis.
- ``make bench-random`` passed all 12 bench entries from random register
  values (seed 7).
- The equivalence check proved the synthesized netlist equivalent to the
  RTL. It was run as the steps of ``make equiv``, with the checker at 4
  threads instead of 8 and the netlist of the 4-thread synthesis. The same
  steps proved the baseline (dd0e537) and 428684d equivalent, and ended
  without an answer on 2ba233d, as described above. The commits from
  e5b4fd7 to d29ee2a hold the same out-of-range select and were not
  checked one by one.

The mutant check drawn with seed 2 on 53604bd caught 30 of 30 and 19 of 20.
Its one survivor is the known chunk-count mutant of the sequencer (line
1195), which ``make mutant-proofs`` proves. The release's other seed-2
survivor lived in the shift register's fill-point test, which the ring
removed, so its equivalence proof, its two patches and the target that ran
it were removed (e9f41cf, d2ae05c). ``make mutant-formal`` reads only the
sequencer, which this work did not touch, and was not run again.

Open and not run
----------------

- The FIFO at 4,548 cells, the decision output at 1,563 and the
  coefficient store at 1,303 stay above their plan (1,500, 300 and 1,200).
  The configuration at 1,461 is within its plan of 1,500. The design at
  46,076 cells after synthesis is still far above the statement of work's
  estimate, and the placed count of this tree is unknown.
- Layout, gate-level simulation, the full sign-off, ``make signoff`` and
  ``make equiv`` at its own 8 threads were not run.
- The decision output's accumulator path is the design's worst ``clk`` path
  at synthesis of 53604bd (-0.95 ns), with its RTL unchanged since the
  release. Nothing here shortens it.
- The old and new FIFO were compared only through the bench, which checks
  every output word against the model. No sequential equivalence between
  the two RTL versions was attempted, because their state differs (the
  chunk base encoding and the ring).
- The synthesis slack of these units moves by up to 1 ns with changes
  elsewhere, so small timing effects of the changes here cannot be seen at
  synthesis.
