Release 1.0
===========

The release commit is 42c5af4: the closure layout of b03efa7 (run record
"Closure with margin"), the ``signoff`` target that builds the planted
faults' inputs first, and the record of b03efa7's figures. Two clean clones
of it ran side by side on the same machine, since the session left no time
to run them one after the other in a single clone; both build the same
layout at the same thread count.

- ``make place handoff``, then ``signoff run signoff/fermont_dfe.toml
  --release -j 6``: 51 minutes.
- ``make signoff SIGNOFF_ARGS=--record``, which rebuilt synthesis, the layout
  to GDS and the hand-off views, ran every check with the kit's extra DRC
  rules and then the project's own scripts: 71 minutes.

Release run
-----------

::

    PASS  slack        30 of 30 items passed, 355 s
    PASS  routing      6 of 6 items passed, 1667 s
    PASS  lvs          10 of 10 items passed, 2089 s
    PASS  drc          3 of 3 items passed, 2289 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 340 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fermont_dfe: 31 passed; not applicable: frozen, rebuilt, levels

Nothing is open for the sign-off command: ``signoff/pending`` holds only the
project's own row on the placed count against the statement of work's
estimate. The record check found every figure within 2% of b03efa7's, and
the routed layout's figures are those of run record "Closure with margin":
setup +0.424 ns and hold +0.080 ns at the worst corners, 6 tracks of
global-route overflow, 0 router violations, DRC markers and antenna faults,
56,281 placed cells on 2,856,600 um2, 40.97 mW, static drop 0.098% at most.

The hand-off views of this clone were built from the clean tree
(``manifest.txt``: commit 42c5af4, not dirty), and the integration tables
were written from them.

Sign-off run
------------

::

    PASS  slack        30 of 30 items passed
    PASS  lvs          10 of 10 items passed, 1351 s
    PASS  routing      6 of 6 items passed, 1745 s
    PASS  drc          3 of 3 items passed, 3594 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 264 s
    SIGNOFF PASS fermont_dfe: 30 passed; not applicable: frozen, rebuilt, levels, record

The record it wrote equals the committed ``runs/signoff.csv`` line for line.
Every script of the project's own passed after it::

    SCAN SHIFT PASS: 8 chains, 847 cycles, 1211 bits checked
    XCHECK PASS: no control output unknown from reset on     (RTL and netlist)
    90 passed, 0 failed                                      (layout targets)
    6 passed, 0 failed                                       (specification targets)

The specification targets give 97.4% of the flops gated (143 ungated as
allowed), 5,565 of 5,565 flops on 8 chains, and the decision loop at
+1.231 ns in one cycle with no exception.

Not judged by these runs: the kit's extra DRC rules in the release run (they
ran, clean, in the sign-off run); the chip-level share of the IR-drop
budget; the skew between the ``clk`` and ``aclk`` ports at the chip, which
integration must check against 0.2 ns; anything inside the SRAMs, which LVS
and DRC take as the kit's black boxes.
