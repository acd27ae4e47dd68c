First full sign-off
===================

``make signoff`` ran from a clean clone of commit 6df2e60, the first commit
after the RTL freeze: synthesis, the layout flow to GDS (reworked floorplan),
the sign-off command with every check, then the project's own scripts. The
run took 95 minutes, 79 of them in the kit's DRC deck with its extra rules.
The verdict was SIGNOFF FAIL, with 27 checks passed and three failed:

::

    FAIL  structure    4 of 6 items passed, 47 s
            fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_bresp[1], s_axi_rresp[0], s_axi_rresp[1]
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
    FAIL  electrical   17 of 19 items passed, 186 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer8453/X 302 fF (at most 300)
    PASS  drc          3 of 3 items passed, 4717 s
    ERROR record       0 of 1 items passed, 0 s

The constant responses and the unread byte offsets are the interface
document's behaviour (every access answers OKAY; registers are words), so
they are listed as allowed with that reason. The capacitance miss is a buffer
that repair left at the limit on estimated wires and that routing took 2 fF
over it; design-rule repair now keeps 10% inside the limits, and a check of
electrical, slack, routing and antenna on the rerouted layout passed. The
record check had no runs/signoff.csv yet; the next full run writes it.

.. list-table:: By class, run of 6df2e60
   :header-rows: 1

   * - Class
     - Result
   * - Setup
     - +0.223 ns worst (func, slow corner); shift +26.9 ns
   * - Hold
     - +0.080 ns worst (func, fast corner); +0.272 ns at the slow corner
   * - Electrical
     - 1 pin 2 fF over its capacitance limit (fixed after this run)
   * - Clocks
     - skew 0.257 ns, port registers within 0.095 ns of the mean, clock slew 66 ps
   * - Routing
     - 0 router violations, no open or short
   * - Antenna
     - 0
   * - DRC
     - 0, main and extra rules
   * - LVS
     - 10 of 10 items, SRAMs as the kit's black boxes
   * - IR drop
     - 0.11% (1.37 mV), fed at the 53 TopMetal2 pin shapes of each rail
   * - Power
     - 41.67 mW over the workload window (clock 5.73, macros 12.59)
   * - Function
     - bench, gate simulation from three random starts and all ones, coverage
       (lines 99.3%, branches 97.1%), mutants 100% and 100%, equivalence and the
       RTL comparison all pass

The project's own scripts all passed on the same layout: the scan shift
through all eight chains (796 cycles, 1,156 bits checked), the four-state
reset check on the RTL and the netlist, the floorplan and scan targets (89 of
89) and the clock-gating, scan and loop targets (6 of 6: 97.3% of flops
gated, the rest the allowed reset, port and every-cycle registers; the loop
+1.038 ns in one cycle with no exception).
