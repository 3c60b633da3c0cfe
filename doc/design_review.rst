.. ============================================================================
.. design_review.rst  Review findings against the plan
.. ============================================================================

=====================
Design review record
=====================

1. Scope
========

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second set of cases was worked from the
plan and the requirements later, and the changed clock plan of release 1.1,
the macro clock gating of release 1.2 and the area recovery of release 2.0
had reviews of their own (sections 3 to 5). Every finding that held is
listed below
with the fix that the specification now carries and the test or run that
covers it. Severity is high where a wrong output or a lost transfer follows,
and medium where a figure or a rule is at risk.

2. Findings
===========

The findings of the first review are given in the following table.

=====  ========  ==============================================  ===========================================  ==================================
Id     Severity  Failing case                                    Fix                                          Covered by
=====  ========  ==============================================  ===========================================  ==================================
R1     high      The kit's SRAM models OR a write into the old   Own behavioural model of every macro, in     bench run full_load (each buffer
                 word and drive X without a read, so the second  which a write replaces the word and the      filled twice, every output
                 block read back from a buffer is corrupt.       mask is honoured. A read output is used      compared)
                                                                 only in the cycle after a read.
R2     high      Pairing by arrival time moved between D and     Samples are paired by number from 32-entry   bench run alignment (fractional
                 D + 1 as the valids' phases drifted.            histories. A missing pair is an alignment    phases, D = 0 and D = 15)
                                                                 error with zero terms.
R3     medium    18-bit multiplier ports dropped two bits of     24 x 20 multipliers and 20-bit rotation      model test of back-substitution
                 the 20-bit weights in back-substitution.        parameters.                                  against a double-precision solve;
                                                                                                              weight read-back in full_load
R4     medium    Weight changes followed cycle counts, so the    Every adaptation event falls on a slot       bench run full_load (spacing 12
                 testbench could not predict them.               count. Activation is 734 slots after the     to 14, several activations)
                                                                 block start.
R5     high      A core reset in mid-transfer cleared the        The core's acknowledge and read-data hold    bench run core_reset (a reset in
                 acknowledge, and the old request ran twice.     follow the core reset only while the         each cycle of a read and a write,
                                                                 synchronized request is low.                 fast and slow host)
R6     high      Synchronous resets never reached flops behind   Every clock gate's enable includes the       gate-level runs from random and
                 clock gates.                                    synchronized reset of its domain.            all-ones starts; four-state run
R7     high      The crossing constraints would not load in      set_max_delay -ignore_clock_latency with     CI flow checks and signoff --early
                 OpenSTA, and the reset pins had no bound.       set_false_path -hold on the four crossings   in both modes
                                                                 and both reset inputs.
R8     medium    A register port reset alone had two outcomes    Only a core reset or a restart initializes   bench run port_reset
                 for the factor banks.                           the banks.
R9     medium    Writes in flight after a restart overwrote the  A restart stops issuing, cancels writes and  bench run restart; RTL assertion
                 initialized factor.                             hand-off entries in flight and any pending   on cancelled bank writes
                                                                 activation, then initializes.
R10    high      The filter strip was overfilled at 113%.        The register port moves to the southwest     placement region density report
                                                                 corner and the filter strip extends east.
R11    medium    Idle power would reach 25 to 30% of full load.  Idle gating of the product array, basis      power of the three workloads
                                                                 history, filter and capture, no capture      (bench runs full_load,
                                                                 while the basis is zero, unit-level gates.   partial_load, idle)
=====  ========  ==============================================  ===========================================  ==================================

The cases of the second review are given in the following table.

=====  ========  ==============================================  ===========================================  ==================================
Id     Severity  Failing case                                    Fix                                          Covered by
=====  ========  ==============================================  ===========================================  ==================================
S1     high      Counting each stream from its own first valid   A transmit sample arrives between 9 cycles   bench run alignment, case
                 after the enable paired transmit samples of     before and 1 cycle after its received        enable_window (20 CONTROL writes
                 different numbers when the enable fell between  sample. All three counts start together at   inside the arrival window of one
                 two arrivals.                                   a start point 2 cycles after a received      sample, every output compared);
                                                                 valid, outside every arrival window.         passes
