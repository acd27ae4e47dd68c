Release 1.1
===========

The layout of release 1.1 was signed off in two rounds of clean clones on
this machine, each pair run side by side as for release 1.0.

First round, on 96e7309:

- ``make place handoff``, then ``signoff run signoff/fermont_dfe.toml
  --release -j 6``: SIGNOFF PASS, 31 passed, nothing open (frozen, rebuilt
  and levels do not apply to this block), in 34 minutes.
- ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF FAIL on the faults check
  alone, with every other check passing and every script of the project's
  own passing. The planted fault ``spef_unscaled`` reads the typical hand-off
  SPEF, which ``make signoff`` did not build before the sign-off run, so the
  fault's run without the fault failed::

      ERROR faults       8 of 9 items passed, 184 s
              error spef_unscaled: the command fails without the fault: 0 passed, 1 failed
      FAIL check ran to the end: FileNotFoundError: [Errno 2] No such file or directory: 'build/handoff/fermont_dfe_typ.spef'

  The record that this run wrote equals the committed one. With the typical
  SPEF built in that clone, the faults check alone (``--only faults``) then
  passed 9 of 9.

Commit fb20a69 adds the typical SPEF to the inputs that ``make signoff``
builds first; nothing that the layout reads changed. Second round, on
fb20a69:

- ``make place handoff``, then ``signoff run --release -j 6``: SIGNOFF PASS, 31 passed, nothing open,
  in 35 minutes. Its hand-off views have the checksums of those of 96e7309,
  except the GDS, which has the same size and another checksum (a GDS file
  records when it was written; it was not compared further).
- ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS, 30 passed, with the
  kit's extra DRC rules, and every script of the project's own passed, in 53
  minutes. The record it wrote equals the committed one.

