Floorplan of release 1.1
========================

The area recovery took the synthesized netlist from 48,688 to 42,313 cells
and the cell area after scan swap from 772,749 to 712,160 um2. The floorplan
script sizes the outline from that area at 54% of the free area and 1.3 to 1,
so the die shrank from 1937.76 x 1474.20 um to 1894.56 x 1440.18 um. The SRAMs
keep their size, so nearly all of the 43 um of width came out of the strip
between the SRAM column and the FIFO pair and C4 (217 um wide, 260 um in
1.0). Every net between the west half of the die (channels A and B, the FFE,
the descriptor pins) and the east half (sequencer, FIFO logic, slicer, output)
crosses that strip, and with the 1.0 settings global routing left 1,299
tracks of overflow there.

All runs below were stopped at global route (the flow's stop above 10
tracks) on the merged netlist of the three area recoveries, at 8 threads.
The first three rows ran before the clock tree, the spare cells and the tie
change were merged, and the others with them. The overflow is the flow's own
figure (FLW-0961).

What the congestion was
-----------------------

The congestion report of the first run put nearly all of it in the strip
west of C4's south-west corner (x 800 to 1100 um, y 700 to 1000 um), on
vertical edges. Of the 2,103 nets through those edges, 1,136 were the
sequencer's own nets: the placer had packed the sequencer, the densest unit,
into the strip between the column and C4. Two other spots followed it in
later runs, the mouth of the FIFO channel (horizontal) and the corridor
beside F1 (vertical).

Trials
------

.. list-table::
   :header-rows: 1

   * - Change from the 1.0 settings
     - Overflow (tracks)
     - Where, and what we took from it
   * - none
     - 1,299
     - strip west of C4, sequencer's own nets
   * - sequencer and configuration held north of F1 by a region
     - 34,649
     - the FIFO logic moved west instead and everything crossed the strip;
       dropped
   * - Metal2 region adjustment over the lanes
     - 1,379
     - the region adjustment reduces capacity further, it cannot raise it;
       dropped
   * - a site of padding on each side of the sequencer's cells
     - 821
     - spreads the sequencer; kept
   * - padding, and the placer aims at 90% of the routing capacity
     - 700
     - kept
   * - padding of two sites, 90%
     - 2,934
     - the sequencer spread into the corridor; dropped
   * - padding, 90%, placement density 0.65 or 0.68
     - 1,882, 1,154
     - dropped
   * - slicer and output held under C4 by a region
     - over 30,000
     - their nets to the FFE crossed the strip; dropped
   * - padding, 90%, a lane free of cells in the strip under C4
     - 576
     - the FIFO logic moved into channel B and loaded the FIFO channel's
       mouth
   * - FIFO channel of 180 um, with and without that lane
     - 1,761, 1,638
     - the traffic went to the east margin or the corridor; dropped
   * - layer adjustments 0.45 / 0.25 / 0.15, with and without the lane
     - 157, 156
     - capacity is what the strip lacks
   * - 0.35 / 0.2 / 0.15, with and without the lane
     - 110, 66
     - the lane no longer helps; dropped
   * - corner density 25, or 85% of capacity
     - 146, 155
     - dropped
   * - 0.3 / 0.2 / 0.1
     - 22
     - rest at C4's south-west corner
   * - 0.3 / 0.15 / 0.1
     - 8
     - taken
   * - corner density 30 on 0.3 / 0.2 / 0.1
     - 106
     - dropped

The layer adjustments (Metal2, Metal3, Metal4 and Metal5) reserve part of
each layer for the detailed router. 1.0 reserved 55% of Metal2 and 35% of
Metal3, far above the platform's 5%, to shorten detailed routing. The smaller
die needs that room for global routes, and the detailed route of the taken
run is given below. Every run with a placement change moved the congestion
somewhere else, so the trials were judged by where the overflow stood and
why, and each kept change answers one of those spots.

Taken settings
--------------

- ``flow/routing.tcl``: adjustments 0.3 on Metal2, 0.15 on Metal3, 0.1 on
  Metal4 and Metal5.
- ``flow/control_padding.tcl`` (``PRE_GLOBAL_PLACE_TCL``): a site of
  padding on each side of every sequencer cell for global placement.
- ``GLOBAL_PLACEMENT_ARGS``: the placer swells cells until its routes use at
  most 90% of the capacity, since the clock tree and the repairs after
  placement add about 2,000 buffers.
- The floorplan itself is unchanged in form: the same column, FIFO pair, C4
  and lanes, sized for the smaller netlist.

Clock tree on the 1.1 netlist
-----------------------------

The area recovery gave many registers clock gates of their own, so the
netlist has 305 gates where 1.0 had 181. With the gate copies above 600 um,
as the clock tree was first set, the clock report gave 0.329 ns of register
skew at the slow corner: all registers but three lay within 0.21 ns, and
those three, of one gated group of the sequencer's contexts, came 0.1 ns
after the rest. The tree builder's own repair of the standing tree left the
skew as it was. Copying gates above 400 um brings the group in:

::

    clk   slow  register skew 0.152 ns
    clk   tree: 5348 sinks, 1782 buffers and inverters, 585 clock gates, levels 11 to 14
    [INFO FLW-0960] 83 of 305 clock gates copied, 289 copies, for registers over 400 um apart.
    [INFO FLW-0961] Global route leaves 10 tracks of overflow on 10 gcell edges.

Global routing then leaves 10 tracks, at the flow's limit. A run with
Metal2 at 0.25 and the 600 um copies left 6, so zero overflow is not reached
by these means either.

Routed result
-------------

Detailed routing and the ECO stage end with no violation. The ECO stage
changed 44 cells, and the flow's own figures after it are:

::

    after     slow setup +0.391 ns hold +0.293 ns  fast setup +1.000 ns hold +0.096 ns

Sign-off's timing, power and layout checks on this layout (the record run of
``--only bench,size,placement,routing,slack,power,constrained,exceptions,electrical,clocks``
on the working tree of 96e7309, whose figures are the committed record) gave
setup +0.392 ns at the slow corner and hold +0.091 ns at the fast corner.

Timing correlation
------------------

``make correlation`` against that run writes the generated correlation table
that is committed beside this record. On the worst 50 endpoints the
flow's setup slack at global route is 0.040 ns better than sign-off's on
average and at most 0.264 ns better. That one endpoint over the 0.2 ns setup
margin is a C4 read capture register with 0.452 ns at sign-off. Hold is
0.015 ns better on average and at most 0.066 ns, inside the 0.1 ns hold
margin. Both margins therefore stand as set in 1.0.

.. include:: 15_timing_correlation.rst

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 layout, mean / most optimistic (ns)
     - 1.1 layout, mean / most optimistic (ns)
     - Margin (ns)
   * - setup, slow
     - +0.078 / +0.287
     - +0.040 / +0.264
     - 0.2
   * - hold, fast
     - +0.033 / +0.088
     - +0.015 / +0.066
     - 0.1

Not run here
------------

The full sign-off and the release run are in run record "Release 1.1". The
trials above were each judged at global route only, and the two settings of
the layer adjustments that overflowed were not routed.

