Decap cells and rule M1.b
=========================

The case described here is no longer part of the repository. It
synthesized and routed another design, read from the flow's own example
folder, and the repository holds one design only. ``make decap-case``,
``tools/decap_case.mk`` and ``tests/cases/decap`` were removed after release
1.0. They stand at commit e34ec4d, where the runs below were made. The
evidence that remains is the block's own sign-off DRC, with decap cells in
its rows (DRC 0 at 42c5af4, run record "Release 1.0").

The rows of Fermont-DFE hold plain fill cells only, on a note that the kit's
decap cells (``sg13g2_decap_8``, ``sg13g2_decap_4``) break rule M1.b next to
the rails when the stock fill step places them after detailed routing. A
production block must carry decap, so we built the smallest case that should
show the fault and measured the Metal1 around every decap cell. No run marked
M1.b, neither with the decap cells placed after detailed routing nor with
them placed before it by the new hook ``flow/decap.tcl``.

The case
--------

ORFS's gcd block for ihp-sg13g2, read from the flow's own design folder, is
synthesized to 262 cells (34 registers) and taken through the stock flow on
the router, on a 140 x 140 um die with a 100 x 100 um core. The core is the
smallest that the platform's power ring takes, and the flow reports 45%
utilization. Signals are routed on Metal2 to Metal5, as in the project.
``make decap-case`` runs it from ``tests/cases/decap`` in two variants:

- late: ``FILL_CELLS`` holds the two decap cells and the two fill cells, and
  the stock fill step places them after detailed routing;
- early: ``flow/decap.tcl`` is ``PRE_DETAIL_ROUTE_TCL`` and places them
  before detailed routing, and ``FILL_CELLS`` holds the fill cells alone.

We also ran both variants with the project's tracks (``flow/tracks.tcl``,
which lays every Metal1 to Metal5 track on the 0.48 um site grid) and the late
variant at a placement density of 0.9, which packs the cells so that most
decap cells have a logic cell beside them. Every GDS went through the kit's
KLayout deck with its main rules (extra rules off). The flow
writes the pins on datatype 2, which the deck reads, so no pin shapes had to
be copied. ``tests/cases/decap/decap_clearance.py`` then gives, for every
decap cell, the distance from its Metal1 (rails taken out) to the router's
Via1 landings and to the Metal1 of other cells.

To check the cell on its own, ``tests/cases/decap/decap_row.py`` draws four
rows of the kit's decap and fill cells, abutted in all four orientations,
under Metal1 rails of the grid's 0.44 um width that run 5 um past the row
ends.

The project's layout was checked as well, from the routed and global-route
databases of the main working tree's build (not rebuilt here): the late variant by
``filler_placement`` with the four cells on the routed database, and the early
one by ``flow/decap.tcl`` and detailed routing with the stock arguments on the
global-route database. Their GDS, merged as the flow merges it, went through
the deck's Metal1 table alone. These two runs used scratch scripts of the
router's commands, which are not in the repository.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Decap placed
     - Decap cells (8 / 4)
     - Router violations
     - Deck markers
     - M1.b
     - Closest via, cell (um)
   * - gcd, late
     - fill step, after routing
     - 340 / 58
     - 0
     - 9, density only
     - 0
     - 0.400, 0.255
   * - gcd, early
     - hook, before routing
     - 340 / 58
     - 0
     - 9, density only
     - 0
     - 0.400, 0.255
   * - gcd, late, project tracks
     - fill step, after routing
     - 344 / 58
     - 0
     - 9, density only
     - 0
     - 0.445, 0.260
   * - gcd, early, project tracks
     - hook, before routing
     - 344 / 58
     - 0
     - 9, density only
     - 0
     - 0.445, 0.260
   * - gcd, late, density 0.9
     - fill step, after routing
     - 384 / 19
     - 0
     - 9, density only
     - 0
     - 0.430, 0.265
   * - decap rows alone
     - drawn
     - 12 / 12
     - not routed
     - 8, density only
     - 0
     - not measured
   * - Fermont-DFE, late
     - filler placement, after routing
     - 39,929 / 8,319
     - 0 (check only)
     - Metal1 table, 0
     - 0
     - 0.260, 0.235
   * - Fermont-DFE, early
     - hook, before routing
     - 39,933 / 8,318
     - 0
     - Metal1 table, 0
     - 0
     - 0.260, 0.235

Rule M1.b asks for 0.18 um of Metal1 space or notch. The only markers on the
gcd runs come from the global minimum density rules, one marker each over the
whole die and the same in both variants, because the case has no fill::

    M1.j   5.16. M1.j: Min. global Metal1 density [%]: 35.00.   polygon: (0,0;0,140;140,140;140,0)
    TM1.c  5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.
    GFil.g 5.9. GFil.g: Min. global GatPoly density [%]: 15.00.

The others are M2.j to M5.j (35%), TM2.c (25%) and AFil.g (35%). The rows of
decap cells alone pass GFil.g, as their gates cover more than 15% of them.

The closest shapes of the late gcd run, from the clearance script::

    decap to router Metal1: 96 pairs within 0.6 um, 0 below 0.18 um, closest 0.400 um
      0.400 um: decap edge (87.065,92.925;87.065,93.672) (sg13g2_decap_8) to (86.665,93.225;86.665,93.015) (VIA_Via1_XY, sg13g2_and2_1)
      0.405 um: decap edge (104.03,65.82;104.03,65.212) (sg13g2_decap_4) to (104.435,65.655;104.435,65.865) (VIA_Via1_XY, sg13g2_dfrbpq_1)
    decap to other cells: 1011 pairs within 0.6 um, 0 below 0.18 um, closest 0.255 um
      0.255 um: decap edge (69.47,71.6;69.47,70.26) (sg13g2_decap_4) to (69.725,69.717;69.725,71.2) (sg13g2_and2_1)

