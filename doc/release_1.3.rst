Fermont-DFE release 1.3
=======================

Release 1.3 hands Fermont-DFE to chip integration as a metal-only change of
release 1.2: the same flat hard macro ``fermont_dfe`` on IHP SG13G2 at
115 MHz, with every cell, pin and supply wire of 1.2 in its place, and two
functions changed. The release commit is 444db4c; its code is that of 574e07f,
and the commit between them adds the record of sign-off figures. ``make
signoff SIGNOFF_ARGS=--record`` on a clean clone of 574e07f gave SIGNOFF PASS
with the kit's extra DRC rules and every script of the project's own
passing, as did the same command on a clean clone of 444db4c, and ``make
release-signoff`` on a clean clone of 444db4c gave SIGNOFF PASS with nothing
open (run record "Release 1.3"). Release 1.2 is commit
2db89d9 and stays buildable from it.

What changed
------------

- Energy word (specification, section Equalizer; interface document,
  section Output stream): a burst's sum of e_sat,I^2 + e_sat,Q^2 counts only
  the symbols after the preamble (k >= P). The decision words, their error
  fields in training symbols, the ``aborted`` flag, the saturation at
  2^26 - 1 and the word's place and timing are those of 1.2. A burst whose
  decided symbols all lie in the preamble sums to 0, an aborted one too.
- ``ID[3:0]`` (interface document, section AXI4-Lite registers) reads the
  revision, 1; releases 1.0 to 1.2 read 0. Software that reads the energy
  word should check this field.
- RTL: ``dfe_decision_out`` registers the training bit with each energy term
  (``term_training``) and adds no term of a training symbol, and
  ``dfe_config`` returns the revision. The other 12 RTL files are those of
  1.2, byte for byte.
- Layout: the 1.2 layout with 25 pins moved to other nets by the list in
  ``eco/eco_list.tsv``, using six spare cells in groups 46 and 4. Sign-off's
  frozen check gives 0 cells added, removed, resized or moved, 21 nets
  rerouted, and the pins, outline, placement, base layers, clock tree (one
  sink added) and the TopMetal grid of 1.2. The new register is scanned in
  chain 4.

Figures against 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (2db89d9)
     - 1.3 (444db4c)
   * - Power on the workload at sign-off, total / clock
     - 32.45 / 5.30 mW
     - 32.38 / 5.31 mW (targets at most 36.9 / 5.46)
   * - Power with each SRAM pin state counted
     - 38.47 mW
     - 38.40 mW
   * - Output unit (energy sums, output register)
     - 1.35 mW
     - 1.28 mW
   * - Setup, slow / typical / fast
     - +0.546 / +2.751 / +3.249 ns
     - the same
   * - Hold, slow / typical / fast
     - +0.206 / +0.153 / +0.087 ns
     - the same
   * - Decision loop
     - +1.109 ns
     - +1.109 ns
   * - Symbol rate, switch
     - 102.12 Msym/s, 5 cycles
     - 102.12 Msym/s, 5 cycles
   * - Static IR drop, VDD / VSS
     - 0.157% / 0.092%
     - the same
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
   * - Cells after synthesis (sign-off's count), registers
     - 43,274, 5,782
     - 43,378, 5,783
   * - Cells in the routed layout
     - 52,531, and 594 spare cells and ties
     - the same cells; 6 spares in use, 426 left
   * - Die, utilization placed
     - 1923.84 x 1462.86 um, 56.72%
     - the same
   * - Global route overflow
     - 5 tracks
     - 5 tracks (not rerun: no cell moved)
   * - Frozen: cells added, removed, resized, moved; nets rerouted
     - not run
     - 0, 0, 0, 0; 21
   * - Scan: flops on 8 chains, chain 4
     - 5,782, 813
     - 5,783, 814
   * - Coverage, lines / branches (design's own bench)
     - 99.2% / 97.5%
     - 99.2% / 97.5%
   * - Mutants, all / control (design's own bench)
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

The run record "Release 1.3" gives every figure of the 1.2 release table
with its 1.3 value and the cause of each change over 2%.

Views
-----

``make handoff`` builds every view from a clean checkout into
``build/handoff``, after ``make final`` has built the 1.2 base, checked it
against the digests of the 1.2 build and applied the ECO. The views are the
same kinds as in 1.2. The abstract, pins, their order and edges, and the
outline are those of 1.2. The netlist, parasitics and timing views change
with the ECO (integration notes, section Release 1.3 ECO), and the
integration notes' pin, clock, scan and spare tables were written from the
clean hand-off of the release commit.

Open
----

These wait for the next full layout (``signoff/pending``, integration notes,
known limits):

- The routed layout holds 52,531 cells, 1.64 times the statement of work's
  estimate of 32,000 (specification, section Size).
- Global route leaves 5 tracks over the adjusted capacity at the mouth of
  the upper coefficient channel; the detailed route is clean.
- The worst setup paths are SRAM read paths into ``g_capture[1]``
  (+0.546 ns at the slow corner), which a full layout would shorten by
  placing the capture registers at the SRAM.
- The port buffer step acts only at the ECO stage of the layout flow.
- The 16 flag gates of the sample FIFO cost more than they save, about
  80 uW in all.
- Sign-off's register skew (0.302 ns) and the clock report's (0.200 ns)
  differ because they read the tree at different stages.
- The bounded comparison of the FIFO's read side with 1.1 reaches 7 cycles,
  and no upper bound is proved on how long a flush waits (DR-46).
