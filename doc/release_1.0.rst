Fermont-DFE release 1.0
=======================

Release 1.0 hands Fermont-DFE to chip integration as one flat hard macro,
``fermont_dfe``, on IHP SG13G2 at 115 MHz. The release commit is 42c5af4.
An earlier version of this note said that the commit was tagged ``v1.0``. No
such tag is in the repository, because only the branch is kept, so a release
is marked by its version and commit in this note and in the README. The release run of the sign-off command on a clean clone of
it gave SIGNOFF PASS with nothing open, and ``make signoff`` on another clean
clone ran every check with the kit's extra DRC rules and the project's own
scripts (run record "Release 1.0"). The layout is that of the closure work
(run record "Closure with margin").

Views
-----

``make handoff`` builds every view from a clean checkout into
``build/handoff``, checks the abstract against the routed layout and writes
a manifest with each view's size, checksum and commit. The integration notes
describe them.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - layout
     - ``fermont_dfe.gds`` with the SRAMs merged
   * - abstract
     - ``fermont_dfe.lef``
   * - netlists
     - ``fermont_dfe.v`` for timing, ``fermont_dfe_power.v`` with supply
       connections for chip LVS
   * - constraints
     - ``fermont_dfe_func.sdc``, ``fermont_dfe_shift.sdc``
   * - parasitics
     - ``fermont_dfe_slow.spef``, ``fermont_dfe_typ.spef``,
       ``fermont_dfe_fast.spef``
   * - timing views
     - ``fermont_dfe_MODE_CORNER.lib`` for ``func`` and ``shift`` at
       ``slow``, ``typ`` and ``fast``
   * - manifest
     - ``manifest.txt``

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner (both modes)
     - +0.424 ns, TNS 0
   * - Hold slack, fast corner (both modes)
     - +0.080 ns
   * - Decision loop
     - +1.231 ns in one cycle, no exception
   * - Symbol rate, channel switch
     - 102.19 Msym/s, 5 cycles
   * - Die
     - 1937.76 x 1474.20 um (2,856,600 um2)
   * - Placed cells
     - 56,281 (48,681 after synthesis)
   * - Power over the workload window
     - 40.97 mW
   * - Static drop
     - VDD 0.097%, VSS 0.098%
   * - DRC, LVS, antennas, router violations
     - 0, clean, 0, 0
   * - Global-route overflow
     - 6 tracks on 6 gcell edges
   * - Coverage, mutants
     - lines 99.6%, branches 98.0%; 30 of 30 and 20 of 20

Open items
----------

- 56,281 placed cells against the statement of work's estimate of 32,000
  (``signoff/pending``; specification, section Size).
- 6 tracks of global-route overflow remain, one on each of 6 gcell edges;
  the flow stops above 10.
- The flow's setup estimate misjudges the FIFO's read-data registers by up
  to 0.29 ns, more than the 0.2 ns repair margin; they meet sign-off by
  0.5 ns or more.
- No decap capacitance is stated, since the kit's Liberty gives none, and no
  dynamic drop was analysed.
- The integration notes' known limits give the rest, among them the scaled
  SPEF unit and the port budgets written against internal reference pins.
