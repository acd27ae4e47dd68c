Release 1.3
===========

Release 1.3 is commit 444db4c. Its code is that of 574e07f; 444db4c adds
only the record of sign-off figures (``runs/signoff.csv``) that the record
run of 574e07f wrote, on top of commits that change documents and the
clock picture's script, which no input of the layout or of sign-off reads. The layout is the routed layout of release 1.2 (2db89d9) with a
metal-only ECO: the function changes in the energy word and in ``ID[3:0]``
(specification, section Equalizer; interface document, sections Output
stream and AXI4-Lite registers), and every cell of 1.2 keeps its place.

Runs
----

Each run started from a clean clone on this machine and rebuilt everything
from the RTL on: the 1.2 base from the reverse release patch, its check
against the digests of the 1.2 build, the ECO, the hand-off views and the
sign-off.

- ``make handoff``, then ``make signoff SIGNOFF_ARGS=--record`` on a clean
  clone of 574e07f: SIGNOFF PASS, 31 passed (rebuilt, levels and record do
  not apply: the record was written, not compared), with the kit's extra DRC
  rules, and every script of the project's own passed, in 93 minutes in
  all, with the CI sequence running beside it for the first 16.
- ``make release-signoff`` on a clean clone of 444db4c: SIGNOFF PASS, 32
  passed, nothing open (rebuilt and levels do not apply to this block; the
  record check compared 18 figures with the committed record), in 42
  minutes with the layout. This is the first run of that target, which was
  added after the 1.2 release runs. Its DRC ran the kit's main rules, as the
  sign-off command does for a release of over 10,000 cells, and its
  coverage and mutants count the design's own bench alone (99.2% / 97.5%,
  29 of 30 and 20 of 20). Its frozen figures are those of the record run.
- ``make handoff``, then ``make signoff SIGNOFF_ARGS=--record`` on a clean
  clone of 444db4c: SIGNOFF PASS, 31 passed, with the extra DRC rules, and
  every script of the project's own passed, in 67 minutes beside the
  release run. The record that it wrote equals the committed
  ``runs/signoff.csv`` byte for byte, so the clone stayed clean, and the
  hand-off views of the two clones differ only in the GDS's write time.

The base check of the record run::

    PASS final.def: equal to the build of 2db89d907fc5
    PASS final.v: equal to the build of 2db89d907fc5
    PASS placed.def: equal to the build of 2db89d907fc5
    PASS scan_chains.txt: equal to the build of 2db89d907fc5
    PASS fermont_dfe.v: equal to the build of 2db89d907fc5
    base equal: 5 of 5 files equal to the build of 2db89d907fc5

The ECO stage's report (``build/flow/metal_eco_report.txt``), after one line
for each of the 25 moves::

    pins moved: 25; nets touched: 20; nets created: 6
    detailed route violations: 0
    antenna violations: 0
    cells added, removed, moved or swapped: 0
    scan: spare_46_sdff inserted in chain 4 ahead of u_decision_out.term[15]$_SDFF_PP0_

The project's own scripts in the record run::

    SCAN TRACE PASS: 5783 flops on 8 chains, 1 of them spare flops in use, 53 spare flops apart
    SCAN SHIFT PASS: 8 chains, 878 cycles, 1241 bits checked
    XCHECK PASS: no control output unknown from reset on        (RTL and netlist)
    115 passed, 0 failed                                        (layout targets)
    PASS clock gating: 5640 of 5783 flops gated (97.5%), 143 ungated as allowed, 0 ungated otherwise, 0 clocks not traced
    PASS scan chains: 5783 of 5783 flops on 8 traced chains (813 813 813 814 814 813 814 89), 0 chains broken
    PASS loop setup (func, slow corner): loop slack 1.109 ns, captured 8.695 ns after launch (period 8.695)
    6 passed, 0 failed                                          (specification targets)

Repeat on a replacement machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The machine that made the runs above was replaced before their commits
landed. On the new machine of the same kind (15 cores, 48 GiB), two clean
clones of 444db4c ran side by side on 2026-12-21, with an empty HOME and the
CI sequence beside them for the first nine minutes:

- ``make handoff``, then ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF
  PASS, 31 passed, with the extra DRC rules, and every script of the
  project's own passed with the lines above, in 47 minutes. The record that
  it wrote equals the committed ``runs/signoff.csv`` byte for byte.
- ``make release-signoff``: SIGNOFF PASS, 32 passed, nothing open, in 30
  minutes.

Sign-off's figures line is the same in both (power 32.384 mW, setup
+0.54612 ns, hold +0.086551 ns, 43,378 cells after synthesis, 25,010 timed
endpoints). One note differs from the record run of 574e07f: the ``rtl``
check left 265 of 19,413 compare points to its random runs, against 466
there; the points named first are again the energy terms
(``u_decision_out.term``), and the check passed in both.

The ECO
-------

The netlist of 1.2 was read for the smallest change that computes the 1.3
RTL, and ``eco/eco_list.tsv`` holds it, one row for each pin (cell, pin,
net in 1.2, net in 1.3):

- Energy sum: the spare flop of group 46 becomes ``term_training``. Its D
  comes from the group's mux, which selects 0 under ``core_reset`` (a
  buffered copy with 3 loads) and else the decision word's training bit
  (``u_equalizer.u_lms.dw_data[24]``). Its clock is leaf 3 of the term's
  gated clock (5 sinks before), its reset pin the tie-high of a neighbour
  (4 loads before), and its scan enable the buffered ``scan_en`` net with 2
  loads, the nearest one under the fanout limit of 8. The group's NOR2 forms
  ``term_valid & ~term_training`` and its inverter the complement, which now
  feeds the two repair inverters that drove the addend gates of 14 bits
  from ``term_valid``. The addend gates of bits 4 and 15, which hung on a third
  copy of ``term_valid`` with other loads, move to the gated copies; the
  clear of a burst's first word and the accumulators' clock enables keep
  ``term_valid``.
- ``ID`` revision: bit 0 of the read data register takes
  ``D | (ID read)`` through the inverter and NAND2 of group 4. The net
  ``u_config._0589_`` is low exactly on a register read of index 0 outside
  reset and coefficient access; we showed this over all 4,096 values of its
  12 inputs before writing the row.
- Scan: the spare flop enters chain 4 between ``term_valid`` and
  ``term[15]``, behind the same two inverters that fed ``term[15]``, and
  ``build/flow/scan_chains.txt`` follows.

