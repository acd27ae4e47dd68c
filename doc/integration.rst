Fermont-DFE integration notes
=============================

Fermont-DFE is delivered as one flat hard macro, ``fermont_dfe``, on IHP
SG13G2. It runs on two clocks from one source (``clk`` at 115 MHz and
``aclk`` at 57.5 MHz), takes samples and burst descriptors on the west edge,
gives decisions on the east edge below the keep-out, and is configured over
AXI4-Lite from the south edge. These notes give what the chip must provide
around the block and what it can take from the views. The functions and
cycle timing of the ports are in the Fermont-DFE interface document, and the
floorplan and its derivation in the specification, section Floorplan.

Release 1.4 is a new full layout of the functions of release 1.3 on the
same outline, keep-out and pins: every signal pin has the edge, layer,
shape and place of 1.3, so the top level does not change. Every other view
is new. The section Release 1.4 below gives what the chip team must update.

Figures that depend on the layout stand in the generated tables below. Each
table names the hand-off it was generated from, and ``make integration-doc``
writes them again from the views in ``build/handoff``.

Views
-----

``make handoff`` writes the views into ``build/handoff`` from the routed
database, after ``make final``. It runs in about a minute.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fermont_dfe.gds``
     - layout, with the seven SRAMs' cells merged
   * - ``fermont_dfe.lef``
     - abstract: outline, signal and supply pins, obstructions
   * - ``fermont_dfe.v``
     - timing netlist, with the scan chains stitched
   * - ``fermont_dfe_power.v``
     - the same netlist with the supply connections, for the chip's LVS
   * - ``fermont_dfe_func.sdc``, ``fermont_dfe_shift.sdc``
     - constraints of the functional and the scan shift mode
   * - ``fermont_dfe_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the block's own nets at each corner
   * - ``fermont_dfe_func_slow.lib`` and the five others
     - timing views of each mode at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
   * - ``manifest.txt``
     - size and SHA-256 of each view, the commit they were built from and
       whether the tree had uncommitted changes

