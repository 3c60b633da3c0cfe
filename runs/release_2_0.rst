.. ============================================================================
.. release_2_0.rst  Release 2.0 runs and comparison with release 1.2
.. ============================================================================

===============================
Release 2.0 against release 1.2
===============================

Release 2.0 was built and judged by ``make signoff SIGNOFF_FLAGS=--record``
at 4 threads (8 for detailed routing). Runs 32 (commit ``6d1515d``) and 33
(``3d36a77``) started from clean clones with empty build and home folders,
and run 34 (``7cb7dae``) from a clean clone on run 33's build folder. Run
34 was the release run until the scan shift mode was timed through the
clock gates in runs 36 and 37 (``shift_mode.rst``).

1. Run 32
=========

The sign-off command gave 27 checks passed and one failed.

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 576 s
           fail registers: 794 of 10698 registers' next states differ from the RTL:
           u_rotation_array.g_cell[0].u_cell.lane[111], ... and 789 more
   SIGNOFF FAIL pimc_v2 (not signed off): 27 passed; failed: rtl

The 794 registers were the product pairs of all five multipliers, the lane
sums and the back-substitution sums of both rotation cells, which the
five-multiplier change had declared as an unpacked array of packed pairs,
assigned from the multipliers' generate blocks. Equivalence of the final
and synthesized netlists passed, and so did the bench on both netlists
from three random starts and from all ones, so the netlist follows the RTL
in every simulated state. The same ``rtl`` check on a trial synthesis with
the array declared packed, as release 1.2 declared it, proved every
register (785 of 32,282 points on 20,000 random cycles), and with the
unpacked array failed as in run 32. The packed declaration was committed
as ``3d36a77``, and run 33 was started from it. Run 32 took 74 minutes
from an empty build folder through the own scripts.

Run 31, before it, had routed run 29's placement with release 1.1's tree
scripts as a trial of the smaller die: global routing used 20.9% of the
resources with no overflow, and detailed routing ended with no violation
in 25 minutes, with setup met by 6.0 ps and hold by 10.0 ps at FF on the
flow's estimates.

2. Runs 33 and 34
=================

Run 33, ``make signoff`` of ``3d36a77`` from a clean clone, passed the
``rtl`` check and failed two others.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst place6254/A 0.32 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 60.635 ps (at most 60),
           u_rotation_array.g_cell[0].u_cell.g_param[1].s_difference_value[17]_reg/CLK; 5 of 10371 pins over

The flow's own final report read the first as 320.01 ps against 320 ps.
The ECO step had read no slew miss before its hold repair and reroute, and
its electrical repair had no margin. ``7cb7dae`` repairs every net within
5% of a slew limit in the ECO step. Run 34 ran ``make signoff`` of
``7cb7dae`` in a clean clone on run 33's build folder, so make's content
sums kept synthesis through routing and reran the ECO step onward.

The five register clock pins over 60 ps at TT hang on one BUFx24 of a
rotation cell's gate trunk, ``gate_trunk_326``, with 41 registers within
13 x 10 um. Its input comes from ``gate_trunk_327``, a BUFx24 at (146.7,
42.1) um whose six sinks lie up to 30 um east and west of it. The tree
stage's repeater rule keeps every wire within 60 um, so that net got no
repeater, and its extracted wire gives the far buffer a slow input.
Run 34's ECO step read eight slew or capacitance misses within the new
margin and repaired them with its hold misses, and its sign-off passed 27
checks, ``electrical`` among them, and failed ``clocks`` on the same five
pins at 60.635 ps, which the ECO step does not touch, because they are
clock pins. That item stands in ``signoff/pending``. Every own script of
``make signoff`` passed but the clock report, which misses the skew and
latency targets and, on the same five pins, the TT slew target. The
figures of section 4 are run 34's.

3. Clock tree of the first build
================================

