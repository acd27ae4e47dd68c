Confinement of the 1.3 change
=============================

Release 1.3 changes the function in two places (Fermont-DFE specification,
section Equalizer; Fermont-DFE interface, sections Output stream and
AXI4-Lite registers): a burst's energy sum leaves out its training symbols,
and ``ID[3:0]`` reads the revision, 1. In the RTL this touches
``dfe_decision_out`` (the register ``term_training`` and the addend gated by
it) and ``dfe_config`` (``REVISION`` in the ID read data). The layout change
is built to match that RTL, so we need to know that nothing else moved. Two
checks of our own show this, and neither needs the repository's history:
the 1.2 RTL is rebuilt by taking the release patch back in a scratch copy.

RTL identity
------------

``make rtl-identity`` reads the RTL list of ``design.json``, the 1.2 digests
in ``eco/`` and the release patch. It fails unless:

- every file that the patch does not touch has its 1.2 digest;
- the patch touches exactly ``rtl/dfe_config.sv`` and
  ``rtl/dfe_decision_out.sv``, and both differ from 1.2;
- the reverse patch, applied with no fuzz, gives the 1.2 digest of every
  file, and the blob names on the patch's index lines match the files
  before and after it;
- the digest list and the RTL list name the same files.

A line of the patch or of the digest list that it cannot read, or a
missing file, also fails it. On 96d8b2d it passed in 1.2 s: 12 files
byte-identical to 1.2, and the two changed files (2 and 4 hunks) back to
1.2 under the reverse patch. The digest list itself was compared, outside
this check, with a clean clone of 2db89d9, and every digest matched.

``make rtl-identity-seeded`` edits one file of a scratch checkout for each
case and requires the named FAIL line (1.5 s on 96d8b2d, both cases caught):

.. list-table::
   :header-rows: 1

   * - Case
     - Line given
   * - ``partial_valid`` of ``dfe_ffe`` loads ``line_valid``
     - ``FAIL rtl/dfe_ffe.sv: c17a54fcac3b differs from release 1.2 (023e645e5691), and the patch does not touch it``
   * - the digest of ``dfe_lms`` removed from the list
     - ``FAIL rtl/dfe_lms.sv: is an RTL file of design.json but has no release 1.2 digest``

Confinement proof
-----------------

``make confine-proof`` proves each changed unit equal to its 1.2 version
while the change cannot show. It reuses the method of the gating proof (run
record "Clock gating by measured benefit"): both versions are flattened in
Yosys, each clock gate becomes the enable of its registers, and every flop
becomes an input for its value and an output for its next value, under the
register's name. A wrapper of our own then pairs each 1.2 register with the
1.3 register of the same name. The added register has no partner and is
bound by an invariant instead. Two SAT proofs make a complete induction
over cycles:

- Reset step: from any two power-on states, one cycle with ``core_reset``
  high gives equal paired registers and the invariant.
- Induction step: from equal paired registers and the invariant, under the
  unit's rule on its inputs, every output and every next value is equal,
  and the invariant holds again.

The rules and the invariant, in every cycle after the first reset:

.. list-table::
   :header-rows: 1

   * - Unit
     - Rule on the inputs
     - Invariant
   * - ``dfe_decision_out``
     - ``dw_valid -> !dw_data[24]`` (no decision word is a training symbol)
     - ``term_valid -> !term_training``
   * - ``dfe_config``
     - never ``axi_address == 0x000 & ~core_reset & (axi_request & ~axi_write | scan_en)``
     - none

``scan_en`` is free, so the proof covers the gates' test enable too. That is
why the ``dfe_config`` rule names it: with only ``axi_request & ~axi_write &
axi_address == 0x000`` excluded, a trial run of the script failed its
induction step, because with ``scan_en`` high the read data register takes
the word at ``axi_address`` with no request (``core_read_data.d: release
46440140, now 46440141``, with ``scan_en`` 1 and ``axi_request`` 0). The rule
leaves out the unit's own state, so it also forbids ID requests that the
unit would not start yet.

Before each proof the script checks that the assumptions admit some input,
that both versions hold the same number of undefined constant bits, and
that none is left after undefined mux inputs take their other input. A
time-out, a crash or a missing solver line fails the unit.

.. list-table:: make confine-proof on 96d8b2d, one thread
   :header-rows: 1

   * - Unit
     - Register bits paired
     - Added
     - Outputs compared
     - Result
     - Time
   * - ``dfe_decision_out``
     - 506
     - ``term_training``
     - 4 (35 bits)
     - PASS, reset and induction steps
     - 4.8 s
   * - ``dfe_config``
     - 433
     - none
     - 15 (369 bits)
     - PASS, reset and induction steps
     - 2.7 s

The whole target took 8.5 s. Without the invariant the induction step of
``dfe_decision_out`` fails, so the invariant is what carries it.

``make confine-proof-seeded`` applies each one-line change to a copy of the
1.3 RTL and requires the changed unit's proof to fail and the other unit's
to pass (20.1 s on 96d8b2d, three of three caught):

.. list-table::
   :header-rows: 1

   * - Change
     - Unit
     - Line given
   * - ``sum_addend`` gated by ``term_first`` instead of ``term_training``
     - ``dfe_decision_out``
     - ``induction step: FAIL``, ``g_energy[8].value.d: release 0000080, now 0000000``
   * - ``word_training`` taken from ``dw_data[23]``
     - ``dfe_decision_out``
     - ``induction step: FAIL``, ``the invariant term_valid -> !term_training does not hold in the next state``
   * - ``REVISION`` ORed into the ``CTRL`` read data
     - ``dfe_config``
     - ``induction step: FAIL``, ``core_read_data.d: release 00000140, now 00000141``

In the first case the proof's own build removes ``term_training``, which
nothing reads any more, and the proof runs without the invariant. A further
probe, not kept as a case, made ``term_first`` load ``word_first`` under
reset, and the reset step failed on ``term_first.d``.

The flow's equivalence checker compares a netlist with the RTL and takes no
rule between inputs or invariant on an unpaired register, so it was not
used for this proof.

What is not proved
------------------

- Behaviour while training symbols flow or ID reads occur, which is the
  change itself. That is for the testbench against the model: the bench of
  release 1.3 expects revision 1 in every run and checks each energy word
  from symbol P in its ``preamble_energy`` run, which fails 20 of its 22
  energy words on the 1.2 ``dfe_decision_out`` (tb/README.rst). Before the
  bench was changed, it failed all 12 runs at its ``ID`` check on the 1.3
  RTL and passed 12 of 12 on the 1.2 RTL rebuilt by the reverse patch.
- Outputs in and before the first cycle of ``core_reset``.
- Undefined constant bits (137 in each version of ``dfe_decision_out``,
  568 in ``dfe_config``), all at mux inputs, are read as their mux's other
  input. Only their
  count is compared, so a change that moves an undefined value between
  branches of equal count would not be seen.
- The energy registers appear under two names (``energy_sum`` and
  ``g_energy[*].value``). Only the second drives the logic, and
  ``energy_sum`` is an input that nothing reads, while the next values
  under both names are compared. The pairing by name therefore rests on
  ``g_energy[*].value``.
- The other units are covered by the identity check alone. Their
  connections are too, because ``fermont_dfe`` is unchanged.
- The layout's match to this RTL is for sign-off's ``equiv`` and ``rtl``
  checks, which passed in the record run of release 1.3 (run record
  "Release 1.3").
