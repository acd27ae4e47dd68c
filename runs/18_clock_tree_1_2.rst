Clock tree of release 1.2
=========================

The 1.1 tree spent most of its power before the gates. The power breakdown
of 1.1 (run record "Power breakdown") puts 4.64 mW of the 7.89 mW of clock
power into the free tree, the buffers from the port to the gates, the free
registers and the SRAMs, and 1.34 mW into the 594 gate cells. Each gate and
each copy is a sink of the free tree and switches on every edge, while most
gates are enabled in under a twentieth of the cycles, so every copy costs
full-rate power to save wire that switches at the gate's duty. The tree
builder also made edges far sharper than sign-off asks (66 ps at the
typical corner against a limit of 150 ps), on 11 to 14 levels.

We changed three things, in this order, each judged on a full layout with
sign-off's timing, clock and power checks (``--only
parasitics,slack,clocks,electrical,power``):

- The tree builder aims at 0.2 ns of slew at the slow corner
  (``-max_slew``), which gives about 105 ps at the typical corner.
- Gates are copied only where their registers spread over more than 800 um
  (``CTS_GATE_SPAN``, 400 um in 1.1).
- Each SRAM clock pin is fed by a buffer of its own from four stages up the
  tree (``SRAM_CLOCK_LEAD``, flow/post_cts.tcl), so that the SRAMs are
  clocked ahead of the registers.

Trials
------

The first four rows are the 1.1 netlist (fb20a69) with the flow of 3acb018
and only the tree settings changed; the rest are the 1.2 netlist with the
floorplan of this release (a 30 um lane above C4, 30% density west of its
corner, more upright room at global route; run record "Release 1.2 candidate"). Power
and sign-off skew are sign-off's; register skew, buffers and levels come
from the project's clock report at the tree stage; hold buffers are those of
the repair after the tree. Each run was a layout of its own on this machine
at 8 threads.

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock power (mW)
     - Total (mW)
     - Register skew, tree stage / sign-off (ns)
     - ``clk`` buffers, levels
     - Hold buffers
     - Overflow (tracks)
   * - 1.1 as released: 400 um, no slew aim
     - 7.891
     - 40.989
     - 0.152 / 0.205
     - 1,782, 11 to 14
     - 466
     - 10
   * - no copies, 0.2 ns
     - 4.805
     - 37.898
     - 0.206 / 0.302
     - 1,274, 7 to 10
     - 589
     - 10
   * - no copies, 0.15 ns
     - 5.296
     - 38.453
     - 0.152 / 0.227
     - 1,409, 9 to 13
     - 516
     - 5
   * - 800 um, 0.15 ns
     - 5.625
     - 38.763
     - 0.147 / 0.427
     - 1,517, 9 to 11
     - 395
     - 2
   * - 1.2 netlist, 600 um, 0.15 ns
     - 5.696
     - 32.958
     - 0.179 / 0.283
     - 1,552, 8 to 11
     - 616
     - 1
   * - 1.2 netlist, 800 um, 0.2 ns
     - 5.158
     - 32.435
     - 0.174 / 0.237
     - 1,518, 8 to 10
     - 714
     - 2
   * - the same, SRAM clock pins moved one stage up onto the tree's own nets
     - not run
     - not run
     - 0.300 (clock report stops)
     - 1,511, 7 to 10
     - 676
     - 5
   * - the same, SRAM taps two stages up
     - 5.264
     - 32.362
     - 0.167 / 0.252
     - 1,516, 7 to 10
     - 584
     - 1
   * - the same, SRAM taps four stages up
     - 5.317
     - 32.428
     - 0.184 / 0.278
     - 1,516, 5 to 10
     - 341
     - 5
   * - the same, taps clear of full nets and orphan stages removed
     - 5.270
     - 32.441
     - 0.185 / 0.290
     - 1,516, 5 to 10
     - 355
     - 4
   * - the 1.2 candidate (ties counted at 3 pins a cell, the corner's
       blockage up C4's west side; run record "Release 1.2 candidate")
     - 5.304
     - 32.453
     - 0.200 / 0.302
     - 1,566, 6 to 11
     - 252
     - 5

Without copies the gates' cells fall from 594 to about 300 and the free tree
to under a hundred buffers, but the hold repair after the tree grew (516 and
589 buffers), and at 0.2 ns the clock report stopped the flow on C2, whose
clock pin came 59 ps after the register mean at the fast corner. At 800 um,
29 to 33 of the 1.2 netlist's 304 gates keep copies (54 to 75 copies).

Hold after the tree
-------------------

On the 1.2 netlist the hold repair after the tree grew to 714 buffers. Of the
hold chains in that layout, 133 start at the held lane-0 registers of the
sample FIFO and 114 at other FIFO logic, nearly all on the way into the F0
and F1 inputs, and 115 at the coefficient store's logic into C0 to C4. The
SRAM clock pins came within 20 ps of the register mean (1.1: 94 to 174 ps
early), so every path into an SRAM met its hold time with little room.

- Moving each SRAM clock pin onto the net one stage up raised the load and
  wire of that net, so its registers came late and the register skew rose
  to 0.300 ns. Dropped.
- A buffer of its own for each SRAM clock pin, fed from two stages up,
  left 584 hold buffers; from four stages up, 341. That first form had two
  faults that the trial on the gating netlist showed: sign-off's fanout check
  failed where a tap landed on a net that already drove 8 inputs, and the
  leaf buffer that had served an SRAM alone was left driving nothing, which
  the power breakdown stopped on. The taps now pass by a full net for the
  one above it, and the stages left without a load are removed (twelve in
  the release layout), which gave 355 hold buffers on the same floorplan and
  252 on the release's. The SRAMs then arrive 0.36 to 0.54 ns before the
  register mean at the slow corner (0.50 to 0.57 ns in the release layout),
  and the worst setup slack rose from +0.133 to +0.445 ns because the SRAM
  read paths start earlier. The address and write paths into the SRAMs keep
  several nanoseconds of slack.

Not done
--------

- The slew aim leaves little room at sign-off: the release layout's worst
  register clock pin (a sequencer context register) has 143 ps at the typical
  corner against the limit of 150 ps, where the tree-stage trials gave about
  105 ps.

- The hold margin of the repairs was not changed.
- No trial of the buffer list was made on the 1.2 netlist.
- The free tree's root still takes most of the clock power; no tree of our
  own was built.