The ECO stage (``flow/metal_eco.tcl``, ``make metal-eco``) loads a copy of
the base's routed database, checks that every row's pin is on its old net,
starts an incremental global route with the flow's layers and adjustments,
moves the pins (lifting the spare cells' dont-touch for the move), removes
the wires of the 20 nets that gained or lost a pin, ends the incremental
route and runs the detailed router, which wired those nets and moved one
neighbour (``_0766_``). It took 8 seconds, and the stock final report,
routed DEF and GDS another 34. Sign-off's frozen check against the 1.2
routed DEF passed 12 of 12 items: ports, placement, base layers with fill,
pins, pin order, outline, the clock tree (one sink added, excepted by name)
and the wires and vias of TopMetal1 and TopMetal2. Its figures: cells
added, removed, resized and moved 0, nets rerouted 21.

The six spare cells come from two groups and leave 426:

.. list-table::
   :header-rows: 1

   * - Group
     - Used by the ECO
     - Left
   * - ``spare_04``
     - inv, nand2
     - nor2, aoi21, oai21, mux2, buf, sdff
   * - ``spare_46``
     - inv, nor2, mux2, sdff
     - nand2, aoi21, oai21, buf
   * - the other 52 groups
     - none
     - all eight cells each

Of the hand-off views of the clean clone of 444db4c, the LEF abstract and
the SDC of both modes are byte-identical to those of the 1.2 hand-off; the
GDS, the two netlists, the SPEF and the Liberty views differ, as the ECO
changes their nets.

Timing after the ECO
--------------------

Sign-off's timing in the record run is that of 1.2 to the picosecond where
it binds: setup +0.546 / +2.751 / +3.249 ns and hold +0.206 / +0.153 /
+0.087 ns (slow, typical, fast) in the functional mode, shift hold +0.297 /
+0.168 / +0.094 ns, decision loop +1.109 ns, and no pin over its
capacitance, slew or fanout limit at any corner in either mode (electrical,
19 of 19). We timed the paths through the ECO's cells on sign-off's
extracted layout and SPEF of the same layout, with the functional
constraints:

.. list-table::
   :header-rows: 1

   * - Through
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - ``spare_46_mux2`` to ``spare_46_sdff``
     - +4.15
     - +0.79
     - +6.89
     - +0.28
   * - ``spare_46_nor2``, ``spare_46_inv`` (addend, energy sums)
     - +2.78
     - +1.41
     - +6.22
     - +0.51
   * - ``spare_04_inv``, ``spare_04_nand2`` (``core_read_data[0]``)
     - +3.01
     - +0.98
     - +6.33
     - +0.20

No repair was needed.

Equivalence
-----------

Sign-off's ``rtl`` check proves the ECO layout equal to the 1.3 RTL, with
466 of 19,413 compare points resting on random runs (465 of 19,410 in 1.2,
the same multiplier outputs), and its ``equiv`` check proves it equal to the
synthesis of the 1.3 RTL. The first try of ``equiv``, with a plain
synthesis of the 1.3 RTL, left 133 registers of the sequencer's wait counts
undecided after 1,297 s: the small change in the output unit had moved the
synthesis of units that the RTL change does not touch (the sequencer by 91
cells), so their logic no longer matched the layout's. The synthesis now
builds its operators as the base's synthesis did, from the choices that the
base's run writes (186 of 202 operators alike), and ``equiv`` then passed
in 38 s. The base's own synthesis writes those choices and is still
byte-identical to the 1.2 netlist.

The RTL change is confined by the project's own checks (run record
"Confinement of the 1.3 change"): the 12 other RTL files are those of 1.2,
and each changed unit equals its 1.2 version, by induction with registers
paired by name, while no decision word is a training symbol and no ``ID``
read occurs.

Before and after
----------------

