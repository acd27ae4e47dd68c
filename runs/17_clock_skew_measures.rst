Clock skew measures
===================

The flow's clock report gave 0.152 ns of register skew for ``clk`` at the
slow corner on the tree of release 1.1 (run record "Floorplan of release
1.1"), and sign-off's record run on the clean clone of fb20a69 gives
``clock_skew_ns`` = 0.205 on the routed layout of the same release. We
timed that routed layout again to find what each figure measures.

Method
------

``scripts/clock_skew.tcl`` (``make clock-skew SKEW_BUILD=DIR``) times one
corner in one OpenROAD session. It reads the routed DEF of the build folder,
the Liberty of the cells and of the SRAM for the corner, the ``func``
constraints with clocks propagated, and sign-off's extracted SPEF of the
corner, and it stops if a driver with loads is left without parasitics.
For every ``clk`` clock pin it takes the early and the late arrival of the
rising edge from ``report_arrival``, and it spreads them (latest less
earliest) over the edge-triggered registers (5,341 pins), over the
registers and the clock gates (585), and over those and the SRAMs (7). With
``SKEW_PAIRS=1`` it also runs ``report_clock_skew`` and
``report_clock_latency``.

The runs read the build folder of the record run, with the Liberty of the
flow platform, which sign-off reads too. With the kit's own Liberty
(revision 0.1.4 against the platform's 0.1.3) the mean register arrival at
the slow corner came out 4 ps earlier than sign-off's
``clock_arrival_clk_func_slow_1p08V_125C_ns``, while the platform's Liberty
gives sign-off's mean at all three corners to the sixth digit (1.796131,
1.152421 and 0.780547 ns).

Results
-------

.. list-table::
   :header-rows: 1

   * - Measure
     - Corner
     - Parasitics
     - Value (ns)
     - Earliest and latest pin, or worst pair
   * - Clock report: registers, midpoint of early and late
     - slow
     - placement estimate, tree stage
     - 0.152
     - not rerun here (run record "Floorplan of release 1.1")
   * - Same measure on the routed layout
     - slow
     - extracted
     - 0.205012
     - ``u_sample_fifo.g_queue[1].sample_q[49]`` 1.6955,
       ``u_sequencer.g_context[13].pending_good_q`` 1.9005
   * - Sign-off ``clock_skew_ns``
     - not stated
     - extracted
     - 0.205012
     - not stated
   * - Registers, early edge
     - slow
     - extracted
     - 0.194762
     - same two registers
   * - Registers, late edge
     - slow
     - extracted
     - 0.215263
     - same two registers
   * - Registers and gates, midpoint
     - slow
     - extracted
     - 0.638024
     - gate copy ``u_sequencer.g_context[3].u_pending_claim_gate.u_cell_copy177``
       1.2625, ``pending_good_q`` above 1.9005
   * - Registers, midpoint
     - typical
     - extracted
     - 0.122793
     - ``u_sequencer.select_cursor[1]``,
       ``u_sequencer.g_context[3].pending_available_q[5]``
   * - Registers, midpoint
     - fast
     - extracted
     - 0.103705
     - ``u_sequencer.select_cursor[1]``,
       ``u_equalizer.u_coef_store.g_capture[2].value[17]``
   * - ``report_clock_skew -setup``, kit's Liberty
     - slow
     - extracted
     - 1.052716
     - launch ``u_sequencer.g_context[4].current_wait_q[4]`` 2.0455,
       capture gate copy ``..._pending_claim_gate.u_cell_copy177`` 1.1551
   * - ``report_clock_skew -hold``, kit's Liberty
     - slow
     - extracted
     - -0.740169
     - launch SRAM ``u_equalizer.u_coef_store.u_c2.u_macro`` 1.5564,
       capture ``u_equalizer.u_coef_store.g_capture[2].value[11]`` 1.9948

At the slow corner, sign-off's 0.205012 ns is exactly the spread of the
midpoint between the early and the late rising edge over the ``clk``
registers alone, gates and SRAMs left out, with propagated clocks on the
extracted routed SPEF. The constraints set no source latency, so the
arrival at the ``clk`` port is 0 and the figure is network latency only.
This is the clock report's own measure. The early and late edges alone
give 0.195 and 0.215 ns, and adding the gates gives 0.638 ns, because the
gates sit about 0.4 ns higher in the tree than their registers. The typical
and fast corners give less (0.123 and 0.104 ns), so this layout cannot
tell whether sign-off takes the slow corner or the largest of the three.

The 0.152 ns of the clock report is therefore the same measure at an
earlier stage. It was taken right after the tree was built, on wires
estimated from the placement, before global routing, the repairs on its
wires, detailed routing and the ECO stage. The routed layout adds 0.053 ns.
We did not split that between the extraction and the later repairs, since
the tree-stage database was not timed again here.

``report_clock_skew`` measures something else: the worst launch and
capture pair of one timed check, uncertainty included and the common
path's pessimism removed. At the slow corner its worst setup pair ends at
a clock gate's ``CLK`` pin, whose gating check is timed against a register
clocked 0.89 ns later, so it gives 1.05 ns, and 0.79 ns without the
uncertainty. Its worst hold pair launches from an SRAM. It is no measure
of the tree's balance here. The typical and fast corners gave 0.762 and
0.616 ns for setup, from the same kind of pair.

Open and weak
-------------

- ``report_clock_skew`` and ``report_clock_latency`` were run with the
  kit's Liberty only. With the platform's Liberty, ``report_clock_skew``
  had not ended after 13 minutes a corner (the stack stood in its fanout
  search), so ``make clock-skew`` leaves the pairs out unless
  ``SKEW_PAIRS=1``, and its report then says "pairs not run". The pair
  figures above come from sessions of the same script with the kit's
  Liberty, where the register midpoint spread was 0.204999 ns.
- ``report_clock_skew -clocks clk`` fails in this OpenROAD with a Tcl
  error, so the script reads the ``clk`` section of the report for every
  clock.
- The tree-stage figure of 0.152 ns was not reproduced: the clock report
  was not run again on the record run's tree-stage database.
- Clock gates are found by their cell names (``sg13g2_slgcp`` and
  ``sg13g2_lgcp``), because this OpenROAD's Liberty has no clock-gate
  property. A gate of another cell would be counted as neither gate nor
  register.

``make clock-skew-cases`` shows the measure failing on a missing slow SPEF
and on a slow SPEF whose clock net names miss the layout.