The clock report on run 32's tree stage, with placement estimates, gave
latency 506.2 ps at SS and 379.0 ps at TT, and skew 130.0 and 94.6 ps, in
the functional mode. Each SRAM clock pin arrived 40 to 60 ps before the
latest register at SS, as the padding intends. The earliest early arrival
is always an SRAM pin, so about 40 ps of lead and 5% of derate on each side
of some 450 ps are in the skew of every build. The builds that led to this
tree, and the causes of their misses, are in the clock tree record of
release 2.0.

4. Comparison
=============

The figures of release 1.2 (run 24) and release 2.0 are given in the
following table. Power is at TT with gate-level activity of the power
windows, from each run's power report. Macro power, and so whole-block
power, is an estimate. Slack is the sign-off command's. Cells and area per
unit are from the synthesis unit report (area recovery record).

===============================================  ======================  ======================
Figure                                           Release 1.2 (run 24)    Release 2.0 (run 34)
===============================================  ======================  ======================
Rotation cells, synthesized (cells, um2)         34,933, 4,840.7         32,400, 4,593.5
Product array                                    21,132, 2,693.3         14,315, 1,925.8
Reciprocal square root                           16,582, 2,041.8         11,825, 1,502.6
Estimate filter                                  13,151, 1,730.0         11,101, 1,552.7
Input stage                                      6,611, 1,072.9          6,136, 1,039.1
Capture unit                                     1,846, 212.7            1,674, 200.4
Sequencer, port, gates, rest                     2,978, 377.1            2,723, 358.1
Synthesized standard cells                       97,233, 12,967.5        80,174, 11,172.2
Cell area with scan flops as sized (um2)         13,737.1                11,923.6
Finished cells, standard-cell area (um2)         98,639, 14,233          85,241, 12,555
Core (um)                                        230.26 x 142.29         218.16 x 134.73
Die (um, um2)                                    234.576 x 146.61,       222.48 x 139.05,
                                                 34,391                  30,936
Starting utilization                             53.8%                   54.10%
Setup slack SS / TT / FF (ps)                    +33.6 / +375.2 /        +34.7 / +357.5 /
                                                 +494.8                  +497.0
Hold slack SS / TT / FF (ps)                     +20.4 / +15.2 / +9.7    +19.6 / +15.2 / +9.5
Clock report skew SS / TT, functional (ps)       130.3 / 107.0           140.9 / 103.1
Clock report latency SS / TT, functional (ps)    500.6 / 384.2           500.3 / 376.4
Clock report latency SS / TT, shift (ps)         472.6 / 352.6           476.0 / 356.2
Clock report worst tree pin slew SS / TT (ps)    54.1 / 42.5             63.3 / 60.6
Port register window, SS (ps)                    26.7                    20.3
Clock tree buffers, clock gates                  1,915, 203              801, 207
Hold delay cells (HB1 to HB4)                    1,263                   615
Standard cells, full / partial / idle (mW)       17.363 / 6.809 /        16.02 / 5.90 /
                                                 1.898                   1.77
Clock network part of it (mW)                    3.351 / 1.641 / 1.050   2.599 / 1.315 / 0.945
Standard cells, idle and partial / full          10.9%, 39.2%            11.0%, 36.8%
Macros, full / partial / idle (mW)               3.321 / 0.773 / 0.773   3.321 / 0.773 / 0.773
Whole block, full / partial / idle (mW)          20.684 / 7.583 /        19.34 / 6.67 /
                                                 2.672                   2.54
Whole block, idle and partial / full             12.9%, 36.7%            13.1%, 34.5%
Static IR drop, worst rail                       1.06%                   0.91%
Flow run time, empty build folder to sign-off    61 + 82 minutes         85 (run 33) minutes
===============================================  ======================  ======================

The sign-off command's power adds the specification's fixed figures of 13.0
mW for the six macros to their Liberty power, which the power report does
not. Release 1.2's run time is the frozen flow of run 22 and the ECO and
sign-off of run 24. Release 2.0's is run 33, from an empty build folder
through the own scripts, beside other runs on the same machine.