1.2 is the record run of 529da05 (run record "Release 1.2"), 1.3 the record
run of 574e07f. Power by group, unit and SRAM comes from ``make
power-breakdown`` on each sign-off build.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (2db89d9)
     - 1.3 (444db4c, code of 574e07f)
   * - Power: total, clock, registers, logic, SRAMs, leakage (mW)
     - 32.45, 5.30, 10.80, 10.60, 5.72, 0.04
     - 32.38, 5.31, 10.75, 10.58, 5.72, 0.04
   * - Power with each SRAM pin state counted at the clock edges (mW)
     - 38.47, of which SRAMs 11.73
     - 38.40, of which SRAMs 11.73
   * - Clock power: free tree, gates with copies, gated trees (mW)
     - 2.57, 0.84, 1.90
     - 2.57, 0.84, 1.90
   * - Power by unit: FIFO (with F0, F1), FFE, LMS, slicer, sequencer, output (mW)
     - 9.32 (5.40), 7.66, 2.89, 2.32, 1.68, 1.35
     - 9.32 (5.40), 7.66, 2.89, 2.32, 1.68, 1.28
   * - SRAM power at sign-off: F0, F1, each of C0 to C4 (mW)
     - 2.91, 2.50, 0.05 to 0.07
     - 2.91, 2.50, 0.05 to 0.07
   * - FIFO SRAM writes per sample / reads per decision (workload)
     - 0.669 / 0.358
     - 0.669 / 0.358
   * - Coefficient word reads and writes per decision
     - 0.0180 each
     - 0.0180 each
   * - Clock gates, gate cells with copies
     - 304, 379
     - 304, 379
   * - ``clk`` buffers and inverters, levels
     - 1,566, 6 to 11
     - 1,566, 6 to 11 (the base's tree; one sink added)
   * - Register skew of ``clk``, slow corner: clock report / sign-off
     - 0.200 / 0.302 ns
     - 0.200 / 0.302 ns
   * - Hold buffers of the repair after the tree
     - 252
     - 252
   * - Worst register clock slew, typical corner (limit 150 ps)
     - 122.6 ps
     - 122.6 ps
   * - Cells after synthesis (sign-off's count)
     - 43,274
     - 43,378 (the 1.3 RTL, operators built as in 1.2)
   * - Cells by unit (synthesis): sequencer, FFE, FIFO
     - 14,184, 11,829, 5,676
     - 14,246, 11,896, 5,660
   * - Cells by unit: slicer, LMS, configuration, output, coefficient store, AXI
     - 3,177, 3,719, 1,440, 1,570, 1,308, 225
     - 3,168, 3,693, 1,458, 1,571, 1,321, 223
   * - Registers
     - 5,782
     - 5,783
   * - Cells in the routed layout (spare cells and their ties aside)
     - 52,531 (and 594)
     - 52,531 (and 594, of which 6 in use)
   * - Die
     - 1923.84 x 1462.86 um, 2,814,309 um2
     - the same
   * - Utilization of the free area, floorplan / placed
     - 54.09% / 56.72% (spares another 0.58%)
     - the same
   * - Setup, slow / typical / fast
     - +0.546 / +2.751 / +3.249 ns
     - +0.546 / +2.751 / +3.249 ns
   * - Hold, slow / typical / fast
     - +0.206 / +0.153 / +0.087 ns
     - +0.206 / +0.153 / +0.087 ns
   * - Shift setup, slow / typical / fast
     - +26.130 / +27.583 / +28.406 ns
     - +26.130 / +27.582 / +28.406 ns
   * - Shift hold, slow / typical / fast
     - +0.297 / +0.168 / +0.094 ns
     - +0.297 / +0.168 / +0.094 ns
   * - Decision loop
     - +1.109 ns
     - +1.109 ns
   * - Symbol rate, switch
     - 102.12 Msym/s, 5 cycles
     - 102.12 Msym/s, 5 cycles
   * - Static IR drop, VDD / VSS
     - 0.157% / 0.092%
     - 0.157% / 0.092%
   * - Global route overflow
     - 5 tracks
     - 5 tracks (the base's global route)
   * - DRC, LVS, antennas
     - 0 (with the extra rules), clean, 0
     - 0 (with the extra rules), clean, 0
   * - Coverage, lines / branches
     - 99.2% / 97.5% by the design's own bench; 99.6% / 98.7% with the extra benches
     - the same
   * - Mutants
     - 29 of 30, 20 of 20 by the design's own bench; 30 of 30 with the extra benches
     - the same
   * - Frozen: cells added, removed, resized, moved; nets rerouted
     - not run
     - 0, 0, 0, 0; 21

What the figures say
--------------------

- No figure of the 1.2 table moved by more than 2%. Power fell by
  0.07 mW, all of it in the output unit (1.35 to 1.28 mW): the energy sums
  no longer add the training terms, so their adder and accumulators toggle
  less on the workload, whose bursts carry preambles.
- The synthesis count rose by 104 cells (0.24%), of which 1 register and
  about a dozen gates are the change; the rest is the synthesis of the
  untouched units, which moves a little even with its operators built as
  in 1.2. The layout is not that netlist: it keeps the 1.2 cells, and
  sign-off's ``equiv`` proves it equal.
- Of sign-off's own figures, ``rtl_simulation_s`` rose by 4.2% (15.0 to
  15.6 s, a run time on a loaded machine). ``mutants_percent`` reads 100 in
  both record runs, with the extra benches; the release runs, which count
  the design's own bench alone, read 96.7.

Not run or open
---------------

- The ECO picture (``doc/eco_picture.png``) draws every wire of the listed
  nets, old and new alike; it cannot show which segments the router laid
  again.
- The layout target check reads no 1.2 routed DEF, so its ECO rows check the
  new nets only; the ECO stage checked every old net on the base.
- No overflow in the bench cuts a burst strictly inside its preamble (the
  second chunk is already in flight when the output stalls); a marked
  sample does.
- The findings that need a full layout stay open: global route 5 tracks
  over, the port buffer step only at the ECO stage, the 16 FIFO flag gates,
  the two skew figures, and the SRAM read paths (integration notes, Known
  limits; ``signoff/pending``).
- Sign-off's DRC did not check density, by its own note, as in 1.2.
