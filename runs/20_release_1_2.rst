Release 1.2
===========

Release 1.2 is commit 2db89d9. Its layout is that of 529da05; 2db89d9 adds
only the record of sign-off figures (``runs/signoff.csv``) that the record
run of 529da05 wrote. Each run below started from a clean clone on this
machine and rebuilt everything from synthesis on, and every one gave the
same ECO report.

- ``make handoff``, then ``make signoff SIGNOFF_ARGS=--record`` on a clean
  clone of 529da05: SIGNOFF PASS, 30 passed (frozen, rebuilt, levels and
  record do not apply: the record was written, not compared), with the
  kit's extra DRC rules, and every script of the project's own passed; the
  layout took 6 minutes and the sign-off with the scripts 59.
- ``make handoff``, then ``signoff run signoff/fermont_dfe.toml --release
  -j 8`` on a clean clone of 2db89d9: SIGNOFF FAIL on the faults check
  alone (6 of 9 items), every other check passing, in 40 minutes. Three
  planted faults of the layout target check read the placed DEF, which
  ``make handoff`` does not build, so their runs without the fault failed
  (``FileNotFoundError: build/flow/placed.def``). The release runs of 1.1
  had been made after ``make place handoff``. 02530f9 adds ``make
  release-signoff``, which builds the inputs of ``make signoff`` first; it
  was added after these runs and has not been run itself.
- ``make place handoff``, then the same command on another clean clone of
  2db89d9: SIGNOFF PASS, 31 passed, nothing open (frozen, rebuilt and levels
  do not apply to this block), in 32 minutes after 6 minutes of layout. The
  release run's DRC ran the kit's main rules, as the sign-off command does
  for a release of over 10,000 cells, and the record run above added the
  extra rules. Its hand-off views have the checksums of the record run's,
  except the GDS, which has the same size and another checksum (a GDS file
  records when it was written), and its ECO report is the same.

The project's own scripts in the record run::

    SCAN TRACE PASS: 5782 flops on 8 chains, 54 spare flops apart
    SCAN SHIFT PASS: 8 chains, 878 cycles, 1242 bits checked
    XCHECK PASS: no control output unknown from reset on
    109 passed, 0 failed
    PASS clock gating: 5639 of 5782 flops gated (97.5%), 143 ungated as allowed, 0 ungated otherwise, 0 clocks not traced
    PASS loop setup (func, slow corner): loop slack 1.109 ns, captured 8.695 ns after launch (period 8.695)
    6 passed, 0 failed

From the candidate to the release
---------------------------------

The candidate, 5473139, failed its sign-off on two items (run record
"Release 1.2 candidate"):

- electrical, port buffers: ``smp_channel[2]`` drove one cell of the sample
  FIFO directly. The flow buffers every port before global placement, and
  the placer's timing-driven repair took that buffer away: in the
  candidate's layout the net reached the FIFO's AND-OR cell from the first
  placement with repairs on. 2a01c68 and 529da05 give the ECO stage a step
  that puts a buffer before every load of a data input that is neither a
  buffer nor an antenna diode, and keeps it from the repairs that follow.
  On this layout the step buffered ``smp_channel[2]`` and ``scan_en``, whose
  inverter was fed from the port (sign-off had passed that one), and the
  detailed route after the ECO had 0 violations. The electrical check then
  passed 19 of 19.
- faults, ``layout_targets_settings``: the planted patch's context was
  rewritten in 8c635a1, and the faults check passed 9 of 9.

Everything up to the routed database before the ECO is the candidate's: the
clock tree stage's database has the candidate's checksum, so the clock
report (0.200 ns of register skew), the global route (5 tracks) and the
placed utilization (56.72%) stand unchanged. The ECO added the two port
buffers and 38 hold and sizing changes; the routed layout holds 52,531
cells besides the 594 spare cells and ties, two more than the candidate.

Before and after
----------------