S2     high      Idle gating stopped the capture unit while its  The capture control stays clocked while any  bench run mute
                 buffers were in use, so releases were lost.     buffer is filling, full or in rotation. A
                                                                 started block continues with zero terms.
S3     high      With the transmit sample one cycle late, the    Issues run in slot cycles 3 to 14. The       bench run alignment (D = 0, late
                 newest fifth-order term came one cycle after    product array takes 9 cycles, and t5 is      transmit)
                 the filter used it.                             ready in cycle 13. Latency is 22 cycles.
S4     medium    A dropped received sample left the numbering    Every received valid is numbered, the        bench run errors (overrun)
                 and the tap history undefined.                  history is cleared, and no capture starts
                                                                 until four accepted samples refill it.
=====  ========  ==============================================  ===========================================  ==================================

Case S1 is tested with writes made while the streams run. The bench times
each request from the register port clock, because a write takes effect on
the fourth or fifth ``clk`` edge after the front end accepts it. The
transmit valids of the sample are placed before or after that edge, and the
received valid 2 to 8 cycles after it. Eighteen writes set CANCEL_EN, 12
of them ahead of a transmit valid of the same sample. One write sets it
again while it is set, and one clears it. The sample whose window holds the
write arms the numbering, and neither of its transmit samples is numbered,
on whichever side of the write it arrives.

The case places no write so that it reaches the input stage in the cycle
in which the received valid is at the port, or in the cycle after it.

3. Clock plan of release 1.1
============================

The clock tree and test sections of the specification changed for release
1.1, and they were reviewed against the requirements alone, with the kit's
Liberty for cell figures, by working cases through the new branches at SS
and FF, the port registers, the scan shift, mode changes and resets. The
findings are given in the following table.

=====  ========  ==============================================  ===========================================  ==================================
Id     Severity  Failing case                                    Fix or reason                                Covered by
=====  ========  ==============================================  ===========================================  ==================================
C1     high      A factor bank's clock buffer sits at its        Hold repair at FF covers the SRAM inputs     run 21 sign-off ``slack`` at FF
                 registers' depth, so padding cannot give it     with delay cells, and the lead is kept
                 the 40 ps lead. A bank input driven straight    where the macro's branch is early. The
                 by a register then misses hold at FF by about   rule now says so.
                 42 ps before repair.
C2     high      Chains were sized at 24 ps a BUFx12, which      The chains are BUFx4 at 26 ps, the delay     run 21 clock report (latency at
                 takes 24.7 to 26.8 ps, so a long chain lands    measured on a trial, and the overshoot is    SS, listed as missed)
                 late, and 13 stages at 34 ps leave no room      stated. The 450 ps target stands, and the
                 under 450 ps.                                   miss is listed with its cause.
C3     medium    Chains and wires scale differently to TT and    No change before the release. The TT         run 21 clock report at TT
                 FF, so the 0.76 ratio can understate the TT     target is judged on the extracted layout,
                 skew.                                           and the text names the effect.
C4     medium    The registers moved off a unit gate's net       The rule now names them as the unit gate's   cts_padding report of run 21
                 belonged to no padding group in the text.       group, which the script already did.
C5     medium    The enable budget used 25 ps of ICG setup, a    Derived again from the Liberty setup (38     run 21 sign-off ``slack``, both
                 60 ps lead and no OCV.                          to 59 ps), the measured leads (92 ps         modes
                                                                 median, 146 ps at three levels, 332 ps at
                                                                 the array gate) and OCV: 799 and 613 ps.
