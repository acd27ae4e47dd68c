Clock tree
==========

The tree of release 1.0 was the tree builder's own. From the south-edge port
it built a binary trunk whose upper levels had a fanout of one or two, and
below every clock gate a tree of its own, which for the gates whose
registers spread across the die (up to 1,172 x 571 um for the product gate
of the FFE) crossed most of it again. The clock report of the 1.0 tree
database, run with the new report script, gave::

    clk   slow  register skew 0.471 ns
    clk   fast  register skew 0.210 ns
    clk   tree: 5483 sinks, 1662 buffers and inverters, 177 clock gates, levels 11 to 14
    aclk  tree: 89 sinks, 38 buffers and inverters, 4 clock gates, levels 12 to 14

and the tree stage's log stated that a tree was built to end up to 1.33 ns
later than it could, to spare hold: the whole ``aclk`` tree was delayed to
the ``clk`` latency with about ten extra levels.

Changes
-------

- A hook before the tree copies every clock gate whose registers spread over
  more than 600 um (half perimeter), one copy for each part of the group,
  and places each gate in the middle of its registers. 44 of the 181 gates
  are copied, 86 copies in all.
- The tree builder no longer delays the ``aclk`` tree (an option of its own,
  set in tools/). The hook after the tree balances it at the root, as
  before, now with six buffers instead of one.
- The tree builder's cells are listed, inverters first, with buffers of
  drive 4 to 16.
- The clock report gives the register skew, the tree's buffers, gates and
  levels, and stops the flow above 0.25 ns of ``clk`` skew at the slow
  corner, where a register has no clock, or where a clock passes a cell
  that is neither buffer nor clock gate. The two planted faults in
  tests/cases, each run once on a copy of a tree database, stopped it with
  FLW-0953 (an AND gate in a clock path) and FLW-0955 (a register moved off
  its clock), and a limit of 0.1 ns stopped it with FLW-0954.

Trials
------

Each trial ran the tree stage with its repair on the placement of release
1.0. The clock power column is the flow's own estimate at the slow corner
with placement wires and a fixed activity (every gate enable high 85% of
the time, 0.1 toggles a cycle elsewhere), used only to rank the trials; it
read 12.8 mW for the 1.0 tree.

.. list-table::
   :header-rows: 1

   * - Trial
     - Gates
     - ``clk`` buffers
     - Levels
     - Skew, slow (ns)
     - Hold buffers
     - Clock power estimate (mW)
   * - Tree builder's option to copy gates
     - 177
     - 1,662
     - 11 to 14
     - 0.471
     - 562
     - 12.8
   * - Gate copies at 150 um
     - 1,078
     - 1,432
     - 8 to 10
     - 0.102
     - 484
     - 17.2
   * - Gate copies at 300 um, no inverters
     - 561
     - 1,420
     - 8 to 10
     - 0.142
     - 467
     - 15.5
   * - Gate copies at 600 um
     - 263
     - 1,496
     - 10 to 13
     - 0.152
     - 476
     - 13.5
   * - Gate copies at 1000 um
     - 191
     - 1,153
     - 9 to 12
     - 0.254
     - 502
     - 13.9
   * - Copies of at most 8 registers within 150 um, trunk only
     - 1,247
     - 401
     - 10 to 12
     - 0.214
     - 497
     - 13.1
   * - Copies at 600 um, no delayed ``aclk`` (layout A)
     - 263
     - 1,275
     - 9 to 11
     - 0.210
     - 510
     - 14.3
   * - As A, with the cell list (layout B)
     - 263
     - 1,424
     - 8 to 12
     - 0.219
     - 518
     - 13.2
   * - As A, inverters and ``sg13g2_buf_4`` only
     - 263
     - 1,668
     - 14 to 19
     - 0.382
     - 676
     - 13.1

The tree builder's own option to copy gates gave a tree identical to 1.0's, so the first row stands for both. With the tree
builder given only the clock ports, gates that drive their registers
directly cut the buffers to 401, but the gate cell is weak: its output slew
reached 0.39 ns at the slow corner with eight registers 150 um apart, so
every gate needs a buffer below it. A leaf buffer of our own below every
gate (1,791 leaves within 80 um, 670 gate copies) gave 0.197 ns of skew but
2,231 buffers. The buffer count moves by up to a third between trials that
differ only slightly (1,740 at 400 um against 1,496 at 600 um and 1,153 at
1000 um), since the tree builder's choices change with them.

