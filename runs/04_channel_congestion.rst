Channel congestion
==================

The first run through the clock tree and global route used netlist
936d51f1dec1 (six taps, before the four-tap commit) in the floorplan with all
six west SRAMs in one column and 64 um channels. The tree and its repair were
clean on placement estimates: setup +0.414 ns at the slow corner, hold +0.219
ns at the slow and +0.100 ns at the fast corner, every SRAM clock pin 11 to
159 ps early, and port registers within 93 ps of the mean arrival. Hold took
331 delay cells, 133 of them on SRAM inputs, far below the 1,900 of design
review DR-12, because the tree clocks the SRAMs early.

Global route failed (GRT-0116) with 16,893 tracks of overflow:

.. list-table::
   :header-rows: 1

   * - Layer
     - Overflow (tracks)
   * - Metal2
     - 2,285
   * - Metal3
     - 9,498
   * - Metal4
     - 1,286
   * - Metal5
     - 3,824

Five per cent of the die was over capacity, peaking at 182% at the east end of
the C2/C3 channel. Counting the nets that cross each channel's open end from
cells inside it gave 472 (C0/C1), 510 (C2/C3) and 327 (FIFO), against about 205
horizontal tracks in a 64 um opening after the router's reserve. The review's
estimate of 230 nets (DR-9) counted the tap registers alone; the SRAM data,
mask and address nets, the AXI capture registers beside each SRAM and the
multiplier operands all cross too. Metal5 over the SRAMs, which the plan
counted on, cannot be reached from inside a channel, since no vertical layer
between Metal4 and the power straps is free over the macros.

No layer adjustment or repair setting can add tracks to a 64 um opening, so the
fix is in the floorplan: the FIFO pair leaves the column for the south-east
corner, which is the plan's own fallback, and the coefficient channels take the
freed height (design review DR-19). doc/congestion_channels.png shows the map
of this run.