C6     medium    A port register moved by whole levels of 35 to  No change. The rule is release 1.0's, and    run 21 clock report (window) and
                 49 ps can stay above 40 ps or overshoot.        its result is judged by the 40 ps window     sign-off ``clocks``
                                                                 and sign-off's 62.5 ps.
C7     medium    ``scan_en`` is constant in both modes, so an    The test section now requires the clocks     not run: a tester protocol, no
                 edge across a clock edge is never timed.        to stop while it changes, with one shift     simulation changes ``scan_en``
                                                                 period before the next edge.                 with the clocks running
C8     medium    A register behind a closed gate gets no edge    The rule exists: every gate's enable         gate-level runs from random
                 during reset.                                   includes its domain's synchronized reset     starts (R6)
                                                                 (section 6.2, not among the sections given
                                                                 to the review).
C9     medium    Padding above closed gates toggles in idle,     BUFx4 pads. On run 18's netlist the clock    run 21 power report
                 uncounted in the power plan.                    network fell from 1.51 to 0.85 mW in idle
                                                                 against BUFx12 pads (1.02 mW in release
                                                                 1.0), on placement estimates.
C10    medium    The SS slew target was not derived, and cells   The tree's slew is mostly wire: run 18's     run 21 clock report at SS, TT
                 alone give 33 to 45% more slew at SS than TT.   extracted tree read 60.9 ps at SS against    and FF
                                                                 57.2 ps at TT. The text gives that figure.
C11    low       Flops are swapped to scan flops after the       No change. The floorplan sizes the core      floorplan report of run 21
                 floorplan, so synthesis sees neither their      from the cell area with scan flops, and
                 area nor their D setup.                         timing repair from placement on sees both.
C12    low       The text said a chain changes gate about 30     Corrected: 190 gate changes in the seven     specification sections 7.2 and 9
                 times and that one delay cell serves a 60 ps    chains of ``clk``, two HB4xp67 for 68 ps.
                 miss.
=====  ========  ==============================================  ===========================================  ==================================

The review found no fault in the SRAM outputs' setup and hold, setup
between the leaf gates of one unit, enable hold at FF, the port registers'
spread from SS to FF, the scan enable tree, chain balance and the
synchronizer rule, or the crossing bounds in the two modes.

4. Macro clock gating of release 1.2
====================================

The plan of ECO 1, which gates each SRAM clock pin by its own access on the
routed database of release 1.1, was reviewed twice against the
requirements. The first review read the specification, the SRAM wrappers
and models and the kit's Liberty (E1 to E3). The second read only the
requirements and the changed sections of the specification (clocks, power,
test and section 12), with the kit's Liberty and small OpenSTA cases of its
own (F1 to F6). The findings are given in the following table. Run 23 is
the trial of the ECO on run 21's routed database, and run 24 the ECO of
release 1.2 (``runs/eco1.rst``).

=====  ========  ==============================================  ===========================================  ==================================
Id     Severity  Failing case                                    Fix or reason                                Covered by
=====  ========  ==============================================  ===========================================  ==================================
E1     high      ``pimc_clock_gate`` is an ICGx1, which drives   ``pimc_macro_clock_gate`` wraps ICGx8DC      run 23 and release run clock
                 a 25 fF macro clock pin at about 290 ps of      (40.9 ps at SS into one pin), with its       report (slew at every tree pin)
                 slew at SS, and the flow's slew repair leaves   model in ``sim/``. Its enable setup is in
                 clock nets alone.                               the budget of section 12.2.
E2     high      An ICGx1 in place of the macro buffer arrives   A strong gate replaces the buffer, and       run 24 clock report (SRAM pin
                 34 to 52 ps later at FF and removes the SRAMs'  each pin's arrival is measured against       arrivals), ECO hold repair count,
                 40 ps lead, and the SRAM inputs' hold repair    release 1.1 at SS and FF. The hold cells     sign-off ``slack`` at FF
                 would exceed the 192 cells left under the       were counted on run 24 (77 delay cells)
                 bound.                                          before run 25 reached the ECO stages.