The parasitics are extracted once with the kit's own rules
(``IHP_rcx_patterns.rules`` from the PDK's OpenRCX files, the same file as the
platform's ``rcx_patterns.rules``), as sign-off extracts them. The typical
SPEF keeps that nominal capacitance. The slow and fast SPEF keep the same
header, ``*C_UNIT 1 PF``, and every capacitance in them (totals, ground and
coupling) is the nominal value times 1.12 or 0.88, as sign-off scales its
corners. Resistance is not scaled. ``make handoff`` checks one net's total
and one of its capacitances in each of the two against the typical SPEF
times the factor before it writes the manifest, and ``make spef-scale-cases``
shows that check failing on a SPEF scaled only in its header.

Each timing view is written in a session that holds only its own corner's
Liberty and SPEF, because a session with several corners loaded gives the
fast view the slow corner's clock-to-output. The views are timed from a copy
of the mode's constraints without ``set_driving_cell``, so that the driving
cell of the clock ports is not counted into every arc. A view holds the arcs
from each port to the registers of its own clock, with the clock tree's
insertion delay inside them. It cannot hold the relationship between the two
clock pins, which the chip must therefore set up itself (see Clocks).

The constraints of each mode are written out by the timer from a session
that read the routed database, the three corners' SPEF and the mode's
constraints. The port budgets then stand as plain ``set_input_delay`` and
``set_output_delay`` lines, one for each port and bound, with no file path
and nothing sourced. As in sign-off, each budget counts from the clock pin of
the register whose arrival lies nearest the mean of its clock at every
corner (``-reference_pin``), so the file is meant for timing the block flat,
with its netlist and SPEF. For a chip timed with the Liberty views, the views
already hold the budgets' clock side.

``make handoff`` then compares the abstract with the routed DEF: every
port's name, direction, layer and position, the supply pins on TopMetal2,
the keep-out blocked on every routing layer, and the size against the die.
The manifest is written only once that check has passed. ``make
abstract-cases`` runs the same check on two edited copies of the abstract
(a moved pin and a keep-out opened on Metal3, from ``tests/cases``) and
passes only when each fails on the item it names.

Pins
----

.. include:: integration_pins.rst

Every signal pin is a small rectangle on the die edge, on Metal2 to Metal5,
whose size the abstract gives. The top must reach each pin from outside the
die on the pin's own layer, because the abstract blocks every layer over the
whole die.

Clocks
------

``aclk`` is ``clk`` divided by two outside the block, with rising edges
aligned. The block times the two together as synchronous clocks, with no
asynchronous crossing and no timing exception between them. The chip must:

- keep the skew between the ``clk`` and ``aclk`` ports within 0.2 ns, either
  way, at every corner. The paths between the two clocks inside the block were
  closed with that skew added to their uncertainty (0.46 ns for setup,
  0.25 ns for hold), and the Liberty views cannot show it.
- define ``aclk`` in its own constraints as a clock generated from ``clk``,
  divided by two, at the divider's output, so that its timer sees the
  alignment.
- balance its own tree to the block's insertion delay of each clock. The
  Liberty views carry it, and the table gives it at each corner.

.. include:: integration_clocks.rst

In scan shift both clocks run at 25 MHz in phase, with the same 0.2 ns
limit on their skew, and ``scan_en`` is 1. In functional mode ``scan_en``
must be held at 0.

Resets
------

Both resets are synchronous and active low. ``rst_n`` must be driven from the
``clk`` domain and ``aresetn`` from the ``aclk`` domain, within the budgets
of the pin table. Each is registered twice at its port (two flops on the
port's own clock) and then drives a buffered tree. Either may be asserted
alone, in any traffic.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
     - Ports
   * - ``rst_n`` low
     - The core, its configuration and counters return to their reset
       values, every channel is disabled, and queued samples and bursts
       are dropped. The AXI interface is not reset.
     - ``smp_ready``, ``dsc_ready`` and ``dec_valid`` are low from the third
       rising ``clk`` edge that sees ``rst_n`` low, at the latest, until the
       reset ends.
   * - ``rst_n`` high again
     - The core leaves reset on the second edge that sees ``rst_n`` high and
       writes the default taps to all 512 modems in 512 cycles.
     - ``smp_ready`` is high from the second edge that sees ``rst_n`` high,
       so the first sample is taken at the third. ``dsc_ready`` rises when
       the initialisation ends, 512 to 520 cycles after the core leaves reset. AXI requests wait
       unaccepted until then.
   * - ``aresetn`` low
     - The AXI interface returns to idle and drops a transaction in
       progress without a response. The core and its streams run on, and
       the configuration is kept.
     - Every AXI output is low from the third rising ``aclk`` edge that sees
       ``aresetn`` low, at the latest, until the reset ends.
   * - ``aresetn`` high again
     - The interface accepts requests again.
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are first
       high after the fourth ``aclk`` edge that sees ``aresetn`` high, so the
       first request is taken at the fifth, or later while the core finishes
       an access that was in progress.

The outcome of a write that a reset meets is given in the interface
document, section Contention.

Test
----

Every flop is a scan flop, and scan shift runs at 25 MHz with ``scan_en`` at
1, which also opens every clock gate through its test enable. Each chain
lies within one clock, and none ends on the first stage of a reset
synchronizer. The spare flops (see Spare cells) are on no chain.

.. include:: integration_scan.rst

Inside the block ``scan_en`` also holds the SRAMs' enables off, so no SRAM is
read or written while the chains shift. The shift simulation of the final
netlist (``make scan-shift``, part of ``make signoff``) checks this: it
watches ``A_MEN`` of all seven SRAMs at every ``clk`` edge of the shift
and fails on any access. The SRAMs' built-in self-test port
is not brought out. The SRAM wrapper ties ``A_BIST_EN``, ``A_BIST_CLK``,
``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``,
``A_BIST_DIN`` and ``A_BIST_BM`` to 0, and ``A_DLY`` to 1, so the chip
cannot run the SRAMs' self-test.

Power
-----

``VDD`` and ``VSS`` are pins on TopMetal2 straps that run east and west
across the block (2.2 um wide, 75.6 um apart for each net, and the two nets
interleaved), stopping short of the keep-out. The supply table under Pins
gives their count and position. The chip connects to them from above. The
SRAMs' ``VDDARRAY!`` joins ``VDD`` inside the block.

The sign-off run of the layout of the sequencer repairs (record run of
7f4835a, run record "Sequencer repairs") measured a static drop of 0.113%
(1.36 mV) on ``VDD`` and 0.102% (1.23 mV) on ``VSS`` at the typical corner,
fed at the block's pins, and 32.28 mW over the workload window of the
testbench, of which 5.15 mW is the clock and 5.73 mW the SRAMs as sign-off
counts them (11.73 mW for the SRAMs with each pin state counted). The specification's limit of 3% per rail is shared between the
block and the chip, since their drops add. The block takes about 0.2 of the
3 points, and the chip's grid up to the block's pins may drop the rest.

The rows hold 37,043 decap cells (31,183 ``sg13g2_decap_8`` and 5,860
``sg13g2_decap_4``) in every gap that they fit, placed before detailed routing. The
kit's Liberty gives these cells no capacitance, so the notes state no decap
capacitance.

Keep-out and routing
--------------------

The 300 x 300 um keep-out in the north-east corner is reserved for the
sampling-clock PLL. It holds no cell, row, supply wire or pin, and the
abstract blocks it on every layer from Metal1 to TopMetal2, which the
abstract check confirms at each hand-off.

The abstract takes the keep-out's blockages from the routed database, and
the routed DEF lists the same seven routing blockages and the placement
blockage as the placed DEF. ``make layout-targets`` checks them in both.

The top may route over the block on no layer. The abstract blocks Metal1 to
TopMetal2 over the whole die, pins aside, and the block's own signals use
Metal2 to Metal5 with its power grid on Metal5, TopMetal1 and TopMetal2.
The chip's own wires to the block end at its signal pins on the edge and at
the TopMetal2 supply straps.

Spare cells
-----------

The block holds spare groups for metal-only changes, spread over the logic
and fixed after global placement. Each group holds an inverter, NAND2, NOR2,
AOI21, OAI21, a 2-input mux, a buffer and a scan flop, with every input tied
low through the group's own tie cells and every output open. A change
connects a spare by cutting its tie in metal and routing to its pins. The
spare flop's clock, data, scan and reset pins are tied, so it holds 0 and
is clocked by nothing until a change connects it, and it is on no scan
chain. The instance names start with ``spare_`` and carry the group's number
and the cell's function.

.. include:: integration_spares.rst

Release 1.4
-----------

Release 1.4 lays the 1.3 RTL out again from synthesis on, with one RTL
change that moves no port or cycle: the sample FIFO's 16 held-flag clock
gates are gone, and the flags load through enables. The functions, ports
and cycle timing are those of 1.3, and ``ID[3:0]`` still reads 1.

What the chip team updates:

- Netlist, timing and power views, SPEF and the GDS: all new. The port
  budgets and clock insertion stand in the tables under Pins and Clocks.
- Scan: the chains are stitched anew by location, with the lengths of the
  scan table above.
- Spare cells: 54 groups of 8 again, placed anew (table above); none is in
  use.
- Physical: the outline, keep-out, supply pins and signal pins are those of
  1.3. The layout target check compares every routed signal pin with the
  list taken from the 1.3 layout, and the abstract check compares the LEF
  with the routed layout.

A later functional change can again be made as a metal-only ECO of this
layout: ``make metal-eco ECO_LIST=FILE`` rewires the routed database by a
list of pin moves into the spare cells, as release 1.3 did on 1.2.

Known limits
------------

- The block places 52,248 cells and 594 spare cells and ties, 1.63 times the
  statement of work's estimate of 32,000 without the spares, with
  ``FFE_TAPS`` = 4 (specification, section Size).
- The cells fill 50.06% at the floorplan and 52.03% once placed of the
  area that the SRAMs, their halos and the keep-out leave free (1,508,910
  um2), against the statement of work's 54% (record run of 7f4835a). The
  outline and keep-out are those of release 1.3, which the chip's top
  level is built round, and the three lanes that hold no cells take
  119,184 um2 of that area (specification, section Floorplan).
- The last global route leaves 1 track over the adjusted capacity where the
  upper coefficient channel's mouth meets the SRAM column; detailed routing
  is clean (run record "Sequencer repairs").
- The SRAMs are clocked 0.34 to 0.79 ns ahead of the registers at the slow
  corner, from clock taps four stages up the tree (specification, section
  Clocks). The hand-off timing views include this.
- The ``clk`` tree is 5 to 12 levels deep from the port, and its latency at
  the slow corner is 1.83 ns; the hold repair took 500 buffers in all (run
  record "Sequencer repairs").
- The worst register clock slew is 108 ps at the typical corner against
  sign-off's limit of 150 ps.
- On the layout of release 1.4 the flow's setup estimate at global route
  was up to 0.80 ns better than sign-off on long Metal5 paths and up to
  0.48 ns worse on sequencer paths of many short nets (run record "Timing
  correlation of release 1.4"); it was not measured again on the present
  layout, whose worst setup slack at sign-off is +0.950 ns.
- The constraints give the port budgets against the mean clock arrival of
  the block's registers through reference pins inside the block, so they
  suit flat timing of the chip; with the Liberty views the budgets are built
  in.
- A spare flop that a change puts to use stays off the scan chains unless
  the same change stitches it in, as release 1.3 did.
- The static drop is analysed at the workload's power only; no dynamic drop
  was analysed, and no decap capacitance is stated.
- The release run of the sign-off command runs the kit's DRC without its
  extra rules for a block of this size; the extra rules ran in the sign-off
  run of the release commit.
