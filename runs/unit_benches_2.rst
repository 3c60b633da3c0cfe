============================
Unit benches of release 2.0
============================

Release 2.0 shares the multipliers of the reciprocal square root, so the
unit takes one operand every K cycles (``pimc_schedule_pkg::RSQRT_SPACING``,
K = 6) and keeps its latency of exactly 14 cycles. The product array forms
t5a and t5b one cycle apart with the same port timing. The unit benches were
changed for both, and the power-only mutants that survive the sign-off
command's mutant check are now repeated by a script of their own.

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
``make check-units`` runs (``unit-datapath``, ``unit-product`` or
``unit-rotation-array``). The real RTL must pass every bench that the list
uses, and every mutated copy must fail its bench, by a nonzero exit or a
FAIL line. A line to edit that is missing or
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

6. Survivors of the release 2.0 draw
====================================

The sign-off command's mutant check drew 30 mutants of the whole design and
20 of its control logic from the 2.0 RTL. Its top-level testbench, which
sees only the ports, caught 27 and 17, and the six survivors are given in
the following table. Mutants 21, 22 and 95 are numbers 20, 22 and 94 of
release 1.2's list, and the other three are new.

======  ====================================  ==========  =================================================  ========================
Mutant  Change                                Kind        Effect                                             Caught by
======  ====================================  ==========  =================================================  ========================
6       ``period_count[3]`` stuck at 1 in     Equivalent  None (see below)                                   None possible
        ``period_count >= lag`` of cell 1's
        ``in_block`` (sequencer)
21      ``slot_cancel`` stuck at 1 in the     Enable      Filter accumulator gate open in slots with         ``pimc_datapath_tb``
        filter's ``slot_live``                            CANCEL_EN 0
22      ``rst | cancel | issue_valid`` stuck  Enable      Cell 0's control clock runs whenever the array     ``pimc_rotation_array_tb``
        at 1 in cell 0's ``control_enable``               clock runs
93      ``u_sum_gate.enable`` stuck at 1 in   Enable      Rank 3 sum registers clocked in every cycle of     ``pimc_product_tb``
        the product array                                 the product unit clock
95      ``|tap_live`` stuck at 1 in the       Enable      Capture memory written in idle slots outside a     ``pimc_datapath_tb``
        capture unit's ``write_slot``                     block
96      ``write_b`` stuck at 1 as the load    Enable      c of parameter set 0 loaded also at the PARAM_A    ``pimc_rotation_array_tb``
        condition of cell 1's ``c_value``,                and cl writes of its set and in reset
        set 0
======  ====================================  ==========  =================================================  ========================

Mutant 6 is equivalent. The lag of a step is a 3-bit field, and
``sample = period_count - lag`` is formed in 7 bits, so whenever
``period_count < lag`` the difference wraps to 121 or more and
``sample < 64`` is already false. The compare with the lag never decides
``in_block``, and forcing bit 3 of ``period_count`` to 1 cannot change it.
All 1,024 combinations of ``period_count`` and lag give the same
``in_block`` (bit 3 stuck at 0 changes 28 of them). Yosys proved the mutated
sequencer equivalent to the real one with the commands below, in which the
clock gate model was replaced by a wire (``GCLK = CLK``), so that every
register is compared on its next-state function. All 297 ``$equiv`` cells
were proven, 246 by ``equiv_simple`` and 51 by induction. The same script
with bit 3 stuck at 0 left ``g_issue[1].in_block`` unproven and ended in
``ERROR: Found 1 unproven $equiv cells in 'equiv_status -assert'``.

.. code-block:: text

   read_slang pimc_schedule_pkg.sv pimc_clock_gate.sv ICG.sv pimc_sequencer.sv
              --top pimc_sequencer --ignore-assertions
   proc; memory; opt -fast; flatten; opt_clean; rename pimc_sequencer gold
   (the same for the mutated copy as gate)
   equiv_make gold gate equiv; hierarchy -top equiv
   equiv_simple -seq 2; equiv_induct; equiv_status -assert

The other two new mutants change no port. Each mutated copy and the real
RTL were run on the unit bench of their module with a Verilator VCD trace
of every signal, arrays of up to 4,096 entries included, so the traces
hold every register, the factor banks and the hand-off files. The traces
were then compared signal by signal over the whole run. The results are
given in the following table.

======  =====================================  =======  ===================================================================
Mutant  Bench run                              Signals  Signals that differ
======  =====================================  =======  ===================================================================
6       rotation array, 48,626 ns              1,700    None, the two traces are byte for byte equal
93      product, regular and random, seed 2,   313      ``u_sum_gate`` enable, latch and gated clock only
        ``+pairs=3000``
96      rotation array, 48,626 ns              1,700    ``c_value`` and ``c[0]`` of cell 1 set 0, and the multiplier
                                                        operand candidates ``narrow_by_kind``. The selected operands
                                                        ``multiplier`` and every later register are equal
======  =====================================  =======  ===================================================================

For mutant 93 the sum registers (``fifth_re_sum`` and ``fifth_im_sum``, 74
flops) take their inputs from the rank 3 product registers, which change
only at the edges that end slot cycles 9 and 10. A load in any other cycle
takes the value that the registers already hold, so only the clock pins
toggle. In the regular run the gated sum clock had 42,603 rising edges
against 8,480, which equals the edges of the product unit clock. After a
reset that ends while a transmit input moves, the mutated sum can differ
until the first live pair, but t5a and t5b load from it only in slot
cycles 11 and 12, after slot cycle 10 has reloaded it.

