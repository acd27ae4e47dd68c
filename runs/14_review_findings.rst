Release review findings in the flow
===================================

The release review left three findings in the layout flow and the hand-off:
the routed DEF shows no routing blockage over the keep-out, the slow and fast
SPEF carry their corner in a scaled unit rather than in their values, and
the layout has no spare cells for metal-only changes. We changed the flow
for each on branch ``flow-findings``, from main at dd0e537, and ran it from
the synthesized netlist of the release to GDS and the hand-off views, at 8
layout threads. The synthesized netlist and the RTL are those of the release.

Keep-out in the routed DEF
--------------------------

We read the seven routing obstructions and the blockages in each stage's
database of the release build, in a session of their own for each.

.. list-table::
   :header-rows: 1

   * - Stage
     - Routing obstructions
     - Placement blockages
   * - ``3_place.odb`` to ``5_4_eco.odb`` (place, tree, global and detailed route, fill, ECO)
     - 7
     - 28
   * - ``6_final.odb``
     - 7
     - 28
   * - ``6_final.def`` and so ``final.def``
     - 0
     - 28

The stock final report writes ``6_final.odb``, then deletes every routing
obstruction, then writes ``6_final.def``, from which the GDS is streamed and
which the flow copied as ``final.def``. No stage of the project's own loses
them. ``final.def`` is now written from ``6_final.odb`` in a session of its
own, and the GDS is still streamed from ``6_final.def``. The two DEFs differ
only in the seven lines and the count::

    < BLOCKAGES 28 ;
    ---
    > BLOCKAGES 35 ;
    >     - LAYER Metal1 RECT ( 1637760 1174200 ) ( 1937760 1474200 ) ;
    ...
    >     - LAYER TopMetal2 RECT ( 1637760 1174200 ) ( 1937760 1474200 ) ;

The layout target check now also reads the keep-out in the routed DEF. On
the release's ``final.def`` it fails seven items, on the new one none::

    FAIL keep-out blocks Metal1 in the routed DEF: routing blockage over the keep-out
    ...
    FAIL keep-out blocks TopMetal2 in the routed DEF: routing blockage over the keep-out

``make layout-target-cases`` deletes the seven lines from a copy of the new
routed DEF and passes only because the check then fails on Metal1.

Hand-off SPEF units
-------------------

The slow and fast SPEF were the nominal extraction with the header changed
to ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``. They now keep ``*C_UNIT 1
PF`` and every value is multiplied. The check in ``make handoff`` on the
hand-off of 6a379ae reads::

    net *48461: total 0.362968 pF, line 66 *48461:65 0.00722268 pF
    PASS slow net total: *48461 0.406524 pF, 0.406524 expected (1.12 x 0.362968)
    PASS slow capacitance line: *48461 line 66 0.0080894 pF, 0.0080894 expected (1.12 x 0.00722268)
    PASS fast net total: *48461 0.319412 pF, 0.319412 expected (0.88 x 0.362968)
    PASS fast capacitance line: *48461 line 66 0.00635596 pF, 0.00635596 expected (0.88 x 0.00722268)
    7 passed, 0 failed

``make spef-scale-cases`` checks a copy of the typical SPEF whose header
alone says 1.12, which is the old form, and passes because the check fails::

    FAIL slow net total: *48461 0.362968 pF, 0.406524 expected (1.12 x 0.362968)

All six Liberty views and both constraint files were rebuilt from the new
SPEF by ``make handoff``. As a comparison on one layout (the spare-cell
layout before the tie change below), we also wrote the slow functional view
from a header-scaled copy of the same extraction: the insertion delays were
identical, and the 872 delay and slew tables that
both views hold differed by 0.46 ps at most, from the sixth digit of the
scaled values.

Spare cells
-----------

The spare groups go in after global placement. The first placement put them
on a plain grid, and one group stood at the exit of the upper coefficient
channel's mouth. Global route then stopped the flow::

    [INFO FLW-0961] Global route leaves 28 tracks of overflow on 26 gcell edges.
    [ERROR FLW-0962] Global route overflow of 28 tracks is over the limit of 10.

The edges over capacity lay at x = 850 to 1000 um, y = 800 to 830 um, just
south of that group. With every group kept 100 um from the mouths and the C4
corner the same placement gave 7 tracks on 6 edges. In the last run the
groups hold::

    [INFO FLW-0973] 60 spare groups of 8 cells and 3 ties, 480 cells in all, for 47836 logic cells (1.00%), pitch 123 um.

