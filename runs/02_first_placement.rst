First placement
===============

The first placements ran on the full netlist with the designed floorplan: the
west column of facing SRAM pairs, C4 under the keep-out, pins by edge. They
decided two settings of the placer and the column's position.

Timing-driven placement
-----------------------

With the stock wirelength-driven global placement, the slow corner read
WNS -5.10 ns and TNS -8,279 ns. The worst paths ran through about 65 logic
levels in the sequencer's channel contexts. With wire resistance and
capacitance set to zero the same path arrived at 7.39 ns, so wires cost about
5.8 ns: consecutive gates were placed 100 to 400 um apart, pulled between the
west column and the east edge. Timing-driven global placement brought the
figures to -2.25 ns and -48.6 ns. The placer removes buffers before it starts,
which broke the scan chains' own buffers, so the stitching script now marks
them as not to be touched.

Column position
---------------

The core is taller than the column needs. With the column centred, the spare
height opened gaps of 59.6 um between the backs of the pairs, where the spec
asks for 10 um halos. The column now hangs from the top of the core with 10 um
between backs, and the spare height becomes a strip of rows under F0 next to
the south-edge logic.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - TNS (ns)
   * - wirelength-driven placement
     - -5.10
     - -8,279
   * - timing-driven placement
     - -2.25
     - -48.6
   * - timing-driven, column from the top, later netlist
     - -0.06
     - -0.06

These ran on working copies of the RTL before the control units were
committed. At commit 0855665 the placed timing report (ideal clocks, wires from
the placement, slow corner) gave clk to clk WNS -0.316 ns and TNS -0.683 ns,
with 4 of 11,593 endpoints failing, all from the read data of the coefficient
SRAM C0. The decision loop read +1.719 ns. Hold at the fast corner read
-0.194 ns on 137 SRAM data inputs before any hold repair, as expected from the
SRAMs' hold requirement (design review DR-12).
