Area recovery: equalizer datapath
=================================

Release 1.0 synthesizes to 48,688 cells and places 56,281, against the
statement of work's estimate of about 32,000 placed cells with ``FFE_TAPS`` =
4. The feed-forward filter is the largest datapath unit (13,724 cells, 382
registers at synthesis of 42c5af4). We changed the datapath's RTL in five
steps on the same function, ports and cycle timing, and judged each at
synthesis by the unit's cells and registers, the worst ``clk`` slack
(``paths.txt``), the decision loop (``loop.txt``) and a passing bench.

How it was measured
-------------------

Synthesis ran the project's synthesis script with 4 threads instead of 8, on
the RTL of each step, with seeds 0, 1 and 2. The cell count moves by about
100 cells in a unit and 250 in the total between seeds for the same RTL, so
a step is kept only where all three seeds agree. Seed 0 is the script's own
setting, and its figures are the ones given below and in the specification.
The slack in ``paths.txt`` and ``loop.txt`` is taken before any repair, with
ideal clocks and wires by fan-out, and with the script's extra 5% derate for
layout loss. It is a poor guide to the loop: the unchanged loop of 42c5af4
reads -0.294, +0.027 and +0.449 ns over the three seeds. We therefore also
placed the netlists of 42c5af4, 0422d45 and c55492d (seed 0) with the
layout flow up to ``place-timing`` (clocks ideal, wires from the placement,
placement repair done).

Steps
-----

.. list-table:: Cells / registers at synthesis, seed 0 (mean cells of seeds 0 to 2 in brackets)
   :header-rows: 1

   * - Commit
     - Change
     - ``dfe_ffe``
     - ``dfe_fbf_slicer``
     - ``dfe_lms``
     - Total
     - Worst ``clk`` slack, seeds 0 / 1 / 2 (ns)
     - First path of ``loop.txt`` (ns)
   * - 42c5af4
     - release 1.0
     - 13,724 / 382 (13,748)
     - 3,843 / 255 (3,841)
     - 3,839 / 333 (3,792)
     - 48,688 / 5,565 (48,721)
     - -0.65 / -0.78 / -0.67 (F2)
     - -0.29 / +0.03 / +0.45
   * - 1442cd5
     - three real products per tap, each kind summed over the taps in F2
     - 12,872 / 325 (12,919)
     - 3,817 / 255
     - 3,752 / 333
     - 47,522 / 5,508 (47,697)
     - -0.75 / -0.67 / -0.71 (F2)
     - -0.29 / -0.41 / -0.36
   * - 392c4e0
     - F3 feedback copies on bits 26:5, negation by inversion and a carry
     - 12,497 / 325 (12,479)
     - 3,829 / 255
     - 3,788 / 333
     - 47,233 / 5,508 (47,303)
     - -0.94 / -0.80 / -0.96 (F2)
     - -0.56 / +0.18 / -0.50
   * - 3e1c290
     - reloaded b1 multiples formed in the update's adders
     - 12,470 / 325
     - 3,165 / 255 (3,160)
     - 3,974 / 333
     - 46,662 / 5,508 (46,592)
     - -0.85 / -0.91 / -0.91 (F2, F2, multiples)
     - -0.62 / -0.64 (multiples) / -0.36 (multiples)
   * - 0422d45
     - b1 step scaled by S in the loop's unit, not registered scaled
     - 12,564 / 325 (12,530)
     - 3,154 / 255 (3,157)
     - 3,607 / 299 (3,605)
     - 46,304 / 5,474 (46,283)
     - -0.89 / -0.82 / -0.88 (multiples, F2, F2)
     - -0.89 / -0.61 / -0.60 (all multiples)
   * - c55492d
     - b2 to b4 scaled by S once per tap for their four F3 copies
     - 11,959 / 325 (11,971)
     - 3,152 / 255 (3,168)
     - 3,579 / 299 (3,594)
     - 45,679 / 5,474 (45,771)
     - -0.68 / -1.28 / -0.65 (FIFO feeder, output stage, F2)
     - -0.42 / -0.95 / -0.30 (all multiples)

A slack marked "multiples" is the update of the b1 multiples in U, which
``loop.txt`` lists because it ends in the slicer. The others in that column
start at the decision register.

