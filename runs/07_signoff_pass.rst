Sign-off pass
=============

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
29b0964, which carries the three fixes of the first full sign-off. It rebuilt
synthesis, the layout flow to GDS and the hand-off views, ran the sign-off
command with every check, and then the project's own scripts. It took 80
minutes, 75 of them in the kit's DRC deck with its extra rules.

::

    PASS  structure    7 of 7 items passed, 46 s
    PASS  electrical   19 of 19 items passed, 171 s
    PASS  slack        30 of 30 items passed, 175 s
    PASS  gatesim      24 of 24 items passed, 617 s
    PASS  lvs          10 of 10 items passed, 1257 s
    PASS  drc          3 of 3 items passed, 4526 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fermont_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own scripts that followed passed too: scan shift (8 chains, 796 cycles,
1,156 bits), the four-state reset check on RTL and netlist, the floorplan and
scan targets (89 of 89) and the clock-gating, scan and loop targets (6 of 6).
runs/signoff.csv is the figure file that this run wrote with ``--record``;
later runs are held within 2% of it.

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.460
     - +2.554
     - +3.118
     - +0.210
     - +0.133
     - +0.076
   * - shift
     - +26.768
     - +27.997
     - +28.640
     - +0.267
     - +0.159
     - +0.090

TNS is 0 in every mode and corner. The worst setup path runs from the core
reset register to the write data of C1; the worst hold path is an AXI
coefficient write-data register into C1's inputs.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 1895.52 x 1459.08 um (1.299 to 1)
   * - Utilization of the free area
     - 54.02% (floorplan and scan target check)
   * - Placed cells, cell area
     - 51,989 cells, 778,831 um2
   * - Decision loop
     - +1.029 ns, one cycle, no exception
   * - Clock skew, port registers, clock slew
     - 0.280 ns, within 0.091 ns of the mean, 66 ps
   * - Router violations, DRC markers, antenna faults
     - 0, 0, 0
   * - LVS
     - 216,203 instances, 52,497 nets and 223 ports compared, 0 opens, 0 shorts
   * - Static IR drop
     - VDD 0.099% (1.18 mV), VSS 0.115% (1.38 mV)
   * - Power over the workload window
     - 42.78 mW (clock 6.72, SRAMs 12.59)
   * - Symbol rate, switch latency
     - 102.19 Msym/s, 5 cycles
   * - Coverage, mutants
     - lines 99.3%, branches 97.1%; 30 of 30 and 20 of 20 caught

The design is one flat level, so the flat timing of a hierarchy does not
apply: the sign-off command times the whole layout flat with its extracted
parasitics. Hold repair left 393 delay cells in the final netlist, against the
1,900 that design review DR-12 feared, because the tree clocks every SRAM
early.

Not judged by this run: the chip-level share of the IR-drop budget (the
block's own 0.11% is what a chip grid adds to), and anything inside the
SRAMs, which LVS and DRC take as the kit's black boxes.
