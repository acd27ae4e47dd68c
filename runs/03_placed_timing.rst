Placed timing with four taps
============================

The CI sequence on commit c9ded50 placed the four-tap design and timed it at
the slow corner in the ``func`` mode: ideal clocks, wires estimated from the
placement, no timing repair beyond the placer's design-rule repair. It reached
WNS -0.310 ns, inside the 5% of the period (-0.43 ns) that the trial netlist
had to reach.

.. list-table:: Setup by path group, slow corner
   :header-rows: 1

   * - Group
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - clk to clk
     - -0.310
     - -0.922
     - 5 of 11,201
   * - aclk to aclk
     - +13.370
     - 0
     - 0 of 176
   * - clk to aclk
     - +6.625
     - 0
     - 0 of 37
   * - aclk to clk
     - +3.228
     - 0
     - 0 of 432
   * - inputs
     - +1.842
     - 0
     - 0 of 153
   * - outputs
     - +1.784
     - 0
     - 0 of 80

Decision loop
-------------

The decision register back to itself has +1.670 ns, and the worst path among
all slicer registers +1.556 ns. The path starts at a b1 term register,
selects and negates the multiple, passes the carry-save row and the prefix
adder, and ends at the next term register through the slicer and training
multiplexer. The loop needs no exception (design review DR-16).

Worst paths
-----------

The two worst paths start at the read data of F1 (``A_DOUT``, 6.652 ns after
the clock at the slow corner) and end in the feeder's word register: the
AND-OR gate of the register's load select drives 0.135 pF with a 1.75 ns slew,
because the register stands away from the pin. This is the SRAM load path of
design review DR-17; the clock tree clocks the SRAMs early and repair buffers
the net. The next three are FFE multiplier paths from the delay line into the
product registers of tap 0, at -0.208 to -0.016 ns.

::

    u_sample_fifo.u_f1.u_macro/A_DOUT[40]      6.652   6.652 v
    u_sample_fifo._09266_/Y (sg13g2_a22oi_1)   1.327   7.979 ^
    u_sample_fifo._09267_/Y (sg13g2_inv_1)     0.346   8.326 v
    u_sample_fifo.word_data[40] setup          -0.419, uncertainty -0.260
    slack                                              -0.310 (VIOLATED)

Hold at the fast corner read -0.168 ns on 73 endpoints before any hold repair,
all inputs of the SRAMs (design review DR-12). Every other group had positive
hold slack.
