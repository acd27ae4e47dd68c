Fermont-DFE release 1.2
=======================

Release 1.2 hands Fermont-DFE to chip integration as the same flat hard macro
as releases 1.0 and 1.1, ``fermont_dfe`` on IHP SG13G2 at 115 MHz, with the
same function, ports, cycle timing and targets, on less power. The release
commit is 2db89d9; its layout is that of 529da05, and the commit between them
adds the record of sign-off figures. ``make signoff SIGNOFF_ARGS=--record``
on a clean clone of 529da05 gave SIGNOFF PASS with the kit's extra DRC
rules and every script of the project's own passing, and the release run of
the sign-off command on a clean clone of 2db89d9 gave SIGNOFF PASS with nothing open (run record
"Release 1.2"). Release 1.1 is commit fb20a69 and release 1.0 commit 42c5af4.
The repository carries no tags, so a release is named by its version and
commit here and in the README.

What changed
------------

- Sample FIFO writes (specification, section Sample FIFO): each channel's
  lane-0 sample is held in a register and written together with its lane-1
  sample, so the FIFO SRAMs take 0.669 writes per sample on the workload
  against 1.000. A review of the changed plan gave DR-42 to DR-51; the RTL
  checks the holding rules by assertions, an extra bench drives the cases
  that holding creates (chunk start, burst end, overflow, disable, reset and
  scan shift with samples held), and ``make fifo-compare`` compares the read
  side with 1.1 to a depth of 7 cycles.
- Clock gating (specification, section Clocks): 34 gates with equal enables
  are merged, 304 gates remain, and ``make gating-equiv`` proves the gated
  units equal to 1.1 with registers matched by name.
- Clock tree: a slew aim of 0.2 ns, gate copies only where a gate's registers
  spread over 800 um (75 copies against 289), and each SRAM clocked from a
  tap four stages up the tree, 0.5 to 0.57 ns ahead of the registers at the
  slow corner, which took the hold buffers after the tree from 466 to 252.
- Floorplan: the same style and targets, sized by the same script for the
  new netlist, with the C4 corner's density and the global route's reserve
  on Metal3 set so that the route closes to 5 tracks of overflow.
- The ECO stage gives every data input whose net reaches a logic cell a
  buffer of its own: timing-driven placement had taken the port buffer of
  ``smp_channel[2]`` away in the candidate's layout.
- ``make power-breakdown`` writes the power by group, unit, SRAM and clock
  gate from a sign-off run (run records "Power breakdown" and "Power
  breakdown of release 1.2").

Figures against 1.1 and 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (42c5af4)
     - 1.1 (fb20a69)
     - 1.2 (2db89d9)
   * - Power on the workload at sign-off, total
     - 40.97 mW
     - 40.99 mW
     - 32.45 mW (target at most 36.9)
   * - Clock, registers, logic, SRAMs, leakage
     - 5.46, 11.51, 11.41, 12.58, 0.04 mW
     - 7.89, 10.07, 10.44, 12.58, 0.04 mW
     - 5.30 (target at most 5.46), 10.80, 10.60, 5.72, 0.04 mW
   * - SRAMs: F0, F1, each of C0 to C4
     - not split
     - 5.48, 5.38, 0.33 to 0.35 mW
     - 2.91, 2.50, 0.05 to 0.07 mW
   * - FIFO SRAM writes per sample
     - 1.000
     - 1.000
     - 0.669
   * - Clock gates, gate cells with copies
     - 181, not counted
     - 305, 594
     - 304, 379
   * - ``clk`` buffers and inverters, levels
     - 1,662, 11 to 14
     - 1,782, 11 to 14
     - 1,566, 6 to 11
   * - Register skew of ``clk``, slow corner (clock report)
     - 0.471 ns
     - 0.152 ns
     - 0.200 ns
   * - Hold buffers after the tree
     - 562
     - 466
     - 252
   * - Cells after synthesis
     - 48,681
     - 42,306
     - 43,274
   * - Registers
     - 5,565
     - 5,430
     - 5,782
   * - Cells in the routed layout
     - 56,281
     - 52,050, and 583 spare cells and ties
     - 52,531, and 594 spare cells and ties (limit 53,090)
   * - Die
     - 1937.76 x 1474.20 um
     - 1894.56 x 1440.18 um
     - 1923.84 x 1462.86 um (2,814,309 um2)
   * - Utilization of the free area, floorplan / placed
     - 54.04% / 55.81%
     - 54.15% / 56.98%
     - 54.09% / 56.72%
   * - Setup, slow corner / hold, fast corner
     - +0.424 / +0.080 ns
     - +0.392 / +0.091 ns
     - +0.546 / +0.087 ns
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
     - 0, clean, 0
   * - Coverage, lines / branches (design's own bench)
     - 99.6% / 98.0%
     - 99.2% / 97.5%
     - 99.2% / 97.5%
   * - Mutants, all / control (design's own bench)
     - 30 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

The run record "Release 1.2" gives the full table with every corner, the
cells by unit, the power by unit and by SRAM, and the clock gates.

Sign-off counts each SRAM access by its Liberty's pin conditions taken as
independent, so part of the SRAMs' fall from 12.58 mW follows from the new
read enables (``A_REN`` low on writes) rather than from fewer accesses. With
each SRAM pin state counted at the clock edges the block falls from 43.64 to
38.47 mW (run record "Power breakdown of release 1.2").

Views
-----

``make handoff`` builds every view from a clean checkout into
``build/handoff`` and writes a manifest with each view's size, checksum and
commit. The views are the same kinds as in 1.0 and 1.1: GDS, LEF, timing and
power netlists, SDC for ``func`` and ``shift``, SPEF at the slow, typical and
fast corners, and Liberty for each mode at each corner. The pins, their
order and their edges are those of 1.1. The integration notes' pin, clock,
scan and spare tables were written from the clean hand-off of the release
commit; the spare groups were regenerated for the new layout.

Open
----

- The routed layout holds 52,531 cells, 1.64 times the statement of work's
  estimate of 32,000 (specification, section Size; ``signoff/pending``),
  within this release's limit of 53,090.
- Global route leaves 5 tracks, not zero, at the mouth of the upper
  coefficient channel, where clock and sequencer nets pass the SRAM
  column's east edge (specification, section Floorplan); the detailed route
  is clean.
- The FIFO holds lane 0 only, so it writes 0.669 times per sample, not a
  third: holding both lanes took more cells than the release allows. Its 16
  flag gates cost more than they save, about 80 uW in all.
- The bounded comparison of the FIFO's read side with 1.1 reaches 7 cycles,
  and no upper bound is proved on how long a flush waits (DR-46). The
  sequencer's readiness change is covered by the benches alone.
- One mutant survives the design's own bench and is caught by the extra
  clamp bench; sign-off's coverage and mutant figures count the extra
  benches (99.6% / 98.7%, 30 of 30).
- The ECO stage puts back input port buffers that the placer's repairs took
  away; it buffered ``smp_channel[2]`` and ``scan_en`` in this layout.