E3     medium    A gate whose enable is too wide changes no      A macro clock test checks every macro        ``scripts/eco1_macro_check.py``
                 read data, so the locked testbench passes, the  clock edge against its enable at RTL and     on the ECO netlist and on two
                 64x64 clocks are stopped in idle, and           on the ECO's netlist, and compares read      mutated netlists, release run
                 equivalence may not compare a gate's enable.    data with the ungated RTL. Full-load macro   power report
                                                                 power must fall below release 1.1's.
F1     high      The slew target at SS is 65 ps, while the       No change. The SDC sets no clock path        release run clock report at SS,
                 requirement builds the tree to the limit at     slew limit. Sign-off limits register clock   TT and FF
                 the slow corner and fails any pin over it.      pins to 60 ps at TT, and the clock report
                                                                 holds every tree pin to 65 ps at SS and 60
                                                                 ps at TT. Run 21 read 45.6 ps at worst,
                                                                 under 60 ps at every corner.
F2     medium    The gate's clock pin is 5.7 fF against 1.2 fF   Section 12.2 states both effects instead     run 23 clock report (69.9 ps at
                 for a BUFx12, so the feeding padding buffer     of the claimed lead. They are measured per   the factor bank 1 gates), release
                 slows, and a 64x64 pin can arrive 10 ps later   pin (section 12.6), and the SRAM inputs'     run clock report and ECO hold
                 at SS. The gate is 48 sites wide against 16     hold is repaired by the frozen ECO step.     repair count, sign-off ``slack``
                 or 30 freed, so it may land away from its pin.  Run 23 broke the slew target at the 64x64    at FF
                                                                 gates, so each 64x64 keeps its BUFx24,
                                                                 which drives both gates. No start cell
                                                                 moves.
F3     medium    The enable setup of 82.8 ps is the ideal-clock  Section 12.2 uses 91.6 ps, a loss of about   ``scripts/eco1_timing.tcl`` on
                 value. With propagated clocks it is 91.6 to     73 ps and a screen of 85 ps. The smallest    run 24, sign-off ``slack``
                 98.8 ps, so the loss is 73 to 80 ps, not 64.    enable slack at a gate is 463.6 ps at SS
                                                                 on run 24.
F4     medium    The idle targets were not derived: writes in    Section 12.5 derives them. The capture       release run power report
                 idle would give 1.6 mW of macro power, and the  enables are low in idle (0.0% in run 21),
                 whole-block ratio needs a full-load macro       the full-load macro power is estimated at
                 figure.                                         3.30 mW, the block in idle at 13.1%.
F5     medium    Every reset is synchronous, so the enable       Section 12.4 rewritten: the enables clear    macro clock test (every edge
                 registers clear only at the third edge after    at the third edge, and an access in flight   against its enable, resets
                 ``rst_n`` falls, and accesses in flight still   can pulse a macro clock at the first two.    included)
                 pulse the macro clocks. The text said no pin
                 pulses in reset.
F6     low       9.38 mW counted all six macros' leakage; the    Corrected in sections 7.1 and 12. The        specification sections 7.1, 12.1
                 tree text gave every macro a BUFx12; a          same-word rule holds with ``scan_en`` low.   and 12.3
                 same-word read and write occurs in scan shift.
=====  ========  ==============================================  ===========================================  ==================================

Both reviews found no fault in the cell table of section 12.1, the clock
energy of 1.345 pJ an edge and the leakage of 0.129 mW a macro, the enable
hold at the gates, the read data hold at FF, the timing of the first
access after a reset, the count of eight gates with ``scan_en`` on their
test enables, or the order of a read and a write of one 64x64 word under
the schedule rule.

5. Area recovery of release 2.0
===============================

The plan of release 2.0, which keeps the function, ports, clocks, modes,
memories and targets of release 1.2 on a smaller outline, was reviewed
against the requirements, the specification, the RTL of the changed units,
the schedule generator and the synthesis records. The review ran a copy of
the schedule generator with the shared unit's occupancy and latency as
parameters, and no flow. The findings are given in the following table.