At (86.7, 93.1) um a Via1 of the router lands on a pin of ``sg13g2_and2_1``,
0.40 um left of the VDD finger of a ``sg13g2_decap_8``. At (104.4, 65.8) um a
Via1 on a ``sg13g2_dfrbpq_1`` pin lies 0.405 um right of a ``sg13g2_decap_4``.
At (69.6, 70.9) um the Metal1 of a ``sg13g2_and2_1`` faces that of an abutted
``sg13g2_decap_4`` across the cell edge at 0.255 um. The gcd routes of the two
variants are identical, so the decap cells placed before routing changed
nothing the router drew.

In the project's layouts the closest pairs are the same in both variants::

    decap to router Metal1: 10033 pairs within 0.6 um, 0 below 0.18 um, closest 0.260 um
      0.260 um: decap edge (1227.01,1323.22;1227.01,1324.526) (sg13g2_decap_4) to (1226.75,1323.985;1226.75,1323.695) (VIA_Via1_YY, sg13g2_xor2_1)
    decap to other cells: 220052 pairs within 0.6 um, 0 below 0.18 um, closest 0.235 um
      0.235 um: decap edge (1480.19,1326.56;1480.19,1325.845) (sg13g2_decap_4) to (1480.425,1325.82;1480.425,1326.375) (sg13g2_and2_1)

At (1226.75, 1323.84) um a Via1 lands on the output pin of a
``sg13g2_xor2_1``, whose Metal1 ends 0.13 um from the cell edge, and the
``sg13g2_decap_4`` beside it keeps its own 0.13 um, which leaves 0.26 um. The
early variant gives 10,036 and 220,088 pairs with the same closest shapes.

Cause
-----

The fault of the note does not occur with this kit, router and grid:

- The decap cells keep their own Metal1 at least 0.13 um inside the outline
  (``sg13g2_decap_4``; 0.155 um for ``sg13g2_decap_8``), and the logic cells
  at least 0.105 um (``sg13g2_and2_1``), so abutted cells leave 0.235 um or
  more.
- The router draws no Metal1 wire, since signals start on Metal2. Its only
  Metal1 is the Via1 landing on a pin, which reaches no nearer to the cell
  edge than the pin itself. The closest in the project lies 0.260 um from a
  decap cell (below), and in gcd 0.400 um.
- The grid's followpins rails lie exactly over the cells' own 0.44 um rails
  and join the decap fingers on the same net, so they form neither a space
  nor a notch, also at the row ends.
- The platform's tap step only cuts the rows, so no tap cell stands beside a
  decap cell.

The kit's decap cell alone beside a stock rail is clean, so there is no kit
fault to record. We found no run behind the note, and it is not borne out.

Fix
---

Decap goes back into the rows through ``flow/decap.tcl``, to be used as the
flow's ``PRE_DETAIL_ROUTE_TCL``. It runs ``filler_placement`` with
``sg13g2_decap_8``, ``sg13g2_decap_4``, ``sg13g2_fill_2`` and
``sg13g2_fill_1``, then ``global_connect`` and ``check_placement``. We chose
it over ``insert_decap`` after ``analyze_power_grid`` because:

- the kit's Liberty gives the decap cells area, leakage and
  ``is_decap_cell`` but no capacitance, so ``insert_decap -cells`` would
  need figures from elsewhere;
- ``filler_placement`` fills every free site, as the stock fill step does,
  and needs no IR analysis first;
- with the decap cells in place before routing, the router checks its own
  shapes against their Metal1, so a later change of tracks, vias or pin
  access cannot put a via beside a decap cell unseen. Placed after routing,
  nothing but the sign-off deck looks at them.

The fill cells go in the same call because ``filler_placement`` stops on a
gap that ``sg13g2_decap_8`` (7 sites) and ``sg13g2_decap_4`` (4 sites)
cannot fill exactly, as the first early run did on a gap of 9 sites at
(74.88, 22.68) um. The stock fill step then finds no gap left. On the
project's global-route database the hook placed 69,819 instances in 0.14 s.
Detailed routing closed with no violation and no antenna fault, and the
router took out 45 of the instances to place its 28 antenna diodes, which
ended at 86 against 87 in the current flow.

``flow/config.mk`` keeps plain fill until a sign-off run with the hook.

Not run
-------

- The project's flow with the hook, and sign-off on it. LVS with decap cells
  is unchecked: each holds one nMOS and one pMOS, which the netlist given to
  LVS must also hold.
- The deck's extra rules, on either case. The project's layouts went through
  the Metal1 table alone.
- The density rules in a layout with fill, and IR drop with the decap cells.
- The project's layouts were taken from the build of the main working tree,
  written at 08:22 to 08:25 UTC on the day of these runs, while that tree
  held uncommitted changes to the flow's scripts. They stand for a working
  copy, not for a commit.

Run times
---------

``make decap-case`` took 312 s on 4 cores from an empty folder, and gave the
same counts and distances as the first runs.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - gcd through the stock flow, late and early
     - 57 s and 62 s
   * - Kit's deck on one gcd GDS, four parts
     - 67 s and 66 s
   * - Kit's deck on the rows of decap cells, four parts
     - 54 s
   * - Router check of the project's late layout, 48,248 decap cells
     - 4 s
   * - Hook and detailed routing of the project's early layout, 4 threads
     - 37 s
   * - Deck's Metal1 table on one project GDS, two parts, two side by side
     - 320 s and 325 s
   * - Clearance script on one project GDS
     - 91 s
