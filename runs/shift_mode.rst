.. ============================================================================
.. shift_mode.rst  Scan shift mode timed through the clock gates
.. ============================================================================

==========================================
Scan shift mode through the clock gates
==========================================

Runs 35 and 36 built release 2.0 with ``make`` at 4 threads (8 for
detailed routing). Run 35 is ``make finish`` of ``0d54958`` from an empty
build folder, which gave run 34's layout again (setup +34.7 ps at SS,
85,241 cells). Run 36 is ``make signoff SIGNOFF_FLAGS=--record`` of
``10fcc0a`` from a clean clone with an empty build and home folder.

1. Cause
========

The shift SDC held the ``scan_en`` port at 1. The port is also the test
enable of every clock gate, and OpenSTA disables a gate's CLK to GCLK arc
when that pin is a constant 1, so in the shift mode only the 19 flops that
no gate drives had a clock. The D and SI pins of the other 10,352 flops,
and every SRAM pin, were unconstrained endpoints, which ``check_setup``
reports as a warning. The placement stage's constraint check read the
functional mode alone, where ``scan_en`` is 0.

A copy of the new shift check of the placement stage (section 2) that
reads the old shift SDC was run on run 35's placed database, and it stopped
with an error.

.. code-block:: text

   Error: place_shift_bad.tcl, 13 check_setup, 18510 lines in .../place_check_setup_shift.txt:
   Warning: There are 18509 unconstrained endpoints.
     out_i[0]
     ...

2. Fix
======

The shift SDC now sets the constant on the SE pins of the 10,371 scan
flops and leaves the port free, so each gate passes the clock as it does on
the tester. The placement stage runs the same constraint check with the
shift SDC (``flow/place_shift.tcl``) and removes the placed database when
it finds anything, and the SDC view sessions run it on the finished layout
in each mode. The clock report takes off the functional SDC's port
constant before it reads the shift SDC.

With the new SDC, the sign-off command's timing checks on run 35's layout
found the shift mode's own hold misses.

.. code-block:: text

   FAIL  slack        33 of 36 items passed
     fail hold/shift/SS: -0.14055 ns (at least 0), scan_en to u_input.u_control_gate.u_icg/SE;
          139 of 21553 endpoints miss, by 8 ns in all
     fail hold/shift/TT: -0.10407 ns (at least 0), scan_en to u_input.u_control_gate.u_icg/SE;
          136 of 21553 endpoints miss, by 5.81 ns in all
     fail hold/shift/FF: -0.088328 ns (at least 0), scan_en to
          u_rotation_array.u_sequencer.u_length_gate.u_icg/SE; 134 of 21553 endpoints miss, by 4.72 ns in all

Every miss runs from ``scan_en`` to the test enable of a gate of ``clk``,
launched by the port's ``reg_clk`` budget. That budget counts from the
``reg_clk`` registers, whose tree is short, and the gates of ``clk`` are
clocked much later.

.. code-block:: text

   105.34  105.34   clock network delay (propagated)      reg_clk, at the reference register
           286.23   data arrival time                     u_input.u_control_gate.u_icg/SE
   439.88  439.88   clock network delay (propagated)      clk, at the gate
          -138.95   slack (VIOLATED)                      SS, placement estimates

The chain hops kept the slack of the functional mode, where the same SI
checks are repaired with the same tree. A third session of the clock tree
stage (``flow/cts_shift.tcl``) now reads the shift SDC alone and repairs
hold. The ECO step reads only the functional mode, so these paths get 15 ps
more margin for the routed wires, as hold uncertainty from ``reg_clk`` to
``clk`` in that session. A first trial gave every endpoint a 25 ps margin
instead and inserted 8,920 hold buffers (+5.5% area). On run 35's tree the
committed session fixed 154 endpoints on estimates with 7 hold buffers and
one resize.

3. Result
=========

Run 36 rebuilt every stage with the new scripts. The shift session of the
clock tree stage inserted the same 7 hold buffers as on run 35's tree, and
the finished layout has 85,264 cells (run 35: 85,241). The sign-off command
timed both modes at SS, TT and FF and passed ``slack``, ``constrained`` and
``sdc`` in both. Its figures are given in the following table.

=========================================  ===============  ===============
Figure                                     func             shift
=========================================  ===============  ===============
Setup slack, SS                            +24.8 ps         +1,100.9 ps
Setup slack, FF                            +491.7 ps        +1,172.9 ps
Hold slack, SS                             +18.5 ps         +18.5 ps
Hold slack, FF                             +9.8 ps          +9.8 ps
Unconstrained endpoints, placement         0                0
Unconstrained endpoints, finished layout   0                0
Largest ``clk`` latency, SS / TT           500.6 / 376.6    500.6 / 376.6
``clk`` skew, SS / TT                      141.6 / 103.6    141.6 / 103.6
=========================================  ===============  ===============

The slack rows are the sign-off command's. The shift mode's worst setup
path is the bound of 1.25 ns on the read data crossing, and its worst hold
paths are those of the functional mode. The counts of unconstrained
endpoints are the placement stage's check and the SDC view sessions' check
on the finished layout, each reading ``check_setup -verbose``. The latency
and skew rows are the clock report's, which now reads every register in the
shift mode. A session of its own on the finished layout, with the shift
SDC alone, read the worst path from ``scan_en`` to a gate's test enable at
+41.7 ps at SS and +18.4 ps at FF.

The sign-off command gave SIGNOFF FAIL with 27 checks passed. ``clocks``
failed on one item only: the pending row for the TT slew of the five
register clock pins of rotation cell 0 matched nothing, because those pins
read 54.6 ps at TT (run 35: 60.6 ps). The tree stage wrote the same tree
database on both runs, byte for byte, before the shift session's 7 hold
buffers, and the routed wire of the net that feeds their BUFx24 differs by
0.3 um, so the change lies in the routing near those pins after the new
buffers, which was not traced further. The row was taken off the pending list, with the clock
report's slew row, whose targets are now met (57.8 ps at SS, 54.6 ps at
TT). The clock report still misses the skew and latency targets, in both
modes, so ``make signoff`` ended in a failure of that step. Every other own
script passed.

Run 37 is ``make signoff SIGNOFF_FLAGS=--record`` of ``b87c995``, the
pending list alone changed, in the same clone on run 36's build folder, so
make's content sums kept every stage.

Run 37 gave SIGNOFF PASS in 32 minutes.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 698 s
   PASS  rtl          7 of 7 items passed, 1523 s
   SIGNOFF PASS pimc_v2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal run 36's, and it renewed ``runs/signoff.csv``. The own
scripts passed but the clock report, so ``make signoff`` failed on that
step alone. Not run: a repair of the shift mode after routing, since the
ECO step reads the functional mode only, and a gate-level simulation that
changes ``scan_en`` while the clocks run.
