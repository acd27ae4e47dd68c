Closure with margin
===================

The sign-off of 1315bca passed, but its last global route left 993 tracks
over the adjusted capacity on 601 gcell edges (1,022 at the first route),
the flow estimated every corner with nominal wires and leaned on a setup
margin found by trial, the rows held no decap and the flow had no ECO stage.
This record covers the floorplan and flow changes that followed, each judged
at global route, and the sign-off of the result.

Global-route overflow
---------------------

The first route of 1315bca puts 875 of its 1,022 tracks on Metal2 and Metal4
(vertical), most of them in the corridor between the west column and F1,
from its top (y = 500 to 600 um) down into the lane beside F1, and a second
group in the 20 um east margin beside F1. The nets in those gcells were mostly the
sequencer's own: the placement had 3,360 of the sequencer's 14,825 cells in
the south (the lower coefficient channel, the FIFO channel and the corridor
below F1), and about 300 of its internal nets crossed the corridor. Sharing
the tie cells made it worse at first (4,193 tracks), because the outline
shrinks with the tie area and the corridor narrows with it.

Each trial ran to global route from the same netlist at 8 threads. The
outline stays at 1.3 to 1: a 1.45 outline gave 60 tracks but leaves the
statement of work's shape, so it was dropped.

.. list-table:: Trials at global route (tracks over the adjusted capacity after the last repair)
   :header-rows: 1

   * - Change against the one before
     - Tracks
   * - 1315bca
     - 993
   * - shared ties, a 40 um lane east of the FIFO pair inside the core
     - 4,193
   * - lower channel at 35%, 50% partial blockage west of C4, the east
       margin at 40 um outside the core in place of the lane
     - 1,339
   * - the same with a density limit of 40% in the two south channels
     - global route failed; the FIFO's logic moved north and crossed more
   * - the sequencer in a placement region north of the corridor
     - placement failed; the placer closes a region to all other cells
   * - descriptor pins in front of the backs of C2 and C1
     - 1,272
   * - placement density 0.72 (0.70, 0.74, 0.78 alike gave 360, 516, 536)
     - 28
   * - SRAM read buffers, placed once the rows are cut
     - 51
   * - west lane 48 um, corner blockage at 40%
     - 6
   * - the same with 60 rounds of the first route, or 35% at the corner, or
       density 0.71
     - 6, 7, 11

The result is sensitive to the placement: a 240 um corner blockage gave 289
tracks, and a 48 um west lane with the corner at 50% gave 372. The kept
setting gives 6 tracks on 6 edges, one track each, at the lower channel's
mouth, the top of the corridor and C4's south-west corner, and every edge
over the adjusted capacity still has free tracks. Zero was not reached; the
flow now stops where the last global route leaves more than 10 tracks. The
maps (drawn by ``scripts/congestion_map.py`` from the congestion reports):

.. image:: ../doc/congestion_before.png
   :alt: overflowing gcell edges of 1315bca, in the corridor beside F1 and east of F1

.. image:: ../doc/congestion_after.png
   :alt: six overflowing gcell edges after closure

Two faults turned up on the way. Fixed SRAM read buffers placed at the
floorplan, in the row that touches each SRAM, kept the row cutter from
removing that row, so its rail ran over the SRAM edge and the router reported
shorts against the SRAM (9 markers); the buffers now stand in the next row,
placed after the rows are cut. And the ECO stage's first detailed route ran
only four rounds; it now runs as many as the main route.

Timing correlation
------------------

Estimates and repairs now take sign-off's wire scaling at each corner and the
technology LEF's via resistance. ``make correlation`` compares the flow's slack
at global route (``flow/endpoint_slacks.tcl`` on the global-route database)
with the sign-off run's on its worst 50 setup endpoints at the slow corner
and worst 50 hold endpoints at the fast corner. On a first layout with the old
setup margin of 0.15 ns, the flow was at most 0.20 ns better than sign-off for
setup and 0.17 ns for hold; the setup margin became 0.2 ns and the hold
margin stayed at 0.1 ns. The table of the signed-off layout is
``runs/12_timing_correlation.rst``, written by ``make correlation`` from the
sign-off run below.

.. include:: 12_timing_correlation.rst

The estimate is least accurate on the FIFO's read-data registers, which it
judges up to 0.29 ns too well; they met sign-off with 0.5 ns or more. No
hold endpoint is judged more than 0.1 ns too well.

Ties, decap and ECO
-------------------

