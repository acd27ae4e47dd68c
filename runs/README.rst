Runs
====

Each row is one run of the flow on a committed tree, from a clean clone, at
the slow corner for setup and the fast corner for hold. Setup figures before
the clock tree use ideal clocks and wires estimated from the placement. The
records beside this file give the cause and fix of each run that decided
something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - GR overflow
     - DRC
     - Cells, die (um)
     - Record
   * - first placements
     - working copy
     - detailed placement
     - -5.10 to -0.06
     - -8,279 to -0.06
     - not run
     - not run
     - not run
     - about 55,000, 1929.6 x 1485.5
     - First placement
   * - placed timing, six taps
     - 0855665
     - detailed placement
     - -0.316
     - -0.683
     - -0.194 (no hold repair yet)
     - not run
     - not run
     - about 55,000, 1929.6 x 1485.5
     - First placement
   * - four taps
     - 6914065
     - detailed placement
     - not read
     - not read
     - not run
     - not run
     - not run
     - 49,674, 1849.0 x 1421.3
     - Trial synthesis and FFE_TAPS
   * - CI sequence, four taps
     - c9ded50
     - detailed placement
     - -0.310
     - -0.922
     - not run
     - not run
     - not run
     - 49,961, 1848.96 x 1421.28
     - Placed timing with four taps
   * - first global route
     - netlist 936d51f1dec1 (six taps)
     - global route, failed
     - +0.414 after the tree
     - 0
     - +0.100 fast, +0.219 slow
     - 16,893
     - not run
     - about 55,000, 1929.6 x 1485.5
     - Channel congestion
   * - reworked floorplan
     - netlist 55e479e65b74 (four taps)
     - GDS
     - +0.477
     - 0
     - +0.061 fast, +0.153 slow
     - 8
     - 0 (router)
     - 1896.00 x 1459.08
     - Floorplan rework
   * - first full sign-off
     - 6df2e60
     - sign-off, FAIL (structure, electrical, record)
     - +0.223
     - 0
     - +0.080 fast, +0.272 slow
     - 8
     - 0 (KLayout, main and extra rules)
     - 52,174, 1895.52 x 1459.08
     - First full sign-off
   * - sign-off pass
     - 29b0964
     - sign-off, PASS
     - +0.460
     - 0
     - +0.076 fast, +0.210 slow
     - 8
     - 0 (KLayout, main and extra rules)
     - 51,989, 1895.52 x 1459.08
     - Sign-off pass
   * - review RTL, no setup margin
     - 06e74ed
     - sign-off timing checks
     - +0.003
     - 0
     - +0.056, worst corner
     - not read
     - not run
     - not read
     - Second review cases
   * - lost-mark RTL, margins 0 to 0.3 ns
     - 19eea9b on 506adb5's flow
     - sign-off timing checks
     - -0.226 to +0.388
     - not read
     - +0.046 to +0.106, worst corner
     - not read
     - not run
     - not read
     - Second review cases
   * - sign-off after the second review
     - 56220da
     - sign-off, PASS; own clock-gating target failed
     - +0.331
     - 0
     - +0.061 fast, +0.184 slow
     - 1,022
     - 0 (KLayout, main and extra rules)
     - 56,179, 1936.32 x 1489.32
     - Sign-off after the second review
   * - sign-off, target list corrected
     - 1315bca
     - sign-off, PASS; every own script passed
     - +0.331
     - 0
     - +0.061 fast, +0.184 slow
     - 1,022
     - 0 (KLayout, main and extra rules)
     - 56,179, 1936.32 x 1489.32
     - Sign-off after the second review
   * - closure trials
     - working copy on 6beaee9 to 1ac68e3
     - global route
     - not read
     - not read
     - not read
     - 4,193 to 6; failed routes
     - not run
     - 56,281, 1937.76 x 1474.20 at the end
     - Closure with margin
   * - sign-off of the closure layout
     - b03efa7
     - sign-off, FAIL on four planted faults only; every own script passed
     - +0.424
     - 0
     - +0.080 fast, +0.163 slow
     - 6
     - 0 (KLayout, main and extra rules)
     - 56,281, 1937.76 x 1474.20
     - Closure with margin
   * - release run
     - 42c5af4
     - sign-off with ``--release``, PASS, nothing open
     - +0.424
     - 0
     - +0.080 fast, +0.163 slow
     - 6
     - 0 (KLayout, main rules)
     - 56,281, 1937.76 x 1474.20
     - Release 1.0
   * - sign-off of the release commit
     - 42c5af4
     - sign-off, PASS; every own script passed
     - +0.424
     - 0
     - +0.080 fast, +0.163 slow
     - 6
     - 0 (KLayout, main and extra rules)
     - 56,281, 1937.76 x 1474.20
     - Release 1.0
   * - area recovery, synthesis only
     - area-seq, area-ffe, area-fifo heads, merged at 1190034
     - synthesis and placed timing
     - not read
     - not read
     - not run
     - not run
     - not run
     - 42,313 after synthesis (48,688 in 1.0)
     - Area recovery: sequencer; Area recovery: equalizer datapath; Area
       recovery: sample FIFO, decision output and control
   * - clock tree on the 1.0 netlist
     - clock-tree head 2fb31be
     - GDS, sign-off of timing and power only
     - +0.407
     - 0
     - +0.083 fast
     - 8
     - 0 (router)
     - 1.0 netlist, 1937.76 x 1474.20
     - Clock tree
   * - review findings in the flow
     - flow-findings head 7826601
     - GDS, sign-off of the touched checks
     - +0.338
     - 0
     - +0.088 fast
     - 9
     - 0 (KLayout, main and extra rules)
     - 1.0 netlist with 480 spares, 1937.76 x 1474.20
     - Release review findings in the flow
   * - floorplan trials of 1.1
     - working copy on 47791f0 to d7ffd6f
     - global route
     - not read
     - not read
     - not read
     - 34,649 to 8
     - not run
     - 1.1 netlist, 1894.56 x 1440.18 (1930.56 x 1470.42 with a lane)
     - Floorplan of release 1.1
   * - record run of the 1.1 layout
     - working copy of 96e7309
     - sign-off of timing, power, layout, bench and size
     - +0.392
     - 0
     - +0.091 fast, +0.280 slow
     - 10
     - 0 (router)
     - 52,050 and 583 spare cells and ties, 1894.56 x 1440.18
     - Floorplan of release 1.1
   * - release run, first round
     - 96e7309
     - sign-off with ``--release``, PASS, nothing open
     - +0.392
     - 0
     - +0.091 fast, +0.280 slow
     - 10
     - 0 (KLayout, main rules)
     - 52,050 and 583 spare cells and ties, 1894.56 x 1440.18
     - Release 1.1
   * - sign-off, first round
     - 96e7309
     - sign-off, FAIL on the faults check only (a missing build input); every own script passed
     - +0.392
     - 0
     - +0.091 fast, +0.280 slow
     - 10
     - 0 (KLayout, main and extra rules)
     - 52,050 and 583 spare cells and ties, 1894.56 x 1440.18
     - Release 1.1
   * - release run, second round
     - fb20a69
     - sign-off with ``--release``, PASS, nothing open
     - +0.392
     - 0
     - +0.091 fast, +0.280 slow
     - 10
     - 0 (KLayout, main rules)
     - 52,050 and 583 spare cells and ties, 1894.56 x 1440.18
     - Release 1.1
   * - sign-off of the release commit
     - fb20a69
     - sign-off, PASS; every own script passed
     - +0.392
     - 0
     - +0.091 fast, +0.280 slow
     - 10
     - 0 (KLayout, main and extra rules)
     - 52,050 and 583 spare cells and ties, 1894.56 x 1440.18
     - Release 1.1
   * - tree trials on the 1.1 netlist
     - working copies of 3acb018 with the tree settings changed
     - sign-off of timing, clocks and power
     - +0.172 to +0.244
     - 0
     - +0.088 to +0.091 fast
     - 2 to 10
     - 0 (router)
     - 51,497 to 51,715 and 583, 1894.56 x 1440.18
     - Clock tree of release 1.2
   * - floorplan and tree trials of 1.2
     - working copies of 913cb18 and 207b047 with settings changed, overflow stop raised for the trial
     - global route, or sign-off of timing, clocks and power
     - +0.133 to +0.445
     - 0
     - +0.079 to +0.090 fast
     - 1 to 112
     - 0 (router) where routed
     - 52,305 to 53,377 and 594, 1917.60 x 1459.08
     - Clock tree of release 1.2
   * - gating change with the 1.2 flow
     - working copy of 99af022 with the flow of 0b3fcb9
     - sign-off of timing, clocks and power
     - +0.654
     - 0
     - +0.094 fast
     - 2
     - 0 (router)
     - 50,625 and 583, 1896.00 x 1443.96
     - Power breakdown of release 1.2
   * - record run of the 1.2 candidate
     - 5473139
     - sign-off with ``--record``, FAIL on the port buffer of ``smp_channel[2]`` and one planted fault's patch; every own script passed
     - +0.546
     - 0
     - +0.086 fast, +0.206 slow
     - 5
     - 0 (KLayout, main and extra rules)
     - 52,529 and 594 spare cells and ties, 1923.84 x 1462.86
     - Release 1.2 candidate
   * - record run of release 1.2
     - 529da05
     - sign-off with ``--record``, PASS with the kit's extra DRC rules; every own script passed
     - +0.546
     - 0
     - +0.087 fast, +0.206 slow
     - 5
     - 0 (KLayout, main and extra rules)
     - 52,531 and 594 spare cells and ties, 1923.84 x 1462.86
     - Release 1.2
   * - release run of release 1.2
     - 2db89d9
     - sign-off with ``--release`` after ``make place handoff``, PASS, nothing open (a first run after ``make handoff`` alone failed the faults check for want of the placed DEF)
     - +0.546
     - 0
     - +0.087 fast, +0.206 slow
     - 5
     - 0 (KLayout, main rules)
     - 52,531 and 594 spare cells and ties, 1923.84 x 1462.86
     - Release 1.2
   * - record run of release 1.3
     - 574e07f
     - 1.2 base rebuilt and checked by digest, metal-only ECO, sign-off with the extra DRC rules, PASS, own scripts pass
     - +0.546
     - 0
     - +0.087 fast, +0.206 slow
     - 5 (the base's)
     - 0 (KLayout, extra rules)
     - 52,531 and 594 spare cells and ties (6 in use), 1923.84 x 1462.86
     - Release 1.3
   * - record run of the release commit 1.3
     - 444db4c
     - the same as for 574e07f, PASS, own scripts pass; the record written equals the committed one
     - +0.546
     - 0
     - +0.087 fast, +0.206 slow
     - 5 (the base's)
     - 0 (KLayout, extra rules)
     - 52,531 and 594 spare cells and ties (6 in use), 1923.84 x 1462.86
     - Release 1.3
   * - release run of release 1.3
     - 444db4c
     - ``make release-signoff``, PASS, nothing open
     - +0.546
     - 0
     - +0.087 fast, +0.206 slow
     - 5 (the base's)
     - 0 (KLayout, main rules)
     - 52,531 and 594 spare cells and ties (6 in use), 1923.84 x 1462.86
     - Release 1.3

   * - record and release runs of 1.3, repeated on a replacement machine
     - 444db4c
     - ``make signoff SIGNOFF_ARGS=--record``, PASS, own scripts pass, record equal; ``make release-signoff``, PASS, nothing open
     - +0.546
     - 0
     - +0.087 fast, +0.206 slow
     - 5 (the base's)
     - 0 (KLayout, extra rules; main rules in the release run)
     - 52,531 and 594 spare cells and ties (6 in use), 1923.84 x 1462.86
     - Release 1.3

   * - first full layout of release 1.4 (density 0.72)
     - working copy of e849213
     - routed, sign-off timing parts only
     - +0.774
     - 0
     - +0.057 fast
     - 8
     - not run
     - 1923.84 x 1462.86
     - Global route overflow of release 1.4
   * - placement trials of release 1.4: padding, band, region, density 0.80 and 0.85, mouth corners
     - working copies of 6b2ce37 and 37d21b0
     - global route
     - +0.58 to +0.60 estimated
     - 0
     - not read
     - 7, 114, not placed, 1, 2, 0
     - not run
     - 1923.84 x 1462.86
     - Global route overflow of release 1.4
   * - candidate of release 1.4 (37d21b0 with the first clock balance)
     - working copy of 37d21b0
     - sign-off, FAIL: clocks, 182 register clock pins over 150 ps at the typical corner
     - +0.79 by the flow
     - 0
     - +0.081 fast by the flow
     - 0
     - 0 (KLayout, extra rules)
     - 1923.84 x 1462.86
     - Clock tree of release 1.4
   * - clock tree trials of release 1.4: hold margin, slew aim, gate copies
     - working copies of 03faca4
     - clock tree, one to routing
     - not read
     - not read
     - not read
     - 0 to 2
     - not run
     - 1923.84 x 1462.86
     - Clock tree of release 1.4
   * - record run of release 1.4
     - d84e95b
     - sign-off with the extra DRC rules, PASS, own scripts pass
     - +0.610
     - 0
     - +0.069 fast, +0.221 slow
     - 0
     - 0 (KLayout, extra rules)
     - 52,215 and 594 spare cells and ties, 1923.84 x 1462.86
     - Release 1.4
   * - record run of the release commit 1.4
     - 814e784
     - the same as for d84e95b, PASS, own scripts pass; the record written equals the committed one
     - +0.610
     - 0
     - +0.069 fast, +0.221 slow
     - 0
     - 0 (KLayout, extra rules)
     - 52,215 and 594 spare cells and ties, 1923.84 x 1462.86
     - Release 1.4
   * - release run of release 1.4
     - 814e784
     - ``make release-signoff``, PASS, nothing open
     - +0.610
     - 0
     - +0.069 fast, +0.221 slow
     - 0
     - 0 (KLayout, main rules)
     - 52,215 and 594 spare cells and ties, 1923.84 x 1462.86
     - Release 1.4
   * - trial layouts of the sequencer repairs: readiness variants, corner blockages, placement, straps, scan enable groups, seeds
     - working copies of 12a1577 to d077ffb
     - global route, some to the ECO stage
     - not read
     - not read
     - not read
     - 0 to 13 (322 with one seed)
     - not run
     - 1923.84 x 1462.86
     - Sequencer repairs
   * - sign-off run of the sequencer repairs
     - 7ad39e0
     - sign-off with the extra DRC rules, FAIL (mutants could not build the eight-tap bench; record of 1.4)
     - +0.921
     - 0
     - +0.087 fast, +0.225 slow
     - 1
     - 0 (KLayout, extra rules)
     - 52,699 and 594 spare cells and ties, 1923.84 x 1462.86
     - Sequencer repairs
   * - clock balance and tree trials of the sequencer repairs: branch balance, tree skew bounds 0.10 and 0.20, aclk root delay
     - working copies of 542a2df to 7f4835a
     - routing and ECO stage
     - +0.277 to +0.910 by the flow
     - 0
     - +0.065 to +0.088 fast by the flow
     - 1
     - not run
     - 1923.84 x 1462.86
     - Sequencer repairs
   * - record run of the sequencer repairs
     - 7f4835a
     - sign-off with the extra DRC rules, PASS, own scripts pass (utilization listed as missed)
     - +0.950
     - 0
     - +0.089 fast, +0.248 slow
     - 1
     - 0 (KLayout, extra rules)
     - 52,248 and 594 spare cells and ties, 1923.84 x 1462.86
     - Sequencer repairs
   * - record run of the commit with the record of the sequencer repairs
     - 1ffe3a0
     - the same as for 7f4835a, PASS, own scripts pass; the record written equals the committed one
     - +0.950
     - 0
     - +0.089 fast, +0.248 slow
     - 1
     - 0 (KLayout, extra rules)
     - 52,248 and 594 spare cells and ties, 1923.84 x 1462.86
     - Sequencer repairs

Runs that read the output of another run, without running the flow, are
listed here instead of in the table:

- power breakdown of the layout of the sequencer repairs, read from the
  build of the record run of 7f4835a: 32.277 mW, of which clock 5.151,
  registers 10.854, logic 10.508 and SRAMs 5.725 mW, 38.28 mW with the SRAM
  pin states counted; clock skew 0.237 ns at the slow corner by ``make
  clock-skew`` and by sign-off (record "Sequencer repairs").

- power breakdown of release 1.4, read from the build of the record run of
  d84e95b: 32.360 mW, of which clock 5.293, registers 10.868, logic 10.443
  and SRAMs 5.716 mW, 38.37 mW with the SRAM pin states counted; and of
  release 1.3 again from the build of the record run of 444db4c on this
  machine: 32.384 mW, the 16 flag gates saving 36.8 uW for a cost of
  82.1 uW (records "Release 1.4" and "Sample FIFO flag gates of release
  1.4").
- timing correlation of the layout of release 1.4, read from the record run
  of d84e95b: setup mean +0.127 ns, most optimistic +0.798 ns, most
  pessimistic -0.482 ns; hold mean +0.024 ns, most optimistic +0.142 ns
  (record "Timing correlation of release 1.4").
- clock skew of release 1.4, read from the record run of d84e95b with its
  extracted SPEF: 0.241 ns at the slow corner, sign-off 0.241 ns (record
  "Clock tree of release 1.4").

- power breakdown of release 1.3, read from the build of the record run of
  574e07f: 32.384 mW, of which clock 5.304, registers 10.746, logic 10.578
  and SRAMs 5.716 mW, 38.40 mW with the SRAM pin states counted; the output
  unit 1.282 mW against 1.35 in 1.2 (record "Release 1.3").

- power breakdown of release 1.2, read from the build of the record run of
  529da05 with the script of 2149e39: 32.453 mW, of which clock 5.303,
  registers 10.799, logic 10.595 and SRAMs 5.716 mW, 38.47 mW with the SRAM
  pin states counted (records "Power breakdown of release 1.2" and "Release
  1.2").
- timing correlation of the layout of release 1.2, read from the record run
  of 529da05: setup mean +0.056 ns, most optimistic +1.608 ns; hold mean
  +0.028 ns, most optimistic +0.170 ns (runs/20_timing_correlation.rst,
  record "Release 1.2").

- power breakdowns of release 1.2, read with the script of 2149e39 from the
  builds of the gating change with the 1.2 flow (38.355 mW, clock 5.025) and
  of the layout of 0b3fcb9 (32.441 mW, clock 5.270, SRAMs 5.716) and of the
  1.2 candidate 5473139 (32.453 mW, clock 5.304), with the SRAM
  pin states counted 41.00 and 38.46 mW (record "Power breakdown of release
  1.2").
- timing correlation of the layout of 0b3fcb9, read from its sign-off run:
  setup mean +0.365 ns, most optimistic +1.956 ns; hold mean +0.048 ns, most
  optimistic +0.114 ns (runs/18_timing_correlation.rst, record "Release 1.2
  candidate").
- power breakdown of release 1.1, read from the build of ``make signoff
  SIGNOFF_ARGS=--record`` on a clean clone of fb20a69 with the script of
  2149e39: 40.989 mW, of which clock 7.891, registers 10.068, logic 10.415
  and SRAMs 12.578 mW (record "Power breakdown").