Together the steps remove 3,009 cells (6.2%) and 91 registers at synthesis,
2,950 on the mean of three seeds. The three datapath units fall from 21,406
to 18,690 cells. The rest of the total's change is the other units'
variation between builds. The worst paths of c55492d at seeds 0 and 1 lie in
units outside the datapath (the FIFO's feeder word and the output stage's
energy accumulators); its decision register to itself reads -0.240, -0.205
and +0.238 ns.

Three real products. With k1 = x_I (w_I + w_Q), k2 = w_Q (x_I + x_Q) and
k3 = w_I (x_Q - x_I), Re(w x) = k1 - k2 and Im(w x) = k1 + k3. This variant
needs one tap-side sum per tap, where the one with k1 = w_I (x_I + x_Q) needs
two. The sample sums are formed once at the delay line's entry and carried
with x_I and the sign of x_Q. Kept per tap, the three products did not pay:
the shared k1 needs a carry network of its own before both outputs, so
synthesis gave 13,852 cells and 434 registers (mean 13,841). Summing each
kind over the taps in F2 and registering three 25-bit sums (75 flops in place
of 184 product flops) is what pays. For comparison, four real products per
tap summed over the taps gave 13,407 cells and 248 registers (mean 13,425),
and the variant with two tap sums summed over the taps 12,920 and 317 (mean
12,983). The tap sum is not registered at U, because the load edge takes the
taps straight from ``A_DOUT`` and the first symbol's F2 is the next edge.

F3. Each feedback copy is a multiple of 32. Summing the copies on 22 bits,
each negated copy inverted and its +1 sent in as a carry at bit 5, removed
about 400 cells. Scaling each of b2 to b4 by S once for its four copies,
in place of a shift in every copy, removed about 560 more (c55492d). Fewer
feedback operands were not tried: one operand per product would need
registered 3, 5 and 7 multiples of b2 to b4, about 270 flops and their update
adders.

Feedback filter and slicer. The reload after a load formed b1 S times 1, 3, 5
and 7 in adders of their own. The load now clears the multiples and the
reload adds b1 S as the step through the update's adders, which removes about
670 cells. A first form that muxed the old multiples to zero at the reload
gave 3,284 to 3,334 cells and put the reload's fan-out ahead of the adders
(-0.80 ns on that path at seed 0), so the clear moved to the load edge.

LMS. The two 17-bit scaled floors of the b1 step and their shifter go, and
the slicer shifts the 13-bit floor with the reloaded b1: -34 registers and
about 260 cells on the mean. Registering the inverted sum and difference
steps for the per-tap updates (+28 registers) did not pay (3,997, 3,860 and
3,862 cells against 3,974, 3,766 and 3,857) and was dropped. Error scaling,
signs and saturation are already formed once per symbol or belong to each
tap, and we found nothing else to share there.

Timing
------

F2 has, at the slow corner, 8.695 ns less 0.26 ns of uncertainty, setup, the
5% derate and the synthesis margin of 5%. The estimate after its modelled
repair puts every path at +0.07 to +0.22 ns for every step, so the margin that synthesis holds for layout stays in hand. The
placed runs give:

.. list-table:: Placed timing at the slow corner, seed 0 netlists (ns)
   :header-rows: 1

   * - Path
     - 42c5af4
     - 0422d45
     - c55492d
     - c55492d, utilization 0.5346
   * - ``clk`` to ``clk``, worst
     - +0.097 (SRAM read)
     - +0.013 (SRAM read)
     - -1.718 (sequencer to FIFO), 1,472 endpoints failing
     - -1.497 (sequencer), 2 endpoints failing
   * - F2 (into the product or sum registers)
     - +0.712
     - +0.737
     - +0.359
     - +0.583
   * - F3 (into the filter sum)
     - +0.607
     - +0.652
     - +0.527
     - +0.691
   * - b1 multiples update
     - +1.507
     - +1.235
     - +0.999
     - +1.356
   * - Decision register to itself
     - +1.560
     - +1.382
     - +1.037
     - +1.210
   * - Slicer registers to themselves
     - +1.273
     - +1.382
     - +0.923
     - +1.210
   * - Placed components (7 SRAMs included)
     - 53,652
     - 51,454
     - 51,122
     -
   * - Die from the floorplan (um)
     - 1937.76 x 1474.20
     - 1919.52 x 1462.86
     - 1915.68 x 1459.08
     - 1920.96 x 1462.86