Layouts A and B were routed in full, through the ECO stage to GDS.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Layout B
   * - Register skew of ``clk``, clock report, slow / fast (ns)
     - 0.471 / 0.210
     - 0.219 / 0.109
   * - ``clk`` tree: buffers and inverters, levels
     - 1,662, 11 to 14
     - 1,424, 8 to 12
   * - ``aclk`` tree: buffers and inverters, levels
     - 38, 12 to 14
     - 34, 11 to 12
   * - Clock gates
     - 181
     - 267
   * - Hold buffers of the repair after the tree
     - 562
     - 518
   * - Hold cells in the final layout, every stage
     - 870
     - 771
   * - ``aclk`` mean less ``clk`` mean, slow / fast (ns)
     - +0.109 / -0.028
     - +0.034 / -0.080
   * - SRAM clock pins against the register mean, slow (ns)
     - -0.061 to -0.141
     - -0.026 to -0.184
   * - ECO stage after repair: setup slow, hold fast (ns)
     - +0.423, +0.083
     - +0.404, +0.087
   * - Global route overflow (tracks, edges)
     - 6, 6
     - 8, 7
   * - Sign-off timing: setup slow, hold fast (ns)
     - +0.424, +0.080
     - +0.407, +0.083
   * - Sign-off clock skew, port skew (ns), clock slew (ps)
     - 0.635, 0.156, 65
     - 0.248, 0.110, 64
   * - Sign-off power check: clock / total (mW)
     - 5.46 / 40.97
     - 6.14 / 41.77

The 1.0 column takes its sign-off figures from run record "Closure with
margin". Layout B ran sign-off with ``--only power`` and with ``--only
equiv,structure,clocks,slack,electrical``, each in a folder of its own::

    PASS  power        4 of 4 items passed, 286 s
    figures: power_mw=41.771
    PASS  structure    7 of 7 items passed, 28 s
    PASS  equiv        6 of 6 items passed, 42 s
    PASS  electrical   19 of 19 items passed, 251 s
    PASS  slack        30 of 30 items passed, 252 s
    PASS  clocks       16 of 16 items passed, 504 s
    figures: period_ns=8.695 setup_slack_ns=0.40692 hold_slack_ns=0.083095

The equivalence check proves the final netlist, gate copies included, equal
to the synthesized one.

Layout A, whose tree came out without inverters, had sign-off's clock power
at 6.42 mW and 41.92 mW in all. Its sign-off timing (``--only
equiv,structure,clocks,slack,electrical``) passed every item, with setup
+0.345 ns, hold +0.083 ns, a clock skew of 0.260 ns (0.635 ns for 1.0), port
skew 0.085 ns and clock slew 66 ps.

The sign-off power check's instance table gives the clock cells of 1.0 and
layout B:

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.0 (mW)
     - Layout B (mW)
   * - Clock buffers and inverters
     - 5.05 (1,699 cells)
     - 5.47 (1,452 cells)
   * - of which ``sg13g2_buf_8`` and ``sg13g2_buf_16``
     - 1.81 (91 cells)
     - 2.89 (188 cells)
   * - Clock gates
     - 0.41 (181)
     - 0.66 (267)

Open
----

- Clock power and total power are above release 1.0 (6.14 against 5.46 mW,
  41.77 against 40.97 mW), after three attempts: the span of the gate
  copies, smaller tree cells (``sg13g2_buf_2`` to ``buf_8``, whose estimate
  rose) and the inverter-first cell list (6.42 to 6.14 mW). The cause is
  the 86 gate copies (0.25 mW) and the tree builder's larger buffers, which
  take 1.08 mW more than in 1.0 although the tree has 247 fewer cells. A
  fourth trial at the tree stage, with inverters and ``sg13g2_buf_4`` only,
  barely moved the estimate and lost the skew (0.382 ns on 19 levels), so it
  was not routed.
- The clock report gives the ``clk`` skew at the tree stage, with placement
  wires. Sign-off's clock skew after routing was 0.248 ns on layout B and
  0.260 ns on layout A, the latter over 0.25 ns; how sign-off defines that
  figure was not examined, and the two were not compared register by
  register.
- Global route overflow rose from 6 to 8 tracks, within the flow's limit
  of 10.
- Layout B's power is 1.97% above the recorded sign-off figure of
  40.97 mW, just inside the record check's 2%. The recorded figures were not
  refreshed, since that takes a full sign-off run of the new layout.
- Not run on these layouts: the full sign-off (DRC, LVS, IR drop, the
  bench on the final netlist, faults and record), the equivalence target of
  the placed netlist (unchanged, since the copies come after placement) and
  the project's clock-gating and scan checks.