=====  ========  ==============================================  ===========================================  ==================================
Id     Severity  Failing case                                    Fix or reason                                Covered by
=====  ========  ==============================================  ===========================================  ==================================
A1     high      Rows are 24 cycles apart and the closest DIAG   Latency exactly 14 and K = 6, more than 4    schedule checker with K cycles of
                 phases 8, so at a latency of 14 the schedule    and at most 8. The squares of D stay         the shared unit for each DIAG
                 holds for an operand spacing K of 1 to 8 and    squarers, and H, Y1 and RN share one         step; rsqrt unit bench at one
                 fails at 9. At a latency of 15 no K gives a     multiplier at offsets 7, 9 and 11, which     operand every K cycles
                 schedule at P = 128 (P = 131 is the first),     meet only at spacings of 2 and 4. An RTL
                 and seven products on two shared multipliers    assertion holds the spacing (section 4.4).
                 take 15 cycles.
A2     high      With t5b ready in cycle 14, the basis history   Rank 2's sum and narrowing are merged, so    locked testbench run full_load
                 and the capture's tap-0 word, written in cycle  t3 is ready in cycle 9, t5a in 12 and t5b    (bit-exact outputs, every weight
                 13, take t5b of the previous sample. Slots n+1  in 13. The latency stays 22 cycles (section  nonzero); datapath unit bench's
                 to n+3 then weight a stale term, and every      3.4).                                        capture words
                 captured t5b is one sample late, while slot
                 n's own output is right.
A3     high      Release 1.1's tree script takes one root for    Every macro clock pin keeps its own gate,    macro clock test on the 2.0
                 each macro from its first clock pin. For a      which stands beside the pin as a leaf of     netlist; clock report with each
                 64x64 that is the write gate's output, so one   the tree and is padded as that macro's       gate as a tree pin
                 buffer drives both pins and the read clock      group (section 7.1).
                 pulses only in write cycles (release 1.2's
                 netlist mutated with its read gate on the
                 write enable lost 43,395 of 45,537 accesses).
A4     high      A die of 30,000 um2 leaves about 2,300 um2      Both items dropped. Booth recoding, the      unit reports before and after each
                 less cell area than release 1.2 used. s.re as   product array, the shared unit and ABC's     change; die of the 2.0 floorplan
                 (a + b)(a - b) adds a multiplier, because p1    buffers left to placement give about 2,200
                 still needs both squares, and the full-adder    um2, each priced by a trial synthesis of
                 map cost 20% of area and 211 ps on the product  its unit. The rotation cells'
                 array.                                          three-multiplier complex products are a
                                                                 candidate. Die bound 31,000 um2 (section
                                                                 10).
A5     medium    Release 1.2's tree scaled by the linear shrink  The tree is restructured with the macro      clock report of each tree build
                 (0.934) still gives 467.5 ps of latency and     gates as leaves and fewer levels under the
                 121.7 ps of skew at SS against 450 and 100 ps,  unit gates, and judged from its first
                 because the deepest register sits behind two    build. A target still missed after three
                 gates and about 13 buffered stages.             different attempts is listed with its cause
                                                                 (section 7.2).
=====  ========  ==============================================  ===========================================  ==================================

The review found no fault in the cell area that the floorplan allows under
the die bound with row snapping, a 22-cycle latency with t3 on three
multipliers and its pre-additions in stage 6, the 25-cycle diagonal loop
at a latency of 14, the west and south pin pitches and the macros'
clearance from the smaller keep-out on the new outline, the idle macro
power of 6 x 0.129 mW, the rotation cells' own Booth recoding, which Yosys's
``booth`` leaves alone, or BLOCK_CYCLES of 8,458 at P = 128.

6. Specification of release 2.0
================================

