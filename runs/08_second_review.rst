Second review cases
===================

A second reading of the plan and the statement of work gave five cases,
DR-24 to DR-28 in the design review. We wrote a bench run or a timing check
for each from the documents, ran it on the design as it stood, and changed the
design only where it failed.

Design as it stood
------------------

The four bench runs ran on the RTL of 03940bb, before any change, with a bench
that drove no burst marks (the ports did not exist yet).

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Result
     - First failure
   * - DR-24, channel enabled in mid-burst
     - ``realign``
     - FAIL, 453 errors
     - ``channel 3 burst 2 modem 71 word 0 of 500: got 471e7f80 expected
       471e1ee9``, the next burst having taken the last 400 samples of the
       one in progress
   * - DR-25, modem moving to another channel
     - ``modem_move``
     - FAIL
     - ``traffic not finished after 8000 cycles``; the move was taken as
       invalid while the first burst's last chunk waited
   * - DR-26, cursor set after the sweep
     - ``cursor_init``
     - FAIL
     - ``dsc_ready did not fall and rise again within 2000 cycles``, then
       ``COEF_DATA`` read 0 where the main tap belonged
   * - DR-27, one domain reset after an odd number of accesses
     - ``reset_parity``
     - PASS
     - the handshake already works on levels, both 0 between accesses

For DR-28 we timed the signed-off layout of 29b0964 with OpenSTA, with the
sign-off's extracted parasitics, once as signed off and once with 0.2 ns of
port skew added to the uncertainty between ``clk`` and ``aclk``. Setup kept
more than 2.5 ns at the slow corner, but hold at the fast corner failed:

.. list-table::
   :header-rows: 1

   * - Fast corner hold
     - As signed off
     - With 0.2 ns of skew
   * - ``aclk`` into ``clk``
     - +0.16 ns worst
     - 16 endpoints miss, worst -0.04 ns
   * - ``clk`` into ``aclk``
     - +0.20 ns worst
     - 1 endpoint misses, by under 5 ps

Fixes
-----

- DR-24: new ports ``smp_first`` and ``smp_burst``, and the burst number in
  the descriptor. A burst starts only at its own mark. A mark inside a
  started burst closes the channel. A burst whose own mark is lost is dropped
  when the mark of the burst behind it arrives, so that it does not hold the
  channel, the head descriptor and with it every channel's descriptors.
- DR-25: a descriptor is invalid only while a valid burst of its modem on
  another channel is still owed samples. Otherwise it carries a count of the
  earlier bursts of its modem on other channels, and its chunks wait until the
  count is 0.
- DR-26: the sweep writes the main tap at the cursor, the cursor is written
  only with every channel disabled, and a change runs the sweep again.
- DR-28: 0.2 ns of port skew in both modes' constraints, on setup and hold
  between the two clocks, and the limit in the specification and the
  integration notes.

The sequencer grew by about 3,400 cells. Synthesis gave 48,679 cells at
f3ff2a6, against 44,972 in the sign-off of 29b0964, so the synthesized count
is now above 1.5 times the statement of work's 32,000 (``signoff/pending``).
The bench grew to 16 runs in twelve entries; on 6c51d4b it passes, with lines
99.6% and branches 97.7% covered and 30 of 30 and 20 of 20 mutants caught.
The seed-2 draw, which had left four survivors, leaves two that no port can
tell apart (``tb/README.rst``).

Layout
------

The new RTL, with the constraints above, went through the flow to GDS and
the sign-off's timing checks, each from a clean clone. The layout of a given
tree repeats exactly: two runs of 06e74ed gave byte-identical DEF files and
the same slacks.

.. list-table::
   :header-rows: 1

   * - RTL
     - Setup repair margin
     - Setup (ns)
     - Hold (ns)
     - Electrical
   * - 06e74ed (marks, modem order)
     - 0
     - +0.003
     - +0.056
     - pass
   * - 06e74ed
     - 0.3 ns
     - +0.305
     - +0.015
     - pass
   * - 19eea9b (lost-mark drop)
     - 0
     - -0.226
     - not read
     - not read
   * - 19eea9b
     - 0.3 ns
     - +0.388
     - +0.046
     - 2 ``A_DOUT`` pins over 64 fF
   * - 19eea9b
     - 0.3 ns, hold margin 0.15 ns
     - +0.130
     - +0.106
     - 3 ``A_DOUT`` pins over 64 fF
   * - 19eea9b
     - 0.15 ns
     - +0.331
     - +0.061
     - pass

Without a margin, the worst paths were SRAM read and write-data nets several
hundred micrometres long (C2's ``A_DOUT`` to the b4 tap, the core reset into
C4's write data): the flow's repair estimates their wires with the platform's
nominal capacitance, and the sign-off extracts the slow corner with 1.12 times
as much. At 0.3 ns, setup repair rebuilt the first gate behind two of C3's
outputs far from the pins, and their nets broke the SRAM's 64 fF limit. The
flow now repairs setup to 0.15 ns (commit 56220da).
