Fermont-DFE integration notes
=============================

Fermont-DFE is delivered as one flat hard macro, ``fermont_dfe``, on IHP
SG13G2. These notes give what the chip must provide around it and what it can
take from the views. Port functions and timing are in the interface document
and the specification.

Views
-----

``make handoff`` writes the views into ``build/handoff`` from the routed
database.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fermont_dfe.gds``
     - layout, with the seven SRAMs' cells merged
   * - ``fermont_dfe.lef``
     - abstract: outline, pins, obstructions and supply pins
   * - ``fermont_dfe_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
   * - ``fermont_dfe_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the block's own nets
   * - ``fermont_dfe.v``
     - netlist with the scan chains stitched
   * - ``fermont_dfe.sdc``
     - the block's functional constraints as the layout used them

Each timing view is written in a timing session that holds only its own
corner, because a session with several corners loaded gives the fast view
the slow corner's clock-to-output. The views are timed without a driving
cell on the clock ports. All three SPEF files come from the platform's one
set of extraction rules; the sign-off's own extraction scales it by 1.12 and
0.88 for the slow and fast corners, so chip timing with the hand-off SPEF at
those corners is slightly optimistic at slow and pessimistic at fast.

Clocks
------

``clk`` runs at 115 MHz and ``aclk`` at 57.5 MHz, divided from ``clk``
outside the block with rising edges aligned. The block times the two
together as synchronous clocks, with no asynchronous crossing. The chip must:

- keep the skew between the ``clk`` and ``aclk`` ports within 0.2 ns, either
  way, at every corner, because the block's crossing paths were closed with
  exactly that allowance added to their uncertainty (0.46 ns setup,
  0.25 ns hold);
- balance its own tree to the block's clock insertion delay, which the
  timing views carry: in the signed-off layout of 56220da the mean arrival at
  the registers is 1.87 ns for both clocks at the slow corner, and 0.81 ns
  (``clk``) and 0.78 ns (``aclk``) at the fast corner;
- drive both clocks at 25 MHz, in phase and within the same skew, in scan
  shift.

Resets and modes
----------------

Both resets are synchronous and active low: ``rst_n`` must be driven from
the ``clk`` domain and ``aresetn`` from the ``aclk`` domain. Each is
registered twice inside the block. Either may be asserted alone; the
interface document gives the outcome and the cycles at which each ready
returns. ``scan_en`` must be held at 0 in functional mode.

Scan has eight chains: ``scan_in[6:0]`` to ``scan_out[6:0]`` hold the
``clk`` registers and chain 7 the ``aclk`` registers. The SRAMs' built-in
self-test pins are tied off inside the block, and the SRAMs' enables are held
off while ``scan_en`` is 1.

Floorplan and power
-------------------

The outline, pin edges and the 300 x 300 um keep-out in the north-east
corner are as the specification's floorplan section gives them. The keep-out
is blocked on every layer from Metal1 to TopMetal2 and is free for the
sampling-clock PLL. Signals use Metal1 to Metal5 only, and the block's power
grid uses Metal5, TopMetal1 and TopMetal2.

``VDD`` and ``VSS`` are pins on TopMetal2 straps. The SRAMs' ``VDDARRAY!``
joins ``VDD`` inside the block. The block's static drop was signed off at
3% a rail fed at its own pins, so the chip grid's drop up to those pins adds
to it and must be budgeted on top.