The sections of the specification that release 2.0 changed (1, 3.2, 3.4,
4.4, 4.6, 4.7, 7.1, 7.2, 8, 10 and the opening of 12) were reviewed against
the requirements alone, with concrete cases worked by small scripts of the
review's own. The findings are given in the following table.

=====  ========  ==============================================  ===========================================  ==================================
Id     Severity  Failing case                                    Fix or reason                                Covered by
=====  ========  ==============================================  ===========================================  ==================================
F1     medium    The tree pin slew target is 65 ps at SS, so a   No change. Sign-off limits the slew at       clock report of make signoff at
                 tree at 60.9 ps at SS (run 18) meets it,        register clock pins to 60 ps at TT, which    SS, TT and FF in both modes
                 although the limit is 60 ps, and FF is not      the TT target holds for every tree pin.
                 judged.                                         The SDC sets no clock path limit, so no
                                                                 limit binds at SS, and FF slews lie below
                                                                 SS and TT (section 7.2).
F2     medium    A port trunk register padded by 234 ps of       The tree is built to about 80 ps of skew     clock report of each tree build
                 BUFx4 chains at 350 ps and an unpadded          at SS on placement estimates, which leaves   at TT
                 register at 450 ps meet 100 ps at SS, but the   room for the chains' lower TT ratio, and
                 chains scale by 0.71 and the tree by 0.761, so  the TT skew is judged on its own (section
                 TT reads 88 ps against 76 ps.                   7.2).
F3     low       With k2 = s.re * (-d - c), x2 = -32768 -        The RTL forms k2 = s.re * (c + d), whose     product array unit bench with
                 32768j gives -d - c = 65,536, which wraps in    range fits 17 bits, and t3.im = k1 - k2      every combination of -32768,
                 17 bits and turns t3.im from 32,768 into        (section 3.2).                               -32767, -1, 0, 1 and 32767
                 -98,304.
F4     low       The diagonal loop limit is given as 26 cycles,  No change. The limit of 26 cycles is the     schedule checker; the generator
                 but a loop of 26 (a shared unit latency of 15)  requirements' own. The loop of this          at a latency of 15 finds no
                 has no schedule at P = 128.                     schedule is 25 cycles, and section 4.4       schedule at P = 128
                                                                 states that a latency of 15 leaves none.
F5     low       At 20 mW of full-load standard-cell power and   Section 8 gives the budget of standard       power report of the three
                 15% of it in idle, the whole block reads        cells in idle that the whole-block target    workloads, which fails on either
                 3.774 / 23.8 = 15.9% in idle, because the       leaves, about 0.15 S(full) less 0.2 mW.      ratio
                 macros draw 0.774 mW in idle and about 4 mW
                 at full load.
F6     low       The Newton step's shifts truncate, although     No change to the function. The shifts        rsqrt unit bench against the
                 every narrowing rounds half up by the           inside the Newton step scale an iteration    model's vectors
                 requirements: D = 13,957,695 gives r' = 233,    and are part of its definition in the
                 and 234 if every step rounded.                  model. The unit's results q and r' round
                                                                 half up (section 4.4).
F7     low       The keep-out side came from the core height,    The side is a fifth of the die's short       floorplan check of the placed
                 30.78 um from the die corner on release 1.2's   side from the die corner, rounded up to      database
                 outline against the 29.32 um that a fifth of    whole rows (section 10).
                 the die's short side gives.
=====  ========  ==============================================  ===========================================  ==================================

The review found no fault in the three-product identity of t3, the slot
cycles of t3, t5a and t5b against the filter, the history and the capture,
the ranges of the Newton step's operands (a 24 x 26 multiplier is enough),
the shared multiplier's occupancy at the DIAG phases of the schedule and
after a restart, the schedule's pass counts and BLOCK_CYCLES, the SRAM
gates' order of a read and a write of one 64x64 word, the port budget and
enable slack of section 7.2, the macros' idle power, or the outline
arithmetic, which reproduces release 1.2's die exactly.
