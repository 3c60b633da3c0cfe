============================
Unit benches of release 2.0
============================

Release 2.0 shares the multipliers of the reciprocal square root, so the
unit takes one operand every K cycles (``pimc_schedule_pkg::RSQRT_SPACING``,
K = 6) and keeps its latency of exactly 14 cycles. The product array forms
t5a and t5b one cycle apart with the same port timing. The unit benches were
changed for both, and the three power-only mutants of "Own checks on the
finished layout", section 6, are now repeated by a script of their own.

1. Reciprocal square root bench
===============================

``pimc_rsqrt_tb`` feeds the vectors of ``tests/cases/rsqrt`` (15,984
operands) and checks every result and its latency of exactly 14 cycles, a
missing output, an output without an operand and an output that changes
while ``out_valid`` is low. The issue times come from the plusarg
``+spacing``, as the following table gives. The idle gaps stored in the
input vectors are no longer used.

=======  ===================================================  ====================
Mode     Operand spacing                                      Used by
=======  ===================================================  ====================
regular  exactly K cycles                                     ``make check-units``
random   K in half of the draws, otherwise K + 1 to K + 128,  ``make check-units``
         from a generator seeded by ``+seed`` (default 1)     with ``+seed=1``
short    K - 1 cycles                                         by hand only
=======  ===================================================  ====================

A regular run with any other spacing, or a random run closer than K, counts
as an error. The short mode must be stopped by the unit's own assertion on
the operand spacing. If it runs to the end, the bench prints ``FAIL operands
5 cycles apart passed the unit without an assertion`` and exits with 1. The
bench is built with ``--assert`` and with ``pimc_schedule_pkg.sv``.

2. Datapath bench
=================

``pimc_datapath_tb`` already compared every word that the capture unit
writes, and every output sample bit for bit. The reader checks words 0 to
255 of the 256x128 of each block taken, and word 4s + k holds tap k of
sample s, so tap 0 is the product array's newest terms and taps 1 to 3
are the basis history. A mismatch is now reported for each term,
with the sample and tap, for example ``FAIL: basis word 0 of block 0
(sample 0 tap 0) has t5b 000040001, expected 24797f573``. A t5b that is one
sample late in the history also changes the output of the next three slots
through weights 5, 8 and 11, which are nonzero in both cases.

Two guards were added, so that neither check can pass by being skipped. The
bench fails when fewer than 256 basis and 64 received words per expected
block were compared, and when no output was weighted by all of weights 5, 8
and 11.

3. Mutant catches
=================

``scripts/mutant_catches.py`` (``make check-mutant-catches``, part of
``make check``) applies each mutant by a text edit of its line to a copy of
``rtl/`` and builds the affected bench through the same make target that
``make check-units`` runs (``unit-datapath`` or ``unit-rotation-array``).
The real RTL must pass both benches and every mutated copy must fail its
bench, by a nonzero exit or a FAIL line. A line to edit that is missing or
found twice, a bench that does not build or a missing run log fails the
script. ``make check-units`` now runs the four targets ``unit-rsqrt``,
``unit-regport``, ``unit-datapath`` and ``unit-rotation-array`` one after
another, and each run's exit status is kept beside its log.

4. Runs
=======

The benches were run from the checkout at ``THREADS=4``. The package with
``RSQRT_SPACING`` was not yet in ``rtl/``, so the benches were run on a copy
of ``rtl/`` in the build folder whose package has the one line
``localparam int RSQRT_SPACING = 6;`` added. The results are given in the
following table.

==================================  =================================================================  ====
Run                                 Result                                                             Exit
==================================  =================================================================  ====
``make check-units`` with the copy  every bench PASS                                                   0
rsqrt, regular                      15,984 outputs, 0 errors, 15,983 spacings at K                     0
rsqrt, random, seed 1               15,984 outputs, 0 errors, 7,980 spacings at K, widest 134          0
datapath, main and late             512 basis and 128 received words compared in each                  0
``make check-units`` on ``rtl/``    ``Can't find definition of scope/variable/func: 'RSQRT_SPACING'``  2
``make check-mutant-catches``       ``mutant_catches: 5 passed, 0 failed``                             0
==================================  =================================================================  ====

The script's lines for the three mutants were the following.

.. code-block:: text

   mutant 20 (slot_cancel stuck at 1 in slot_live): caught by pimc_datapath_tb, pimc_datapath_tb.main.log exit 1, FAIL: filter accumulator clocked in the slot of sample 330 with CANCEL_EN 0
   mutant 22 (rst | cancel | issue_valid stuck at 1 in control_enable of cell 0): caught by pimc_rotation_array_tb, pimc_rotation_array_tb.main.log exit 1, [38000] %Error: pimc_rotation_array_tb.sv:424: Assertion failed in pimc_rotation_array_tb.g_quiet[0]: FAIL cell 0 control clock running at cycle 30, quiet for 7 cycles
   mutant 94 (|tap_live stuck at 1 in write_slot): caught by pimc_datapath_tb, pimc_datapath_tb.main.log exit 1, FAIL: capture memory written in the idle slot of sample 68, outside a block

5. Bad inputs
=============

Each check was seen to fail on a copy in the build folder. The copy of
``pimc_product.sv`` writes the history and the capture's tap 0 from a t5b
register one live pair late, while the filter still takes t5b in slot cycle
14. The rsqrt copy has one more output register. The datapath bench copy
stops reading each block 20 words early. For the script, the slot_live line
of ``pimc_filter.sv`` was reworded with the same function, slot_live's
expression was written out at its two uses, so that mutant 20 applies but
changes nothing, and a parenthesis was removed from ``pimc_capture.sv``.
The results are given in the following table.

===============================  ================================================================  ====
Bad input                        Output                                                            Exit
===============================  ================================================================  ====
t5b one live pair late           Main case: 374 outputs and 492 t5b words wrong (123 of them       1
                                 tap 0), every t3 and t5a right, first wrong output sample 5.
                                 Late case: 280 outputs and 496 t5b words wrong
rsqrt latency of 15              ``ERROR cycle 22 case 0 latency 15``                              1
Real RTL, ``+spacing=short``     ``FAIL operands 5 cycles apart passed the unit without an         1
                                 assertion``
Weight 5 zero in the main case   ``FAIL: no output was weighted by the t5b terms of taps 1 to 3``  1
Datapath bench reading less      ``FAIL: 512 basis and 88 received words read back, expected       1
                                 512 and 128``
Script, line reworded            ``FAIL mutant 20: the line to edit is found 0 times``             1
Script, mutant without effect    ``FAIL mutant 20: pimc_datapath_tb passes with slot_cancel        1
                                 stuck at 1 in slot_live``
Script, RTL that does not build  ``FAIL real RTL: pimc_datapath_tb did not build``, and the        1
                                 same for mutants 20 and 94
===============================  ================================================================  ====

A copy of ``pimc_rsqrt.sv`` with an immediate assertion on the operand
spacing stood in for the coming RTL change. The short mode stopped there
with ``Assertion failed in pimc_rsqrt_tb.u_rsqrt: operands 5 cycles apart``
and exit 1, and the regular and random modes passed on it.

6. Not checked
==============

The short mode has not been run against the RTL's own assertion, because the
shared unit of release 2.0 is not yet in ``rtl/``. The regular and random
runs were made on the unit of release 1.2, which accepts an operand in
every cycle. A missing run log was not produced as a bad input of the mutant
script, and the product array of release 2.0 has not yet been run on the
datapath bench.