The failing paths of c55492d are the sequencer's own: single gates
(``a22oi_1``, ``xnor2_1``) drive 0.12 to 0.15 pF of wire with slews of 1.5 to
1.8 ns, which placement repair left unbuffered. With the utilization lowered
to give the outline of 0422d45 (last column) the failures shrink to two
endpoints but stay in the sequencer. The datapath's stages keep positive
slack in every placed run.

At synthesis the decision register to itself reads -0.294, +0.027 and +0.449
ns for 42c5af4 and -0.329, -0.214 and -0.363 ns for 0422d45, and the first
line of ``loop.txt`` for 0422d45 is the b1 multiples update (-0.893, -0.612,
-0.605). The loop's logic is unchanged, it stays one cycle and no timing
exception was added. The placed loop keeps +1.04 to +1.38 ns
(+1.56 ns for 42c5af4); the routed loop of 1.0 had +1.231 ns and was not
measured again.

Checks
------

On 0422d45 (and on c55492d where stated):

- The locked bench passed all 12 runs of ``design.json`` (102.19 Msym/s, a
  switch of 5 cycles), and so did every step.
- Coverage passed with 99.15% of lines and 97.13% of branches. Mutants passed
  with 29 of 30 caught and 20 of 20 in control logic. Mutant 21 survived:
  ``rtl/dfe_fbf_slicer.sv:144``, bit 0 of the limit stuck at 0 in 5 times
  the clamped b1 (``multiple_q``). No run of the locked bench clamps b1, and
  coverage left the clamped-multiples branches (lines 167, 168, 176 and 181)
  unreached as well.
- A second bench (``tests/bench/dfe_clamp_tb.sv``, 495d11f) loads b1 at
  +2047 and at -2048 for two 64-QAM bursts with both step shifts at 0, so
  that b1 runs into its limits again and again. With it, coverage reaches
  99.61% of lines and 97.95% of branches, the clamped branches included, and
  mutants 30 of 30 (mutant 21 caught by this bench) and 20 of 20. At a
  release only the design's own bench counts, and that still gives 29 of 30.
- On c55492d with both benches: coverage 99.61% of lines and 97.95% of
  branches, mutants 30 of 30 and 20 of 20, and ``make xcheck-rtl`` and
  ``make bench-random`` passed.
- The synthesized netlist (seed 0) is equivalent to the RTL, by the
  equivalence target's steps run with 4 threads, on 0422d45 and on c55492d.
- ``make xcheck-rtl`` passed, and so did ``make bench-random`` (all 12 runs
  from random register values).

Two new checks hold the new structure. In ``dfe_ffe`` the line's sum,
difference and sign must describe one sample, and the three sums must equal
the complex products summed over the taps. In ``dfe_fbf_slicer`` the multiples
must equal b1 (2m + 1) S wherever the loop reads them. Each failed in the
bench on a planted fault: an offset of 1 in the line's difference for one
sample value (10 of 12 runs), the tap w_Q in place of w_I in k3 (12 runs), and 3 in
place of 5 in the second multiple's update (12 runs).

Open
----

- The clamp bench shows that b1 reaches its limits only through coverage,
  since a bench may not look inside the design; it checks the output words
  and the coefficient words against the model.
- The statement of work's 32,000 placed cells is still missed: 51,115 placed
  without the SRAMs for c55492d, before the clock tree and repair.
- The smaller outline moves the SRAMs and narrows the channels and the
  corridor. The placement of c55492d fails setup in the sequencer, on long
  wires that repair left unbuffered: by 1.718 ns on 1,472 endpoints at its
  own outline and by 1.497 ns on 2 at that of 0422d45. The floorplan and placement settings of the closure need to be
  tried again at the smaller size. Clock tree, routing, the ECO stage and
  sign-off were not run, so the global-route overflow, the routed loop and
  sign-off's slack are open.
- Synthesis and the equivalence check ran with 4 threads instead of the
  project's 8; ``make synth`` and ``make equiv`` themselves were not run.