Both rounds rebuilt the layout from synthesis on, and every clone gave the
die of 1894.56 x 1440.18 um, 10 tracks of global-route overflow and the same
ECO report as the working tree. The committed record came from the sign-off
checks of the same layout in the working tree (run record "Floorplan of
release 1.1").

The project's own scripts in the second round's ``make signoff``::

    SCAN TRACE PASS: 5430 flops on 8 chains, 53 spare flops apart
    SCAN SHIFT PASS: 8 chains, 827 cycles, 1186 bits checked
    XCHECK PASS: no control output unknown from reset on
    109 passed, 0 failed
    PASS clock gating: 5287 of 5430 flops gated (97.4%), 143 ungated as allowed, 0 ungated otherwise, 0 clocks not traced
    PASS loop setup (func, slow corner): loop slack 1.014 ns, captured 8.695 ns after launch (period 8.695)
    6 passed, 0 failed

Before and after
----------------

Release 1.0 is the record of 42c5af4 (run record "Release 1.0"); 1.1 is the
release of fb20a69, whose layout is that of 96e7309. Timing is
sign-off's, in the functional mode unless named, and the tree figures come
from the project's clock report.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (42c5af4)
     - 1.1 (fb20a69)
   * - Cells after synthesis (sign-off's count)
     - 48,681
     - 42,306
   * - Cells by unit (synthesis): sequencer, FFE, FIFO
     - 15,462, 13,724, 6,441
     - 14,314, 12,043, 4,510
   * - Cells by unit: slicer, LMS, configuration, output, coefficient store, AXI
     - 3,843, 3,839, 1,968, 1,567, 1,335, 223
     - 3,184, 3,604, 1,449, 1,569, 1,303, 222
   * - Registers
     - 5,565
     - 5,430
   * - Cells in the routed layout (spare cells and their ties aside)
     - 56,281
     - 52,050 (and 583)
   * - Die
     - 1937.76 x 1474.20 um, 2,856,600 um2
     - 1894.56 x 1440.18 um, 2,728,500 um2
   * - Utilization of the free area, floorplan / placed
     - 54.04% / 55.81%
     - 54.15% / 56.98% (spares another 0.60%)
   * - Setup, slow / typical / fast
     - +0.424 / +2.415 / +3.032 ns
     - +0.392 / +2.526 / +3.116 ns
   * - Hold, slow / typical / fast
     - +0.163 / +0.117 / +0.080 ns
     - +0.280 / +0.163 / +0.091 ns
   * - Shift setup, slow / typical / fast
     - +26.541 / +27.855 / +28.581 ns
     - +26.290 / +27.693 / +28.479 ns
   * - Shift hold, slow / typical / fast
     - +0.162 / +0.117 / +0.080 ns
     - +0.333 / +0.180 / +0.098 ns
   * - Decision loop
     - +1.231 ns
     - +1.014 ns
   * - Clock tree of ``clk``: buffers and inverters, levels
     - 1,662, 11 to 14
     - 1,782, 11 to 14
   * - Clock gates, with copies
     - 181
     - 305, 511 with the copies
   * - Register skew of ``clk``, slow corner
     - 0.471 ns
     - 0.152 ns
   * - Hold buffers of the repair after the tree
     - 562
     - 466
   * - Power: total, clock, registers, logic, SRAMs, leakage
     - 40.97, 5.46, 11.51, 11.41, 12.58, 0.04 mW
     - 40.99, 7.89, 10.07, 10.44, 12.58, 0.04 mW
   * - Static IR drop, VDD / VSS
     - 0.097% / 0.098%
     - 0.161% / 0.106%
   * - Global route overflow
     - 6 tracks
     - 10 tracks
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
   * - Coverage, lines / branches
     - 99.6% / 98.0%
     - 99.2% / 97.5%
   * - Mutants
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20 (one survivor, below)

The 1.0 tree figures are the clock report run on 1.0's tree database (run
record "Clock tree"); 1.0's cell count after synthesis is its record's.

What the figures say
--------------------

- Synthesis lost 13% of its cells and the routed layout 7.5%, because the
  flow's own cells (scan, ties, clock tree, repairs) did not shrink with the
  logic. The SRAM BIST pins now each have a tie cell of their own (run record
  "Release review findings in the flow").
- The registers' and the logic's power fell by 2.41 mW, and the clock's rose
  by 2.43 mW: the netlist has 124 more clock gates, and the 289 gate copies
  that hold the register skew to 0.152 ns switch on every edge. The total is
  0.02 mW above 1.0's, so the clock and total power targets are missed.
- The tree has 120 more buffers and inverters than 1.0's, on as many levels,
  so those targets are missed as well; the hold buffers after it fell by 96.
- The three-multiplication F2 stage, whose budget the review questioned
  (DR-37), meets the slow corner by 1.173 ns on its worst path, from a tap
  register. The worst setup path of the block is a C4 read capture (+0.392
  ns), and the decision loop has 1.014 ns, against 1.231 ns in 1.0.

Not run or open
---------------

- One mutant of the draw survives the design's own bench: bit 0 of the b1
  limit in five times the clamped b1 (``rtl/dfe_fbf_slicer.sv``, the b1
  multiples). No run of the locked bench drives b1 to a limit. The extra
  bench ``tests/bench/dfe_clamp_tb.sv`` does and catches it (run record "Area
  recovery: equalizer datapath"), but sign-off's mutant score counts the
  design's own bench, so it reads 29 of 30, above the 85% bar.
- ``make mutant-proofs`` proved release 1.0's one survivor, a mutant of the
  sequencer's chunk count, with a shadow register patched into the 1.0
  sequencer. The patch no longer applies to the rewritten sequencer, and the
  1.1 draw has no such survivor, so the target and its cases were removed
  after the release commit.
- Placed cells, clock power, total power, the tree's buffers and levels, and
  zero global-route overflow are missed; the README lists them with their
  causes, and the cell count stands in ``signoff/pending``.
- ``make release-compare`` compared the sequencer (8 cycles), the sample FIFO
  (6), the configuration (24) and the coefficient store (30) with 1.0 on the
  release's RTL, all equal. The equalizer's comparison times out and was not
  run here.
- The release run's DRC ran the kit's main rules, as the sign-off command
  does for a block of this size, and the record run added the extra rules.
- No dynamic drop analysis, and no decap capacitance, since the kit's Liberty
  gives none.
