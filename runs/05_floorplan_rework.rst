Floorplan rework
================

With the FIFO pair out of the west column (run record "Channel congestion"),
the first global route of the new floorplan still overflowed about 1,000
tracks. The congestion map showed three causes, each fixed before the next
run:

- The placer spread cells with the platform's 5% layer reserve while the
  router used the project's much larger one, so the placement was too dense
  for the router. The adjustments now live in one script read at the
  floorplan, and both use them.
- About 120 nets between the two coefficient channels ran down the die's west
  edge past the backs of C1 and C2. The column now stands off the west core
  edge with a 40 um lane free of cells.
- Everything south of the column funnels through the gap between C2 and F1.
  The corridor beside F1 is kept free of cells. Blocking it below F1 as well
  made the FIFO SRAMs' clock arrive more than 50 ps late, so that part stays
  open.

C4's east-end pins had no way up past C4, so the die got 20 um side margins
and C4 hangs two halos below the keep-out. Soft blockages at the coefficient
channels' mouths helped and were kept; one in front of C4 made congestion
worse and was taken out. A fence for the decision loop under C4 made both
congestion and timing worse and was not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout, 64 um channels
     - Reworked, netlist 55e479e65b74
   * - Die (um)
     - 1929.6 x 1485.5
     - 1896.00 x 1459.08
   * - Coefficient channels (um)
     - 64
     - 328.86
   * - Global route overflow (tracks)
     - 16,893
     - 8 (Metal2 5, Metal5 3)
   * - Router DRC after detailed route
     - not run
     - 0
   * - Antenna faults after repair
     - not run
     - 0 (121 repaired)
   * - Setup, slow corner, extracted
     - not run
     - +0.477 ns, TNS 0
   * - Hold, slow and fast corners
     - +0.219 and +0.100 ns (after the tree)
     - +0.153 and +0.061 ns
   * - Whole flow, synthesis to GDS
     -
     - 2 min 49 s

The 8 tracks of overflow that remain lie at SRAM corners and pin rows, where
the raw tracks were free; detailed routing was started on that basis and
finished with no violation. Running the global router for 60 rounds instead
of 30 did not remove them.
