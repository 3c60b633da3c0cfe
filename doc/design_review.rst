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
plan and the requirements later, and the changed clock plan of release 1.1
had a review of its own (section 3). Every finding that held is listed below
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

The specification does not fix which sample arms the numbering when the
write reaches the input stage in the cycle in which the received valid is
at the port, or in the cycle after it. The case keeps its writes out of
those two cycles.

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