The first sign-off of this layout (checks equiv, rtl, structure,
constrained, clocks, frozen, electrical, placement) failed electrical::

    fail slew/func/slow_1p08V_125C: 6 pins over; worst u_equalizer.u_coef_store.u_c1.u_macro/A_BIST_DIN[22] 1.336 ns (at most 0.5952)

The pin is one of about a thousand SRAM BIST pins that synthesis ties
through trees of buffers and inverters from one tie cell. The repairs never
size these trees, because they carry a constant (RSZ-9918), so their shape
is whatever placement leaves. In this layout one buffer of the tree at
(339.84, 835.38) um drove C1's pins and a buffer at (151.20, 430.92) um,
about 600 um of wire on ``sg13g2_buf_1``. The release passed with the same
trees by their placement alone. Sizing such drivers up in the ECO stage
found nothing, since the flow's timer sees no slew on a constant net, so
that change was dropped. The first placement now gives each pin behind such
a tree a tie cell of its own value and removes the tree::

    [INFO FLW-0952] 148 buffers and inverters of constant trees removed, 996 pins tied at their own tie cells.
    [INFO FLW-0951] sg13g2_tiehi: 5572 tie cells before sharing, 1054 after.
    [INFO FLW-0951] sg13g2_tielo: 1016 tie cells before sharing, 1014 after.

The outline is sized before this step and did not move.

Twice a new cell was given the name of its own net, first the spare ties and
then these tie cells. The written netlist cannot hold both, and sign-off's
netlist reader stopped (``Cannot add cell ... because a signal with the same
name was already created``) before equiv, rtl and structure could run. Both
were renamed, and the layout target check now fails where a cell shares its
name with a net; on the placed DEF of the second case it read::

    FAIL no cell shares its name with a net: 996 names, such as ['u_equalizer.u_coef_store.u_c0.u_macro_tie_A_BIST_ADDR[0]', ...]

The layout checks count the spares apart::

    PASS utilization of the free area: 56.24% of 1429913 um2 (target 54%, accepted 53.5 to 57.0), spare cells and their ties another 0.62%
    PASS every scan flop in one chain: 5565 listed, 5565 scan flops, 0 repeated, 60 spare flops apart
    PASS spare cells placed: 480 cells and 180 ties in 60 groups of 8
    PASS spare tie nets within the fanout limit: 180 tie nets, at most 8 loads (limit 8)

The release's scan trace, run on the routed netlist with spares, fails with
``SCAN TRACE FAIL: 60 of 5625 flops are on no chain``; the new one passes
with ``SCAN TRACE PASS: 5565 flops on 8 chains, 60 spare flops apart``, and
scan shift passes on the routed netlist. The release's specification
target check fails on the hand-off netlist with spares::

    FAIL clock gating: 5422 of 5625 flops gated (96.4%), 143 ungated as allowed, 0 ungated otherwise, 60 clocks not traced
    FAIL scan chains: 5565 of 5625 flops on 8 traced chains (782 782 782 783 782 782 783 89), 0 chains broken

and the new one passes 6 of 6 (``spare cells apart: 660, of which 60
flops``, 5422 of 5565 flops gated, 97.4%, loop slack +1.240 ns). On a copy of that netlist in which
one chained flop was renamed as a spare, the trace failed with ``SCAN TRACE
FAIL: 1 spare flops are on a chain``. The placed netlist with the spares is
proved equivalent to the RTL (``make equiv-placed``, EQUIVALENT, exit 0).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release (dd0e537 build)
     - This branch, last run
   * - Routing blockages over the keep-out in ``final.def``
     - 0 of 7
     - 7 of 7
   * - Layout target checks
     - 90 of 90 (no routed DEF or spare item)
     - 109 of 109
   * - ``*C_UNIT`` of the slow and fast SPEF
     - 1.12 PF and 0.88 PF, nominal values
     - 1 PF, scaled values
   * - Spare cells and their ties
     - none
     - 480 and 180, in 60 groups
   * - Placed cells without the spares (ties, antenna diodes included)
     - 56,281
     - 56,792
   * - Tie cells
     - 1,074
     - 2,068
   * - Utilization of the free area, placed
     - 55.81%
     - 56.24%, spares another 0.62%
   * - Global route overflow
     - 6 tracks on 6 edges
     - 9 tracks on 9 edges (limit 10)
   * - Router violations
     - 0
     - 0
   * - ECO stage, worst slack after (setup slow, hold fast)
     - as run record "Closure with margin"
     - +0.335 ns, +0.089 ns, 43 cells changed
   * - Sign-off worst setup and hold slack
     - +0.424 ns, +0.080 ns
     - +0.338 ns, +0.088 ns
   * - Sign-off placed cells and cell area
     - 56,281, 838,276 um2
     - 57,452 and 853,432 um2, spares included

