Fermont-DFE release 1.1
=======================

Release 1.1 hands Fermont-DFE to chip integration as the same flat hard macro
as release 1.0, ``fermont_dfe`` on IHP SG13G2 at 115 MHz, with the same
function, ports, cycle timing and targets, on less area. The release commit is
fb20a69; its layout is that of 96e7309, and the commits between them change
documents and the inputs that ``make signoff`` builds first. The release run of the sign-off command on
a clean clone of it gave SIGNOFF PASS with nothing open, and ``make signoff``
on another clean clone ran every check with the kit's extra DRC rules and
the project's own scripts, SIGNOFF PASS (run record "Release 1.1"). Release 1.0 is commit 42c5af4. The repository carries no
tags, so a release is named by its version and commit here and in the
README.

What changed
------------

- Area recovery in the RTL (specification, section Size): the sequencer keeps
  each channel's current and pending burst in fixed register sets, each
  complex product of the FFE takes three real multiplications and each kind
  of product is summed over the taps, and the sample FIFO, the configuration
  and the coefficient store lose per-channel selects and a result register.
  A review of the changed plan gave DR-34 to DR-41, and ``make
  release-compare`` compares the rewritten units with their 1.0 versions.
- A designed clock tree (specification, section Clocks): gate copies for
  spread register groups, a tree mostly of inverters, and a clock report that
  stops the flow above 0.25 ns of register skew.
- The release review's findings: the routed DEF keeps the keep-out's
  routing blockages, the slow and fast hand-off SPEF carry scaled values
  under ``*C_UNIT 1 PF``, 53 groups of spare cells stand over the logic for
  metal-only changes, and the decap case, which routed another design, is no
  longer in the repository.
- A floorplan for the smaller netlist, sized by the same script, with the
  routing settings that close global routing on it (run record "Floorplan of
  release 1.1").

Figures against 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (42c5af4)
     - 1.1 (fb20a69)
   * - Cells after synthesis
     - 48,681
     - 42,306
   * - Cells in the routed layout
     - 56,281
     - 52,050, and 583 spare cells and ties
   * - Registers
     - 5,565
     - 5,430
   * - Die
     - 1937.76 x 1474.20 um
     - 1894.56 x 1440.18 um
   * - Setup, slow corner / hold, fast corner
     - +0.424 / +0.080 ns
     - +0.392 / +0.091 ns
   * - Decision loop
     - +1.231 ns
     - +1.014 ns
   * - Register skew of ``clk``, slow corner
     - 0.471 ns
     - 0.152 ns
   * - Clock tree buffers and inverters, levels
     - 1,662, 11 to 14
     - 1,782, 11 to 14
   * - Hold buffers after the tree
     - 562
     - 466
   * - Power, total and clock
     - 40.97 and 5.46 mW
     - 40.99 and 7.89 mW
   * - Static IR drop, VDD / VSS
     - 0.097% / 0.098%
     - 0.161% / 0.106%
   * - Global route overflow
     - 6 tracks
     - 10 tracks
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
   * - Coverage, lines / branches
     - 99.6% / 98.0%
     - 99.2% / 97.5%
   * - Mutants, all / control
     - 30 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

The run record "Release 1.1" gives the full table with every corner, the
cells by unit and the power by group.

Views
-----

``make handoff`` builds every view from a clean checkout into
``build/handoff`` and writes a manifest with each view's size, checksum and
commit. The views are the same kinds as in 1.0: GDS, LEF, timing and power
netlists, SDC for ``func`` and ``shift``, SPEF at the slow, typical and fast
corners, and Liberty for each mode at each corner. The integration notes'
pin, clock, scan and spare tables were written from the clean hand-off of
the release commit.

Open
----

- The routed layout holds 52,050 cells, 1.63 times the statement of work's
  estimate of 32,000 (specification, section Size; ``signoff/pending``).
- Clock power rose from 5.46 to 7.89 mW and the total from 40.97 to 40.99 mW,
  and the clock tree has more buffers than 1.0's on as many levels, so those
  targets of the release are missed. The registers' and the logic's power
  fell by 2.41 mW.
- Global route leaves 10 tracks, at the flow's limit, not zero.
- One mutant survives the design's own bench and is caught by the extra
  clamp bench.
- The comparison with 1.0 is bounded at 6 to 30 cycles by unit, and the
  equalizer is compared through the bench alone.