For mutant 96, step PARAM_B of a row always issues three cycles after its
PARAM_A in the same period, and the cl write comes two cycles after PARAM_A,
so c of set 0 takes a wrong value from the edge after PARAM_A until PARAM_B
writes it again. In the same window the registers of u and s.im, which
also hold the sums of sl for the x' pass, carry PARAM_A's values, so the
real RTL already relies on no x' pass of that set being selected there. In
the run ``c_value`` changed 1,559 times on the copy and 778 times on the
RTL. A restart that falls between the two steps leaves c wrong, but every
row writes its set with PARAM_B again before its next element step.

The unit benches now check the following rules. They follow from the
power rule of the block specification that every register group is
clocked only in the cycles that use it (section 8), and from the steps that
write the rotation parameters (section 4.6).

===========================  ===========================================================================
Bench                        Rule
===========================  ===========================================================================
``pimc_product_tb``          Each rank gate and the token gate is enabled exactly in the slot cycles of
                             a live pair that load its registers: token 4 to 12, rank 1 products 4,
                             sums 5, narrowing 6, rank 2 products 7, t3 8, rank 3 products 9 and 10,
                             rank 3 sums 10 and 11, t5a 11, t5b 12. The run fails when a gate was never
                             judged open or never judged closed.
``pimc_rotation_array_tb``   Outside reset, a register of parameter set p of a cell changes only at an
                             edge that ends a cycle with its own write: c and sl.re on PARAM_B, s.re and
                             the sums of s on PARAM_A, u and s.im on PARAM_A or PARAM_B, cl on its
                             write after PARAM_A. The run fails when no PARAM_B write of a set was
                             judged.
===========================  ===========================================================================

``make check-units UNITS=build/units THREADS=4`` passed every run. The
product bench judged the rank 3 sum gate open in 202,472 cycles and closed
in 1,095,858 (regular) and 2,303,620 (random), and the rotation array bench
judged 779, 775, 778 and 775 PARAM_B writes of cell 0 set 0 and 1 and cell
1 set 0 and 1. Mutants 93 and 96 were added to the list of
``scripts/mutant_catches.py``, whose numbers are now those of the release
2.0 draw. ``make check-mutant-catches THREADS=4`` gave the following lines
and exit 0.

.. code-block:: text

   real RTL: pimc_datapath_tb passed, logs pimc_datapath_tb.late.log, pimc_datapath_tb.main.log
   real RTL: pimc_rotation_array_tb passed, logs pimc_rotation_array_tb.main.log
   real RTL: pimc_product_tb passed, logs pimc_product_tb.random.log, pimc_product_tb.regular.log
   mutant 21 (slot_cancel stuck at 1 in slot_live): caught by pimc_datapath_tb, pimc_datapath_tb.main.log exit 1, FAIL: filter accumulator clocked in the slot of sample 330 with CANCEL_EN 0
   mutant 22 (rst | cancel | issue_valid stuck at 1 in control_enable of cell 0): caught by pimc_rotation_array_tb, pimc_rotation_array_tb.main.log exit 1, [38000] %Error: pimc_rotation_array_tb.sv:424: Assertion failed in pimc_rotation_array_tb.g_quiet[0]: FAIL cell 0 control clock running at cycle 30, quiet for 7 cycles
   mutant 93 (enable of the rank 3 sum gate stuck at 1): caught by pimc_product_tb, pimc_product_tb.regular.log exit 1, FAIL: rank 3 sum gate open in cycle 12 without a live pair in its stage
   mutant 95 (|tap_live stuck at 1 in write_slot): caught by pimc_datapath_tb, pimc_datapath_tb.main.log exit 1, FAIL: capture memory written in the idle slot of sample 68, outside a block
   mutant 96 (write_b stuck at 1 for c of parameter set 0 in cell 1): caught by pimc_rotation_array_tb, pimc_rotation_array_tb.main.log exit 1, FAIL cell 1 set 0 c changed at cycle 156 without a PARAM_B write
   mutant_catches: 8 passed, 0 failed

The new checks were also seen to fail on the bad inputs in the following
table, each a copy in the build folder. The copy of mutant 6 passed the
rotation array bench, as an equivalent mutant must.

=====================================  ===============================================================  ====
Bad input                              First line                                                       Exit
=====================================  ===============================================================  ====
Product bench that never calls the     ``FAIL: token gate judged open in 0 and closed in 0 cycles``     1
gate check
Rotation array bench that never        ``FAIL cell 0 parameter set 0: no PARAM_B write judged``         1
judges a cycle
Script on an RTL copy with the ``c``   ``FAIL mutant 96: the line to edit is found 0 times``, and       1
line of the cell respaced              ``mutant_catches: 7 passed, 1 failed``
=====================================  ===============================================================  ====

7. Not checked
==============

The short mode has not been run against the RTL's own assertion, because the
shared unit of release 2.0 is not yet in ``rtl/``. The regular and random
runs were made on the unit of release 1.2, which accepts an operand in
every cycle. A missing run log was not produced as a bad input of the mutant
script, and the product array of release 2.0 has not yet been run on the
datapath bench.

The sign-off command's mutant check was not run again, so it still counts
the six survivors. Its line numbers in ``pimc_rotation_cell.sv`` (222 and
803) are those of the cell before the five-multiplier change, in which the
same two statements stood. The mutants were applied by text to the
current RTL, where they stand on lines 221 and 897. The trace comparison
covers the stimulus of the unit benches only, and the equivalence proof of
mutant 6 stands on a clock gate model without its latch.