Sign-off of the spares
----------------------

The sign-off command's help names no setting for spare cells in any of the
checks that cells outside the RTL touch, and its notes on ECOs say that
spares tied and kept from the repairs need no entry, so
``signoff/fermont_dfe.toml`` declares nothing for them. We ran those checks
on the routed layout of 6a379ae (``signoff run signoff/fermont_dfe.toml
--only equiv,rtl,structure,constrained,clocks,frozen,electrical,placement
--out build/signoff/spares -j 4``, 15 minutes)::

    N/A   frozen       the configuration freezes nothing
    PASS  placement    3 of 3 items passed, 24 s
    PASS  structure    7 of 7 items passed, 32 s
            note: constant outputs that are listed: 4
            note: unread inputs that are listed: 4
    PASS  equiv        6 of 6 items passed, 47 s
    PASS  electrical   19 of 19 items passed, 290 s
    PASS  constrained  19 of 19 items passed, 537 s
    PASS  clocks       16 of 16 items passed, 537 s
    PASS  rtl          7 of 7 items passed, 901 s
            note: not a full proof: 555 of 18759 compare points rest on 20000 random cycles (u_decision_out.term[10], ...)
    SIGNOFF PARTIAL fermont_dfe (not signed off): 7 passed; not applicable: frozen; ...

- equiv and rtl pass with the spares in the netlist. The rtl check leaves
  555 compare points to random cycles, as its note says; the layout before
  the tie change left 560.
- structure lists only the four constant outputs and four unread inputs
  that the configuration already allows; no open spare output or tied spare
  input is reported.
- constrained and clocks pass. The spare flops' clock and data pins are
  tied, and neither check reports an unclocked register or an unconstrained
  endpoint for them. 23,742 endpoints are timed, as in the release, and the
  flow's endpoint list at global route holds no spare pin.
- frozen has nothing to compare, since no start database is named.
- electrical failed on the layout before the tie change (13 of 19, the C1
  BIST pins above) and passes on this one.
- placement passes and counts 57,452 placed cells and 853,432 um2 of cells,
  spares included (the release recorded 838,276 um2).

On this layout, the flow's slack at global route against this run's timing
sessions on the worst 50 endpoints
(``make correlation``) gave a mean of +0.032 ns and at most +0.204 ns
optimistic for setup at the slow corner, and +0.034 ns and +0.080 ns for
hold at the fast corner; the worst of those endpoints in sign-off were
+0.338 ns (setup) and +0.088 ns (hold). The faults check
(``--only faults --out build/signoff/faults``) passed 9 of 9, the three
new faults included.

The layout checks that the keep-out blockages and the new cells could
touch ran on the same layout (``signoff run signoff/fermont_dfe.toml --only
macros,grid,routing,antenna,slack,drc,lvs --out build/signoff/layout -j
4``)::

    PASS  grid         7 of 7 items passed, 92 s
    PASS  antenna      1 of 1 items passed, 101 s
    PASS  lvs          10 of 10 items passed, 1318 s
    PASS  slack        30 of 30 items passed, 1397 s
    PASS  routing      6 of 6 items passed, 2353 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  macros       7 of 7 items passed, 2634 s
    PASS  drc          3 of 3 items passed, 3720 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    figures: wire_length_um=3.6432e+06 period_ns=8.695 setup_slack_ns=0.33784 hold_slack_ns=0.088207

The routing check reads the routed DEF with the seven obstructions over the
keep-out and finds no short or marker there. The DRC ran the kit's deck with
its extra rules on the GDS, which is still streamed from the stock DEF;
density was not checked, as its note says. Setup slack fell from +0.424 ns
in the release to +0.338 ns, and hold rose from +0.080 ns to +0.088 ns.

Not checked
-----------

- The whole sign-off was not run in one run on the new layout, so it is not
  signed off. Of its checks, power, ir, gatesim, corners, parasitics, sdc,
  exceptions, size, crossings, goals, rebuilt, levels and record did not
  run, nor did lock, design, bench, coverage and mutants, whose inputs this
  work did not change. The cell area is 1.8% over the recorded figure, near
  the record check's 2%.
- The layout pictures were not redrawn, and the README's table still gives
  the release's figures.
- Global route now leaves 9 tracks, one under the limit of 10. The 996 lone
  tie cells at the SRAM pins and the spare groups both add to the rows next
  to the channels, and no placement of either was tried to win that margin
  back.
- Signoff reports each ``spare_*`` cell as an ordinary placed cell, so its
  placed count and cell area include them.