Release 1.0 is the record of 42c5af4 and 1.1 that of fb20a69 (run records
"Release 1.0" and "Release 1.1"); 1.2 is the record run above. Timing is
sign-off's, in the functional mode unless named; the tree figures come from
the project's clock report at the tree stage; power by group, unit and SRAM
comes from ``make power-breakdown`` on each sign-off build (run records
"Power breakdown" and "Power breakdown of release 1.2").

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (42c5af4)
     - 1.1 (fb20a69)
     - 1.2 (2db89d9, layout of 529da05)
   * - Power: total, clock, registers, logic, SRAMs, leakage (mW)
     - 40.97, 5.46, 11.51, 11.41, 12.58, 0.04
     - 40.99, 7.89, 10.07, 10.44, 12.58, 0.04
     - 32.45, 5.30, 10.80, 10.60, 5.72, 0.04
   * - Power with each SRAM pin state counted at the clock edges (mW)
     - not computed
     - 43.64, of which SRAMs 15.23
     - 38.47, of which SRAMs 11.73
   * - Clock power: free tree, gates with copies, gated trees (mW)
     - not split
     - 4.64, 1.34, 1.91
     - 2.57, 0.84, 1.90
   * - Power by unit: FIFO (with F0, F1), FFE, LMS, slicer, sequencer, output (mW)
     - not split
     - 13.94 (10.86), 7.81, 2.96, 2.36, 1.99, 1.37
     - 9.32 (5.40), 7.66, 2.89, 2.32, 1.68, 1.35
   * - SRAM power at sign-off: F0, F1, each of C0 to C4 (mW)
     - not split
     - 5.48, 5.38, 0.33 to 0.35
     - 2.91, 2.50, 0.05 to 0.07
   * - FIFO SRAM writes per sample / reads per decision (workload)
     - 1.000 / not counted
     - 1.000 / 0.358
     - 0.669 / 0.358
   * - Coefficient word reads and writes per decision
     - not counted
     - 0.0179 each
     - 0.0180 each
   * - Clock gates, gate cells with copies
     - 181, not counted
     - 305, 594
     - 304, 379
   * - ``clk`` buffers and inverters, levels
     - 1,662, 11 to 14
     - 1,782, 11 to 14
     - 1,566, 6 to 11
   * - Register skew of ``clk``, slow corner: clock report / sign-off
     - 0.471 ns / not recorded
     - 0.152 / 0.205 ns
     - 0.200 / 0.302 ns
   * - Hold buffers of the repair after the tree
     - 562
     - 466
     - 252
   * - Worst register clock slew, typical corner (limit 150 ps)
     - not recorded
     - not recorded
     - 122.6 ps
   * - Cells after synthesis (sign-off's count)
     - 48,681
     - 42,306
     - 43,274
   * - Cells by unit (synthesis): sequencer, FFE, FIFO
     - 15,462, 13,724, 6,441
     - 14,314, 12,043, 4,510
     - 14,184, 11,829, 5,676
   * - Cells by unit: slicer, LMS, configuration, output, coefficient store, AXI
     - 3,843, 3,839, 1,968, 1,567, 1,335, 223
     - 3,184, 3,604, 1,449, 1,569, 1,303, 222
     - 3,177, 3,719, 1,440, 1,570, 1,308, 225
   * - Registers
     - 5,565
     - 5,430
     - 5,782
   * - Cells in the routed layout (spare cells and their ties aside)
     - 56,281
     - 52,050 (and 583)
     - 52,531 (and 594)
   * - Die
     - 1937.76 x 1474.20 um, 2,856,600 um2
     - 1894.56 x 1440.18 um, 2,728,500 um2
     - 1923.84 x 1462.86 um, 2,814,309 um2
   * - Utilization of the free area, floorplan / placed
     - 54.04% / 55.81%
     - 54.15% / 56.98% (spares another 0.60%)
     - 54.09% / 56.72% (spares another 0.58%)
   * - Setup, slow / typical / fast
     - +0.424 / +2.415 / +3.032 ns
     - +0.392 / +2.526 / +3.116 ns
     - +0.546 / +2.751 / +3.249 ns
   * - Hold, slow / typical / fast
     - +0.163 / +0.117 / +0.080 ns
     - +0.280 / +0.163 / +0.091 ns
     - +0.206 / +0.153 / +0.087 ns
   * - Shift setup, slow / typical / fast
     - +26.541 / +27.855 / +28.581 ns
     - +26.290 / +27.693 / +28.479 ns
     - +26.130 / +27.583 / +28.406 ns
   * - Shift hold, slow / typical / fast
     - +0.162 / +0.117 / +0.080 ns
     - +0.333 / +0.180 / +0.098 ns
     - +0.297 / +0.168 / +0.094 ns
   * - Decision loop
     - +1.231 ns
     - +1.014 ns
     - +1.109 ns
   * - Symbol rate, switch
     - 102.19 Msym/s, 5 cycles
     - 102.19 Msym/s, 5 cycles
     - 102.12 Msym/s, 5 cycles
   * - Static IR drop, VDD / VSS
     - 0.097% / 0.098%
     - 0.161% / 0.106%
     - 0.157% / 0.092%
   * - Global route overflow
     - 6 tracks
     - 10 tracks
     - 5 tracks
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
     - 0 (862 rules with the extra ones), clean, 0
   * - Coverage, lines / branches
     - 99.6% / 98.0%
     - 99.2% / 97.5%
     - 99.2% / 97.5% by the design's own bench; sign-off's figure with the extra benches 99.6% / 98.7%
   * - Mutants
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30 (96.7%), 20 of 20 by the design's own bench, which binds at a release; 30 of 30 with the extra benches

What the figures say
--------------------

- Power at sign-off fell by 8.54 mW, 21%, below the release's target of
  36.9 mW: the clock by 2.59 mW (the free tree with fewer gate copies and
  softer edges, 5.30 mW against the target of 5.46), the SRAMs by 6.86 mW.
  With each SRAM pin state counted at the clock edges the block falls by
  5.17 mW, 12%, of which the FIFO writes give about 3.5 mW (run record
  "Power breakdown of release 1.2").
- The registers take 0.73 mW more, most of it the FIFO's held samples.
- Synthesis grew by 968 cells for the held lane-0 samples, and the routed
  layout by 481, within this release's limit of 53,090.
- The tree has 96 fewer buffers and inverters than 1.0's, its deepest level
  is 11, and the hold repair after it placed 252 buffers against 466.
- The decision loop keeps 1.109 ns against 1.014 ns in 1.1.

Timing correlation
------------------

``make correlation`` on the record run's clone compares the flow's slack at
global route on the release layout with that sign-off run, on the 50 worst
endpoints of each check (``runs/20_timing_correlation.rst``): setup at the
slow corner, mean +0.056 ns (the flow optimistic), most optimistic +1.608 ns
on ``A_DIN[32]`` of C4 and +1.228 ns on ``A_DIN[14]`` of C2, then at most
+0.225 ns; 12 endpoints over 0.1 ns and 4 over 0.2. Hold at the fast corner,
mean +0.028 ns, most optimistic +0.170 ns on an AXI read-data register's scan
input, the only one over 0.1 ns. The two SRAM data inputs are those whose
clock comes from the SRAM clock taps, which the flow's estimate at global
route does not yet see as routed; both meet sign-off with 0.7 ns or more.
The setup margin of 0.2 ns covers all but four endpoints, each of which met
sign-off by 0.7 ns or more, and the hold margin of 0.1 ns all but one, which
the ECO stage covers with sign-off's own parasitics, so both margins were
kept. The layout of 0b3fcb9 had given a setup mean of +0.365 ns and a most
optimistic +1.956 ns on the same kind of endpoint (run record "Release 1.2
candidate", ``runs/18_timing_correlation.rst``).

Not run or open
---------------

- Coverage and mutants by the design's own bench are as in 1.1; the extra
  benches reach the rest, and sign-off's figures count them.
- Global route leaves 5 tracks, not zero, at the mouth of the upper
  coefficient channel (specification, section Floorplan).
- The port buffer step runs only in the ECO stage. The placer's repairs can
  still take a port's buffer away before it, so each layout's ECO report
  lists the ports that it buffered.
- The bounded comparison of the FIFO with 1.1 reaches 7 cycles, and no
  upper bound is proved on how long a flush waits (DR-46).
- No dynamic drop analysis, and no decap capacitance, since the kit's
  Liberty gives none. Sign-off's DRC did not check density, by its own
  note, in either run.
