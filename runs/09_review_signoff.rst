Sign-off after the second review
================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
56220da, the first tree with every change of the second review (run record
"Second review cases") and the setup repair margin. It rebuilt synthesis, the
layout to GDS and the hand-off views, and ran the sign-off command with every
check and then the project's own scripts. It took about 93 minutes, 87 of
them in the kit's DRC deck with its extra rules, which ran beside the other
checks.

::

    PASS  bench        16 of 16 items passed, 50 s
    PASS  electrical   19 of 19 items passed, 302 s
    PASS  slack        30 of 30 items passed, 306 s
    PASS  gatesim      24 of 24 items passed, 786 s
    PASS  mutants      2 of 2 items passed, 906 s
    PASS  lvs          10 of 10 items passed, 1305 s
    PASS  drc          3 of 3 items passed, 5197 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fermont_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Scan shift (8 chains, 847 cycles, 1,211 bits), the four-state reset check on
RTL and netlist and the floorplan and scan targets (89 of 89) passed after it.
The clock-gating target failed::

    FAIL clock gating: 5422 of 5565 flops gated (97.4%), 139 ungated as allowed,
         4 ungated otherwise (u_sample_fifo 4), 0 clocks not traced

The four flops are the new sample port registers of ``smp_first`` and
``smp_burst``, which load on the port's valid and ready like the other sample
registers and so have no clock gate. The script's list of port registers
lacked them. With the list corrected (commit 1315bca), ``make
signoff-targets`` on the same build passed 6 of 6. ``make signoff
SIGNOFF_ARGS=--record`` then ran again from a clean clone of 1315bca, which
differs from 56220da only in that list and in documents. It gave SIGNOFF PASS
with the same 29 checks, a byte-identical routed DEF and the same figure file,
and every own script passed: scan shift, the four-state reset check, 89 of 89
layout targets and 6 of 6 specification targets. The figures below hold for
both runs.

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
     - +0.331
     - +2.668
     - +3.361
     - +0.184
     - +0.109
     - +0.061
   * - shift
     - +25.967
     - +27.473
     - +28.337
     - +0.297
     - +0.183
     - +0.061

TNS is 0 in every mode and corner. The worst hold path at the fast corner
crosses from ``clk`` to ``aclk`` (core read data into ``s_axi_rdata``) with
the 0.2 ns port skew in its uncertainty, so the skew allowance is met with
61 ps to spare.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - 29b0964
     - 56220da
   * - Die
     - 1895.52 x 1459.08 um
     - 1936.32 x 1489.32 um (1.300 to 1)
   * - Utilization of the free area
     - 54.02%
     - 54.14%
   * - Cells after synthesis, placed cells
     - 44,972, 51,989
     - 48,681, 56,179
   * - Coefficient channels
     - 328.86 um
     - 343.98 um
   * - Decision loop
     - +1.029 ns
     - +0.851 ns
   * - Clock skew, port skew, clock slew
     - 0.280 ns, 0.091 ns, 66 ps
     - 0.224 ns, 0.085 ns, 64 ps
   * - Global route overflow, router violations, DRC markers, antenna faults
     - 8, 0, 0, 0
     - 1,022, 0, 0, 0
   * - LVS
     - 0 opens, 0 shorts
     - 234,656 instances, 56,683 nets and 227 ports compared, 0 opens, 0 shorts
   * - Static IR drop
     - VDD 0.099%, VSS 0.115%
     - VDD 0.096% (1.15 mV), VSS 0.096% (1.15 mV)
   * - Power over the workload window
     - 42.78 mW
     - 41.73 mW (clock 5.99, SRAMs 12.59)
   * - Symbol rate, switch latency
     - 102.19 Msym/s, 5 cycles
     - 102.19 Msym/s, 5 cycles
   * - Coverage, mutants
     - lines 99.3%, branches 97.1%; 30 of 30, 20 of 20
     - lines 99.6%, branches 97.7%; 30 of 30, 20 of 20
   * - Clock gating
     - 97.3%
     - 97.4%

Global routing left 1,022 tracks of overflow, 672 of them on Metal2, with 0.6%
of the die above capacity and the tightest spot just above F1; the layout of
29b0964 left 8. Detailed routing ended with no violation and DRC is clean, so
nothing fails, but the flow routed on without first clearing the overflow,
and the floorplan has not yet been looked at for the 3,400 added cells.

Not judged by this run: the chip-level share of the IR-drop budget, the
clock port skew at the chip (which integration must check against the 0.2 ns
limit), and anything inside the SRAMs, which LVS and DRC take as the kit's
black boxes.