The floorplan step gives each tied pin its own tie cell (5,572 tie-high and
30 tie-low cells). After the first global placement ``flow/tie_share.tcl``
groups the loads in 40 um squares, up to 8 to a tie cell, and leaves 1,054
tie-high and 20 tie-low cells; with the ties of ports and SRAM pins the
layout holds 1,074, against 1,860 in 1315bca, where the place-and-route
tool's own repair had merged them by a rule that the project did not state.
The outline counts a shared tie as one eighth of a cell, which is why the
die shrank.

Decap cells fill the rows before detailed routing (``flow/decap.tcl``):
40,512 of them, 478,400 um2. The main detailed route and the ECO's route end
with no violation, and sign-off's routing check and the kit's DRC deck find
none.

The ECO stage (``flow/eco.tcl``) ran on the routed database. With sign-off's
extraction it read the slow corner's setup at +0.420 ns and the fast
corner's hold at +0.061 ns, below its hold margin of 0.02 ns on some
endpoints, so it added or moved 49 cells (35 buffers, 11 delay cells and 3
resized cells, by ``eco_report.txt``), routed them and refilled the rows,
leaving +0.423 ns and +0.083 ns. The report prints a fast-corner setup slack
above 1 ns as +1.000.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of b03efa7 took 67
minutes. Every check of the sign-off command passed but one, and every
script of the project's own passed (scan shift, the four-state reset check,
90 of 90 layout targets and 6 of 6 specification targets)::

    PASS  slack        30 of 30 items passed, 262 s
    PASS  lvs          10 of 10 items passed, 1271 s
    PASS  routing      6 of 6 items passed, 1450 s
    PASS  drc          3 of 3 items passed, 3519 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR faults       2 of 6 items passed, 42 s
            error ungated_register: the command fails without the fault: ...
    SIGNOFF FAIL fermont_dfe (not signed off): 29 passed; failed: faults

Four planted faults failed on their clean copies, because ``make signoff``
built the placed DEF and the hand-off views, which those checks read, only
after the sign-off command. The ``signoff`` target now builds them first
(316087a), and the faults check on the same build then passed 6 of 6 in
375 s. The figures of this run are the record (42c5af4). ``make signoff
SIGNOFF_ARGS=--record`` then ran again from a clean clone of 42c5af4 and gave
SIGNOFF PASS with every own script passing, beside the release run (run
record "Release 1.0").

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 1315bca
     - b03efa7
   * - Setup slack func, slow / typical / fast (ns)
     - +0.331 / +2.668 / +3.361
     - +0.424 / +2.415 / +3.032
   * - Hold slack func, slow / typical / fast (ns)
     - +0.184 / +0.109 / +0.061
     - +0.163 / +0.117 / +0.080
   * - Setup slack shift, slow / typical / fast (ns)
     - +25.967 / +27.473 / +28.337
     - +26.541 / +27.855 / +28.581
   * - Hold slack shift, slow / typical / fast (ns)
     - +0.297 / +0.183 / +0.061
     - +0.162 / +0.117 / +0.080
   * - Global route overflow, last route (tracks, edges)
     - 993, 601 (1,022 at the first route)
     - 6, 6
   * - Router violations, DRC markers, antenna faults
     - 0, 0, 0
     - 0, 0, 0
   * - Placed cells, tie cells
     - 56,179, 1,860
     - 56,281, 1,074
   * - Decap cells, area
     - none
     - 40,512, 478,400 um2
   * - Die
     - 1936.32 x 1489.32 um, 2,883,800 um2
     - 1937.76 x 1474.20 um, 2,856,600 um2 (goal at most 2,890,000)
   * - Utilization of the free area, placed
     - 54.14%
     - 55.81%
   * - Power over the workload window
     - 41.73 mW
     - 40.97 mW (clock 5.46, SRAMs 12.58)
   * - Static IR drop
     - VDD 0.096%, VSS 0.096%
     - VDD 0.097% (1.16 mV), VSS 0.098% (1.18 mV)
   * - Clock skew, port skew, clock slew
     - 0.224 ns, 0.085 ns, 64 ps
     - 0.635 ns, 0.156 ns, 65 ps
   * - Decision loop
     - +0.851 ns
     - +1.231 ns
   * - Coverage, mutants
     - lines 99.6%, branches 97.7%; 30 of 30, 20 of 20
     - lines 99.6%, branches 98.0%; 30 of 30, 20 of 20

The clock skew over all registers grew, and the port skew with it; every
port register stays within the sign-off's bound (the worst, on ``clk`` at
the slow corner, is 0.156 ns from the mean against 0.5 ns).

Not done or not met: the global route does not reach zero overflow, and the
flow's limit of 10 tracks stands in for it; the setup estimate misjudges the
FIFO's read-data registers by more than the repair margin (they meet
sign-off with 0.5 ns or more); the decap capacitance is not known, since
Liberty gives none; dynamic drop was not analysed.
