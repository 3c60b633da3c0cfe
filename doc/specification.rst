.. ============================================================================
.. specification.rst  Nisida-PIMC block specification
.. ============================================================================

==================================
Nisida-PIMC block specification
==================================

1. Design
=========

Nisida-PIMC cancels the passive intermodulation that two downlink carriers
leave in the uplink band of one antenna path. It is one flat ASAP7 block,
``pimc``, closed at 800 MHz at the SS corner, and the SoC instantiates four
copies.

Every received sample is corrected by subtracting a weighted sum of twelve
complex basis terms formed from the two transmit streams. The weights are
learned in the background by QR-decomposition RLS on captured blocks of 64
samples. The real-time path never waits for the adaptation, and the
adaptation never stalls the real-time path.

The units are given in the following table. ``ROT_CELLS`` is the number of
rotation cells and is 2. The first synthesis gave 97,480 cells with two
cells and about 115,000 with three, so two comes nearest the planned
50,000. A block then finishes in 8,458 cycles, well within its 734 slots.

Release 2.0 keeps the function, ports, clocks, modes, memories and targets
of release 1.2 and recovers area for a smaller outline. The reciprocal
square root shares one multiplier among the three general products of its
Newton step (section 4.4), the product array forms t3 with three
multipliers and both fifth-order terms on one pair (section 3.2), and the
SRAM clock gates of release 1.2 are part of the RTL (section 4.7).

========================  =======================  ==============================================
Unit                      Module                   Function
========================  =======================  ==============================================
Input stage               ``pimc_input``           port registers, transmit histories, alignment,
                                                   slot timing, overrun and idle detection
Product array             ``pimc_product``         ten multipliers in three ranks, basis history
Estimate filter           ``pimc_filter``          complex multiply-accumulate, weights, subtract
Capture unit              ``pimc_capture``         ping-pong buffers and their control
Rotation array            ``pimc_rotation_array``  sequencer, shared unit and rotation cells
Rotation cell             ``pimc_rotation_cell``   five multipliers, factor bank, hand-off
Reciprocal square root    ``pimc_rsqrt``           shared, pipelined, one operand every 6 cycles
Adaptation sequencer      ``pimc_sequencer``       modulo schedule, block events, back-substitution
Register port             ``pimc_regport``         four-phase handshake on ``reg_clk``
Configuration             ``pimc_config``          registers and status on ``clk``
========================  =======================  ==============================================

2. Notation and number formats
==============================

All quantities are two's complement integers. A format Qm.n has m integer
bits including the sign and n fractional bits. The following operators are
used in every formula of this specification.

=================  ==========================================================
Operator           Meaning
=================  ==========================================================
rnd(v, n)          floor((v + 2^(n-1)) / 2^n) for n >= 1, rounding half up
sat_w(v)           v limited to the range -2^(w-1) to 2^(w-1) - 1
v >> n             floor(v / 2^n) of a non-negative v
=================  ==========================================================

Every narrowing is sat_w(rnd(v, n)) and is applied to the exact sum of the
products that the formula lists. No intermediate sum is rounded.

The formats of the design are given in the following table.

========================  ========  ======  ================================
Quantity                  Format    Bits    Range
========================  ========  ======  ================================
Sample (I or Q)           Q1.15     16      -1 to 1
Basis term                Q1.17     18      -1 to 1
Weight                    Q4.16     20      -8 to 8
Factor element, rotated   Q2.22     24      -2 to 2
input
Rotation parameter        Q2.18     20      -2 to 2
Reciprocal q = 1/r_ii     Q9.11     20      0 to 256
Back-substitution sum     Q4.20     24      -8 to 8
INIT (delta)              Q2.22     23      unsigned, 0 to 2
========================  ========  ======  ================================

The forgetting factor is lambda = 1 - 2^-8. Its square root is the constant
SQRTL = 261631 in Q2.18 (0.998044 rounded to the nearest).

3. Real-time path
=================

3.1 Sample numbering and alignment
----------------------------------

A stream transfers a sample in each cycle in which its valid is high.
Received samples must be at least 12 cycles apart. A received valid that
arrives less than 12 cycles after the last accepted one is an overrun
(section 3.6). Every other received valid is accepted and starts a slot of
12 cycles.

A transmit sample arrives between 9 cycles before and 1 cycle after the
received sample that carries the same number. This arrival window is 11
cycles long, shorter than the 12-cycle minimum spacing, so that a start
point can be placed between two windows.

While CONTROL.CANCEL_EN is 0 no stream is numbered. After CANCEL_EN is set,
the first received valid accepted in the core's access cycle or later arms
the numbering. The start point is 2 cycles after that valid. The first valid of each stream after the
start point is numbered 0, and each later valid of the stream adds one.
Because the start point lies after the window of the arming sample and
before the window of the next one, the three counts start on samples of the
same number, whatever the phase of the enable. The arming sample has no
number, its terms are zero and its output is the received sample.

Received sample n is paired with transmit sample n - D of each carrier,
where D is DELAY.D (0 to 15). Each carrier's history holds its last 32
samples, indexed by number modulo 32. The pair is looked up in slot cycle 3
(section 3.4), when the transmit sample that arrives one cycle late is
already written. Let T be the number of samples that a carrier has delivered
by then. The following rules decide what the sample's newest terms are.

* If n - D is negative, the terms are zero and no error is raised.
* If n - D >= T (the transmit sample is late) or n - D < T - 32 (it was
  overwritten), the pair is not in the history. STATUS.ALIGN_ERR is set and
  the terms are zero.
* Otherwise the product array computes the terms from the two samples.

Every received valid is counted, the dropped ones included, so one overrun
never shifts the pairing.

3.2 Product array
-----------------

Let x1 = a + jb and x2 = c + jd be the paired transmit samples (Q1.15). The
product array computes the following quantities in three ranks.

=======  ===============  ==========================================================
Rank     Quantity         Formula
=======  ===============  ==========================================================
1        s = x1^2         s.re = sat18(rnd(a*a - b*b, 13)), s.im = sat18(rnd(a*b, 12))
1        p1 = abs(x1)^2   p1 = sat18(rnd(a*a + b*b, 13))
1        p2 = abs(x2)^2   p2 = sat18(rnd(c*c + d*d, 13))
2        t3 = s*conj(x2)  t3.re = sat18(rnd(s.re*c + s.im*d, 15)),
                          t3.im = sat18(rnd(s.im*c - s.re*d, 15))
3        t5a = 4*t3*p1    t5a.re = sat18(rnd(t3.re*p1, 15)), t5a.im likewise
3        t5b = 4*t3*p2    t5b.re = sat18(rnd(t3.re*p2, 15)), t5b.im likewise
=======  ===============  ==========================================================

The fifth-order terms carry a gain of 4, which brings them nearer the
third-order term at usual signal levels. If x1 or x2 is zero, every term is
exactly zero.

The array has ten multipliers, as the following table gives. Every product
and every sum is exact up to the one narrowing of its quantity, so the
formulas above hold bit for bit.

=====  ===========  ============================================================
Rank   Multipliers  Products
=====  ===========  ============================================================
1      4 squarers   a*a, b*b, c*c, d*d
1      1            a*b
2      3            k1 = c*(s.re + s.im), k2 = s.re*(c + d), k3 = s.im*(c - d)
3      2            t3.re*p1 and t3.im*p1, then t3.re*p2 and t3.im*p2 in the
                    next cycle
=====  ===========  ============================================================

The third-order term is t3.re = k1 - k3 and t3.im = k1 - k2 before its
narrowing. The pre-additions s.re + s.im, c + d and c - d are registered
with rank 1's narrowed results in stage 6, and s.re + s.im is taken from
the saturated values of s.

The basis history keeps the three terms of the last four numbered or arming
samples. Tap 0 is the newest sample and tap 3 the oldest. Basis term j,
with j = 3k + m, is term m of tap k, where m = 0 is t3, m = 1 is t5a and
m = 2 is t5b.

3.3 Estimate filter
-------------------

The estimate filter holds twelve active weights w_j (Q4.16, I and Q) and
twelve shadow weights. For each slot it forms the exact sum

* acc.re = sum over j of (w_j.re * phi_j.re - w_j.im * phi_j.im)
* acc.im = sum over j of (w_j.re * phi_j.im + w_j.im * phi_j.re)

and outputs

* out.i = sat16(rnd(rx.i * 2^18 - acc.re, 18))
* out.q = sat16(rnd(rx.q * 2^18 - acc.im, 18))

A product has 33 fractional bits, as has rx * 2^18, so the sum is rounded
once. When every term is zero the output equals the received sample, and
while CANCEL_EN is 0 the output is the received sample. Both cases take the
same latency as cancellation.

3.4 Slot schedule
-----------------

Cycle 0 of a slot is the cycle in which ``rx_valid`` is high at the port.
The filter multiplies one term by its weight in each of the slot cycles 3
to 14, the oldest tap first, so that the newest tap is needed only in cycles
12 to 14. The schedule is given in the following table.

==========  ==================================================================
Cycle       Event
==========  ==================================================================
0           received sample at the port
1           received sample in the input register, slot tick
2           a transmit sample that arrived one cycle late is in its register
3           history lookup, alignment check, operands registered
4 to 6      rank 1 (two multiplier stages, narrowing), t3's pre-additions
7 to 8      rank 2 (products, then sum and narrowing), t3 ready in cycle 9
9 to 11     rank 3 for t5a (products, sum, narrowing), t5a ready in cycle 12
10 to 12    rank 3 for t5b on the same multipliers, t5b ready in cycle 13
3 to 14     twelve multiply-accumulate issues (taps 3, 2, 1, then t3, t5a, t5b
            of tap 0 in cycles 12, 13 and 14)
13          tap 0 from the rank registers into the basis history and, while
            a block is filled, the capture buffer
15 to 17    multiplier and accumulator drain
18 to 19    subtract, round and saturate
20 to 21    output registers, the second one near the east edge
22          ``out_valid`` at the port
==========  ==================================================================

The latency from ``rx_valid`` to ``out_valid`` is 22 cycles, against the
specification's limit of 24. The product array takes 9 cycles from its
operand registers (cycle 4) to t5b (cycle 13). The basis history and the
capture unit take tap 0 from the rank registers in cycle 13, so every term
of the slot must be there by that cycle. Cancelled samples leave at
the spacing at which received samples were accepted.

3.5 Idle
--------

The path is idle in a slot when the four taps are all zero. The estimate is
then exactly zero and the output is the received sample. While the newest
pair gives zero terms (a muted carrier, an alignment error or no pair), the
product array is clock-gated and writes zeros into tap 0. While the whole
history is zero, the filter datapath is clock-gated too. STATUS.IDLE shows
the idle state of the last slot.

3.6 Overrun
-----------

A received valid less than 12 cycles after the last accepted one is an
overrun. It is dropped and produces no output sample, but it takes its
number. STATUS.OVERRUNS counts it (saturating at 255). The basis history is
cleared and the block being captured is discarded. No capture starts until
four accepted samples have refilled the history.

An overrun takes effect after the slot that it interrupts. That slot keeps
its taps, its output and its capture write, and a block that the slot
completed stays full. The next accepted sample sees taps 1 to 3 as zero.
Capture may start again in the slot of the fourth accepted sample after the
clear, counting that sample. The arming sample of a start point does not
count. A DELAY write, even of the same value, clears the history in the
same way. While CANCEL_EN is 0 every slot shifts zero terms into the
history, and setting CANCEL_EN again arms a new start point.

4. Adaptation
=============

4.1 Events
----------

The adaptation is timed in slots, so that every weight change falls on a
known slot. A slot boundary is the slot tick of an accepted sample. At each
slot boundary the following events are evaluated in this order.

1. If a block is in rotation and this is its 734th slot after its start, its
   weights become active for this slot onward, its buffer is released and
   STATUS.ACTIVATIONS adds one.
2. If no block is in rotation, ADAPT_EN is 1 and a buffer is full, the block
   in the buffer that was filled first starts.
3. The capture unit writes this slot's terms into the buffer being filled,
   or starts a new buffer as section 4.2 gives.

The start slot of a block is its slot 0. The activation slot already uses
the new weights for its own output, and BUSY is 1 from the start slot up to
the activation slot. A CONTROL write with RESTART applies the restart
first and then the new enable bits. A restart keeps the active weights,
cancels a pending activation, empties both buffers and initializes the
factor with the current INIT, so a new INIT takes effect at the next
restart. Capture then starts again with buffer 0.

The rotation array finishes a block in at most 64 P + 600 cycles, which is
8,792 cycles with P = 128. That is within 734 slots of 12 cycles (8,808
cycles), so the weights are always written before they become active.

4.2 Capture
-----------

The capture unit fills one buffer pair with 64 consecutive slots. For sample
s of a block (0 to 63), tap k's three terms go to word 4s + k of the pair's
256x128 and the received sample to word s of its 256x32. The word layouts are
given in the following table.

==========  =========  =======================================
Memory      Bits       Content
==========  =========  =======================================
256x128     35:18      t3 I
            17:0       t3 Q
            71:54      t5a I
            53:36      t5a Q
            107:90     t5b I
            89:72      t5b Q
            127:108    zero
256x32      31:16      received I
            15:0       received Q
==========  =========  =======================================

A new buffer starts at a slot when all of the following hold.

* CANCEL_EN and ADAPT_EN are 1.
* No buffer is being filled, and the buffer after the one last filled is
  empty (buffer 0 first after a reset).
* At least four accepted samples have passed since the last clear of the
  history (start point, overrun, DELAY write).
* The twelve terms of the slot are not all zero.

A block that has started continues through a mute with zero terms. It is
discarded (the buffer becomes empty) by an overrun, a DELAY write, a
cleared CANCEL_EN or ADAPT_EN, a restart or a core reset. An alignment error
does not discard it. A full buffer waits for the rotation array, and is
discarded by a cleared ADAPT_EN, a restart or a core reset. When both
buffers are full, the one filled first starts first. A full buffer that
was discarded still counts as the last one filled, so the fill order is
not a strict alternation. A block discarded while being filled does not
count as filled, so its buffer is used next.

4.3 QR-decomposition RLS
------------------------

The rotation array keeps the upper triangular factor R (12 x 12 complex,
real diagonal) and the column z (12 complex). For each captured sample it
forms the input row x_0 to x_12 with x_j = phi_j * 2^5 for j < 12 and
x_12 = y * 2^7, where y is the received sample, both then in Q2.22. Rows
0 to 11 are then rotated in order. Row i uses x as the previous row left it.

For row i the shared unit computes, from r = r_ii and x = x_i,

* D = (r*r * 2^8 - r*r) + 2^8 * (x.re*x.re + x.im*x.im), which is
  lambda*r^2 + abs(x)^2 exactly, with 52 fractional bits
* q = D^-1/2 in Q9.11 and r' = D^1/2 in Q2.22, as section 4.4 gives

and writes r' and q into the diagonal word. The parameters are then

* u = sat20(rnd(r * q, 15)) and s = sat20(rnd(x * q, 15)), I and Q
* c = sat20(rnd(u * SQRTL, 18)) and sl = sat20(rnd(s * SQRTL, 18))
* cl = sat20(rnd(u * 2^8 - u, 8)), which is lambda * u

all in Q2.18. For each j from i + 1 to 12 (z_i for j = 12), with r = r_ij
and x = x_j before the step,

* r'.re = sat24(rnd(cl*r.re + s.re*x.re + s.im*x.im, 18))
* r'.im = sat24(rnd(cl*r.im + s.re*x.im - s.im*x.re, 18))
* x'.re = sat24(rnd(c*x.re - sl.re*r.re + sl.im*r.im, 18))
* x'.im = sat24(rnd(c*x.im - sl.re*r.im - sl.im*r.re, 18))

and r' replaces r_ij while x' replaces x_j.

The factor is initialized to r_ii = INIT, q_i = 0 and r_ij = z_i = 0 after
a core reset and on a restart.

4.4 Reciprocal square root
--------------------------

The unit computes q and r' from D with a table seed and one Newton step.

1. If D is zero, q = 2^19 - 1 and r' = 0.
2. Let L be the bit length of D. Let k = L - 32 if L is even and L - 31 if it
   is odd. Then m = D >> k (or D * 2^-k for a negative k) lies in 2^30 to
   2^32, and E = (k - 20) / 2.
3. Y0 = T[m >> 25], where T[i] = floor(2^20 / sqrt((i + 0.5) / 128) + 0.5)
   for i from 32 to 127 (Q2.20).
4. m24 = m >> 8, S24 = (Y0 * Y0) >> 16, H = (m24 * S24) >> 24,
   G = 3 * 2^24 - H and Y1 = (Y0 * G) >> 21 (Q2.24).
5. RN = (m24 * Y1) >> 24.
6. q = min(2^19 - 1, rnd(Y1, 13 + E)), or Y1 * 2^-(13 + E) when 13 + E is
   not positive.
7. r' = min(2^23 - 1, rnd(RN, 2 - E)), or RN * 2^(E - 2) when 2 - E is not
   positive.

The unit returns its result exactly 14 cycles after the operand pair. The
three squares of D have squarers of their own, while H, Y1 and RN share one
multiplier, so the unit accepts an operand pair only every K = 6 cycles
(``RSQRT_SPACING``). The shared multiplier takes a 24-bit unsigned operand A
and a 27-bit signed operand B from registers of its own, which are loaded in
stages 6, 8 and 10 from the seed table and the sums. Its cycle therefore
starts at flops, with the operand select placed behind the logic of the
stage before. It forms three partial products, with B split at bits 9 and
18, so that each has five Booth digits, and the sum stage adds them. Y1 is
formed as Y0 * 2^25 + Y0 + Y0 * ~h with h = H - 2^24, so the multiplier
needs no negated operand. An RTL assertion holds that no two operand pairs
are closer than RSQRT_SPACING cycles.

The stages of the unit are given in the following table, where stage k is
registered k cycles after the operand.

=====  ===================================================================
Stage  Work
=====  ===================================================================
1      r, x.re and x.im as sign and magnitude
2      square rows in two partial sums
3      D
4      leading zero bit pairs
5      m24, D normalized
6      Y0 and the index part i * S[i] from the seed tables, operands m24
       and S24 registered
7      multiplier, m24 * S24
8      sum, H, operands Y0 and ~h registered
9      multiplier, Y0 * ~h
10     sum, Y1, operands m24 and Y1 registered
11     multiplier, m24 * Y1, and Y1 scaled for q
12     sum, RN, and q rounded and limited
13     RN scaled for r'
14     r' rounded and limited, outputs registered
=====  ===================================================================

A product loads the operand registers at offset 6, 8 or 10 from its
operand, takes the multiplier's first stage in the next cycle and its second
stage in the cycle after. At the full rate, with operand n presented in
cycle 6n, the multiplier is used as the following table gives.

=========  ==================  ==================  ==================
Cycle      Operand registers   First stage         Second stage
=========  ==================  ==================  ==================
6n         H of operand n-1                        RN of operand n-2
6n + 1                         H of operand n-1
6n + 2     Y1 of operand n-1                       H of operand n-1
6n + 3                         Y1 of operand n-1
6n + 4     RN of operand n-1                       Y1 of operand n-1
6n + 5                         RN of operand n-1
=========  ==================  ==================  ==================

Two operands meet on the multiplier only if they are a difference of two
offsets apart, 2 or 4 cycles. K must therefore exceed 4, so that operands
K or more cycles apart never meet, and must be at most 8, because the
closest DIAG phases of the schedule are 8 cycles apart (section 4.6). The
schedule takes the result in a fixed cycle, and at a latency of 15 no
schedule exists at P = 128 (P = 131 is the first), so the latency is
exactly 14 cycles.

The shifts inside the Newton step (m24, S24, H, Y1 and RN) truncate. They
scale the iteration and are part of its definition in the model, and only
the unit's results q and r' are narrowings, which round half up.

4.5 Back-substitution and weights
---------------------------------

After the last sample of a block the weights are computed from row 11 down
to row 0.

* ACC = z_i * 2^16 - sum over j from i + 1 to 11 of r_ij * w_j, exact with
  38 fractional bits
* a = sat24(rnd(ACC, 18)) in Q4.20
* w_i = sat20(rnd(q_i * a, 15)) in Q4.16

The twelve weights are written to the filter's shadow registers and become
active together at the block's activation slot.

4.6 Schedule
------------

The sequencer runs a static modulo schedule. Every step of captured sample
s of a block issues at s * P + t, where t is the step's time in the
schedule, so the tables are indexed by the phase t mod P and carry the lag
t div P. Row i belongs to cell i mod ``ROT_CELLS``. The schedule is
computed and checked by the model's schedule generator and committed as a
generated package with its generator.

The steps are given in the following table. Each cell issues at most one
step a cycle, and each multiplier pass takes the cell's five multipliers for
one cycle. An ELEMENT pass forms its complex product from three real
products. The sums of the halves of s and sl are formed when the parameters
are written, and those of r_ij and x_j in the cycle before their pass, all
exact, so the results are those of section 4.3.

==========  =========================================================  ======
Step        Work                                                       Passes
==========  =========================================================  ======
DIAG        reads r_ii and x_i and presents them to the shared unit    0
PARAM_A     u = r q and s = x q, writes r' and q                       1
PARAM_B     c = u SQRTL and sl = s SQRTL, cl beside it                 1
ELEMENT     reads r_ij and x_j, forms x' and then r'                   2
ZLOAD       back-substitution, ACC = z_i 2^16                          1
MAC         back-substitution, ACC = ACC - r_ij w_j                    1
WEIGHT      back-substitution, w_i = q_i a, to the filter              1
==========  =========================================================  ======

The period follows from the busiest cell, as the following table gives.
Row i takes two diagonal passes and two passes for each of its 12 - i
elements. The multipliers and the operand registers bind, and the rigid
diagonal groups need slack above the lower bound.

=====  ======================  =================  =====  =====
Cells  Rows of busiest cell    Multiplier cycles  P      Load
=====  ======================  =================  =====  =====
2      0, 2, 4, 6, 8, 10       96                 128    75%
3      0, 3, 6, 9              68                 102    67%
=====  ======================  =================  =====  =====

With three cells and a shared unit that takes an operand in every cycle,
no schedule exists below P = 94. With K = 6 the generator finds none
below P = 102, and at P = 94 one only for a spacing of at most 2, which a
shared multiplier cannot give.

The checker gives each DIAG step K cycles of the shared unit, from the
cycle in which it presents its operands. With two cells the closest DIAG
phases are 8 cycles apart, so the schedule passes unchanged for K from 1
to 8 and fails at 9. The schedule, P = 128, the diagonal loop and
BLOCK_CYCLES are therefore those of release 1.2.

The diagonal loop is given in the following table. Its limit is 26 cycles,
because the row interleave assumes it.

==================================================  ======
Part                                                Cycles
==================================================  ======
bank read and register                              2
reciprocal square root                              14
PARAM_A (u and s)                                   3
PARAM_B (c and sl)                                  3
first ELEMENT, x' of the next row to the hand-off   3
Total                                               25
==================================================  ======

Consecutive diagonal reads of one sample are 24 cycles apart. The shared
unit needs no arbitration, because the static schedule gives it to one cell
at a time. The generator holds the unit for RSQRT_SPACING cycles from the
operand cycle of every DIAG step, and with two cells the closest diagonal
operands are 8 cycles apart. The hand-off file of each cell holds 12
entries of 48 bits. The rotation uses 9 of them, and back-substitution
keeps the 12 weights there.

With two cells one sample spans 295 cycles from its first issue to its last
write, so the rotation drains 63 P + 295 = 8,359 cycles after the first
issue. Back-substitution takes 98 cycles, 8 a row, and writes the weights
from row 11 to row 0. BLOCK_CYCLES reads 8,458, against the limit of
64 P + 600 = 8,792 cycles.

A restart in cycle r stops the issue in r, suppresses every bank, hand-off
and weight write presented from r on, clears every pipeline valid and any
pending activation at the end of r, raises buffer_discard in r + 1 and
writes the 64 initialization words of every bank in r + 2 to r + 65. A
block can start at the first slot tick after that. A restart during an
initialization starts it again. The generator replays a restart in every
cycle of one period and of back-substitution, and an RTL assertion holds
that no cancelled step writes a bank after the initialization has started.

4.7 Memories
------------

The six memories are kit macros, each behind a wrapper of its own, as the
following table gives. Every SRAM clock pin has its own clock gate inside
its wrapper, which is enabled by that port's access in the same cycle and
has ``scan_en`` on its test enable. The gate is ``pimc_macro_clock_gate``,
an ICGx8DC, because the ICGx1 of ``pimc_clock_gate`` cannot drive the
25 fF of a macro clock pin (section 12.1).

====================  =====================  =====================  ======  ==============================
Instances             Macro                  Wrapper                Pin     Gate, enable
====================  =====================  =====================  ======  ==============================
basis buffer 0, 1     ``fakeram_256x128``    ``pimc_sram_256x128``  clk     ``u_gate``, enable
received buffer 0, 1  ``fakeram7_256x32``    ``pimc_sram_256x32``   clk     ``u_gate``, enable
factor bank 0, 1      ``fakeregfile_64x64``  ``pimc_sram_64x64``    rclk    ``u_read_gate``, read_enable
factor bank 0, 1      ``fakeregfile_64x64``  ``pimc_sram_64x64``    wclk    ``u_write_gate``, write_enable
====================  =====================  =====================  ======  ==============================

A macro is clocked only in the cycles that access it. The gate's latch is
open while its clock is low, so an access is clocked in the cycle that
asserts its enable, and every enable is cleared by the core reset. In scan
shift ``scan_en`` holds every gate open, and the macro contents are
undefined after a shift. The design must never read a word of a factor
bank in the cycle in which it writes that word. The schedule never does,
and an initialization writes while no step reads, so the read and write
clocks of a 64x64 can be gated apart.

5. Registers
============

Registers are 32 bits wide at 8-bit word addresses. Unmapped reads return
zero and unmapped writes are ignored. The register map is given in the
following table.

=======  ======================  ======  ===========  =============================================
Address  Name                    Access  Reset        Content
=======  ======================  ======  ===========  =============================================
0x00     CONTROL                 RW      0x00000000   bit 0 CANCEL_EN, bit 1 ADAPT_EN, bit 2 RESTART
                                                      (write 1 to restart, reads 0)
0x01     DELAY                   RW      0x00000000   bits 3:0 D
0x02     INIT                    RW      0x00010000   bits 22:0 delta (Q2.22)
0x03     STATUS                  RW1C    0x00000000   bits 15:0 ACTIVATIONS, bits 23:16 OVERRUNS,
                                                      bit 24 ALIGN_ERR, bit 25 BUSY, bit 26 IDLE
0x04     BLOCK_CYCLES            RO      0x00000000   bits 15:0 cycles of the last block
0x20     WEIGHT_I(0)             RO      0x00000000   weight 0 I, sign-extended
0x21     WEIGHT_Q(0)             RO      0x00000000   weight 0 Q, sign-extended
...      ...                     ...     ...          ...
0x37     WEIGHT_Q(11)            RO      0x00000000   weight 11 Q, sign-extended
=======  ======================  ======  ===========  =============================================

Writing 1 to STATUS bit 24 clears ALIGN_ERR, and writing 1 to bit 16
clears OVERRUNS. An overrun is counted two cycles after its ``rx_valid`` is
at the port, and an alignment error in slot cycle 4. A clearing write keeps
an event counted in its own access cycle, so OVERRUNS reads 1 and ALIGN_ERR
reads 1 afterwards, and clears every earlier one, including those counted
after the host's last read. ACTIVATIONS counts weight activations and
wraps. BUSY is 1 while a block is in rotation. BLOCK_CYCLES holds the cycles from the start
of the last block to its last weight write.

6. Register port, clocks and resets
===================================

6.1 Handshake
-------------

The register port is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and
holds them until ``reg_ack`` rises. For a read, ``reg_rdata`` is valid while
``reg_ack`` is high. The host then lowers ``reg_req`` and the block lowers
``reg_ack``. A new request starts only after ``reg_ack`` is low.

The front end registers the request on ``reg_clk``. The core synchronizes
the request level, samples the held direction, address and data on its
rising edge, performs the access in one cycle and raises its acknowledge
level with the read data held. The front end synchronizes the acknowledge,
samples the held read data and raises ``reg_ack``. A register write takes
effect in the core before ``reg_ack`` rises.

6.2 Resets
----------

Each reset pin is sampled by a two-flop synchronizer of its own domain,
whose output drives synchronous resets. Assertion and release both take
effect two or three cycles after the pin. Every clock gate's enable
includes the synchronized reset of its domain.

A core reset (``rst_n``) clears the datapath, the configuration, the
weights, the buffers and the adaptation state, and starts the
initialization of the factor banks when it ends. While the core is in
reset, every input valid is ignored and ``out_valid`` is low. The core's
acknowledge level and read-data hold follow the core reset only while the
synchronized request is low. A transfer that the core acknowledged before
the reset therefore completes with its data, and no new acknowledge is
raised until the core has left reset. A request that arrives during a core
reset waits and completes afterwards, with the reset values.

A register port reset (``reg_rst_n``) clears only the front end, and
``reg_ack`` is low while it lasts. The core sees the request fall and
completes its side of any transfer in progress. The datapath, the
configuration and the adaptation are not affected.

Each reset must be held low for at least 100 ns and four cycles of its own
clock. The register port front end has no other reset, so power-up needs
both resets. The register port reset
needs three ``reg_clk`` cycles for its synchronizer and one to clear the
front end (40 ns). The core reset needs three ``clk`` cycles for its
synchronizer and one to clear every flop behind a clock gate (5 ns). The
100 ns minimum covers both with a margin, so that the two resets can share
one pulse width on the board.

7. Clocks and modes
===================

The block has two clocks, which are asynchronous to each other. ``clk`` runs
the datapath, the SRAMs, the rotation array and the configuration
registers. ``reg_clk`` runs only the register port front end. There is no
generated or divided clock, and every path inside ``clk`` is single-cycle.

Two timing modes are signed off, as the following table gives.

=======  ============  ============  ==========  ==========================
Mode     ``clk``       ``reg_clk``   scan_en     Corners
=======  ============  ============  ==========  ==========================
func     1.25 ns       10 ns         0           SS setup, FF hold, TT power
shift    10 ns         10 ns         1           SS setup, FF hold
=======  ============  ============  ==========  ==========================

Uncertainty is 40 ps for setup and 8 ps for hold on both clocks, with 5%
derates on cells and nets early and late, and 10% on the SRAMs, which have
only a typical view. The port budgets are 550 ps on ``tx*`` inputs, 450 ps
on ``rx*`` inputs, 500 ps on ``out*`` outputs and 4 ns each way on the
register port, counted from the mean clock arrival at the registers. Scan
ports have 40% of the period.

The SDC counts the budgets from the register clock pin nearest that mean,
which it picks from the arrivals that it sees when it is read. Every stage
after the clock tree therefore reads it once the wires are known, from
estimates in the tree and global routing stages and from the extraction in
the ECO and finishing. Read on a database without wires, it picked a
register 24 ps later than sign-off's at FF, which hid a hold miss on an
input port.

The four clock-domain crossings and the two reset inputs are bounded by
``set_max_delay -ignore_clock_latency`` of 1.25 ns with
``set_false_path -hold``. OpenSTA has no ``-datapath_only``, so the bound
is written this way.

7.1 Clock tree
--------------

Each clock enters through a BUFx24 just inside its pin, so that the port's
driving cell sees one short wire. Below it, four unit gates stop the product
array, the filter datapath, the capture datapath and the rotation array,
leaf gates clock the register groups, and eight macro gates clock the SRAM
clock pins, each enabled by its pin's access (section 4.7). Every gate's
output net and each port net get a clustered trunk of their own, and the
tree builder is not used. The tree has no non-default rule, because timing
repair after a tree with one stopped with ODB-0445. It is routed on M4 to
M7, and its wires are estimated with the M5 resistance.

The cells of the tree are given in the following table.

============  ================  =================================================
Part          Cell              Rule
============  ================  =================================================
Port root     BUFx24            one inside each clock pin
Port trunk    BUFx12, BUFx24    12 sinks within 40 um, then 8 within 120 um
Unit gate     ICGx8DC           in place of the ICGx1 of the RTL
Leaf gate     ICGx5, ICGx8DC    ICGx8DC behind a unit gate where ICGx5 would
                                need one more level of its trunk
Gate trunk    BUFx12, BUFx24    every net within 35 ps of estimated slew at SS
Macro gate    ICGx8DC           beside one BUFx24 at its SRAM clock pin
Repeater      BUFx24            chains with wires of at most 60 um
Pad           BUFx4             26 ps at SS
============  ================  =================================================

The ICGx1 of the RTL cannot drive more than one buffer beside it, so the
tree builder of release 1.1 put a root buffer behind every gate, and its
H-trees needed a slew repeater on most long branches. A register behind two
gates sat 13 buffered stages from the port. ICGx5 has the clock pin and the
stopped-clock power of ICGx1 with five times its drive, and ICGx8DC drives
about as much as a BUFx12, so every gate drives the top of its own trunk.
The clock pin of ICGx8DC (5.7 fF against 2.1 fF) draws power in every cycle
in which the clock above it runs, so the leaf gates on a port trunk stay
ICGx5. Their branches are shallower than those behind two gates and are
padded anyway.

A gate's trunk is clustered from its registers up. Each group is as large as
a BUFx24 serves and gets a BUFx12 where that serves it, until the gate
itself serves what is left. A driver serves a net whose estimated slew at SS
is at most 35 ps, under the 38 ps build target of section 7.2. The estimate
is a constant, a part for each fF of pin and wire load and a part for the
square of the farthest sink's distance, fitted for each driver cell on the
tree stage's nets with a standard deviation of 1.5 ps (3 ps for ICGx8DC). An
item joins a level only once the level is higher than its own depth in
cells, so that a leaf gate with hundreds of registers hangs near its unit
gate and a small one further down. Where the items lie too far apart for the
gate to serve them all, it takes the deepest that it serves, and a BUFx24
beside it takes the rest, two cells shallower at least, which the slew
repair carries on with repeaters. The array gate drives its rotation cells
and shared unit so, and the sequencer's branch, about 150 um from them,
through such a buffer.

Each macro gate drives its SRAM clock pin through one BUFx24 just outside the
SRAM at the pin, and stands beside that buffer. The ICGx8DC alone gives the
25 fF pin 40.9 ps at SS (section 12.1), over the build target. In its unit
gate's trunk a macro gate counts as deep as the deepest sink beside it, so
that the trunk never clocks it later than its registers, because padding
can only add delay.

The tree builder's own handling of the cascaded gates set the depth of
release 1.0. It gave the port net an H-tree of four levels before the
array gate, gave each gated net a separate H-tree, and padded every
shallow branch to the deepest one with chains of delay buffers (up to 24 in
a row), so that a rotation cell register sat 17 buffers and two gates from
the port, at 650 ps at SS. The analysis is in the clock tree record of
``runs/``. In release 1.2 the deepest register still sat behind two gates
and about 13 buffered stages. Release 2.0 builds its tree for its own
outline with fewer levels under the unit gates, so that the deepest
register sits fewer stages from the port, and the figures of that tree are
given by the clock report of its build (section 7.2).

The tree is built and corrected in the following order.

1. The scan enable tree is built (section 7.3).
2. The unit gates become ICGx8DC and the leaf gates ICGx5. Each macro gate
   and its BUFx24 are placed at the SRAM clock pin.
3. Each gate's output net gets its trunk, the leaf gates first and each unit
   gate once the gates that it drives have theirs. A leaf gate behind a unit
   gate becomes an ICGx8DC where ICGx5 would need one more level. Each gate
   is then moved to the centre of what it drives, from where its reach was
   counted.
4. Each port net gets a trunk. Its leaf gates and its registers are
   clustered apart, BUFx12 for at most 12 sinks within 40 um of
   half-perimeter, and those buffers are clustered by BUFx24, at most 8
   within 120 um. A level whose sinks fit one group is left out. The unit
   gates lead the deepest branches, so they hang on the port net itself.
5. A BUFx24 is put inside each clock pin.
6. Every clock net whose sinks exceed 38 ps of slew at SS gets a stronger
   driver, a buffer behind its gate, or chains of BUFx24 repeaters to its
   sinks beyond 20 um, one chain for each group of at most 4 within 60 um,
   with as few repeaters as keep every wire within 60 um, in two passes. One
   repeater for all of them drove seven port trunk sinks up to 93 um away at
   75.3 ps at SS after extraction (run 20).
7. The branches are padded (below).
8. Every port register further than 30 ps at SS from the mean arrival of
   the port registers is moved up its branch, by its own clock pin or, if
   its gate clocks port registers alone, by the gate's clock pin, one
   buffer level for each 24 ps of its excess. No move crosses a clock
   gate. An early port register gets a 24 ps delay buffer for each 24 ps
   that it lacks.
9. The SDC is read again with the tree built, and timing is repaired at SS
   for setup and at FF for hold, on estimates that include every wire of
   the finished tree.
10. In a session of its own with the shift SDC alone, hold is repaired
    again, with 15 ps more margin from ``reg_clk`` to ``clk``, for the
    paths from ``scan_en`` to the gates' test enables that the ECO step
    does not see.

A group is the registers of one leaf gate, those of a unit gate that
clocks registers itself, or those of one leaf buffer where no gate is above
them, and each SRAM clock pin forms a group of its own. The target is the
latest median arrival of a register group at SS. Every group is brought to
it by a chain of BUFx4, 26 ps each at SS, at the highest input of a gate or
buffer whose whole branch is early, so that one chain serves every group
below it. No chain is put at a register or an SRAM pin, nor between a macro
gate and its pin, and chains at single registers ended up to 25 ps past the
target. A branch is as late as the latest median of the part of each group
below it, because a unit gate's registers share trunk buffers with its leaf
gates. The last buffer of a chain adds 1.6 ps for each fF that its load pin
has above a BUFx4's own, so that a chain into an ICGx8DC clock pin counts
its last buffer at 34 ps. Most chains sit above the gates and toggle in
every workload, and a BUFx4 draws about a third of a BUFx12 for the same
delay. The SRAMs are brought to 40 ps before the target, because their
inputs need 50 ps of hold at every corner. Their chains are rounded to the
nearest pad, so that the lead is 40 ps within half a pad. A macro gate that
already sits later than that keeps its place, because padding only adds
delay, and hold repair covers its inputs. The register chains are rounded
down, and a second pass adds what the first lacked, towards the same
target. A chain's delay is not timed after insertion, so a long chain can
end up to a buffer's variation times its length past the target.

Hold repair may use the HB1xp67 to HB4xp67 delay cells, which the flow's
cell list otherwise bars with the other weak cells. A miss of 30 to 60 ps
took three to five BUFx2 in a row in release 1.0, each with a net and a
wire of its own, where one delay cell serves.

7.2 Clock tree targets
----------------------

The targets of the routed tree are given in the following table. They are
judged by the clock report of ``make signoff`` on the extracted layout, in
both modes, and a missed target fails it. The restructured tree of release
2.0 is judged against them from its first build, by the clock report of
each tree build, and a target still missed after three different attempts
stands in ``signoff/pending`` with its figure and cause.

=============================  ========  ========  ========  ==================
Figure                         SS        TT        FF        Sign-off limit
=============================  ========  ========  ========  ==================
Slew at every tree pin         65 ps     60 ps               60 ps at TT
Port registers from the mean   40 ps     40 ps     40 ps     62.5 ps
Skew of each clock             100 ps    76 ps
Largest latency                450 ps    342 ps
=============================  ========  ========  ========  ==================

Sign-off limits the slew at register clock pins to 60 ps at TT. The target
holds every pin of the tree, gates and buffers included, to the same
figure. The SDC sets no clock path limit, so no limit binds at SS, and
the SS target keeps the build's margin visible. The tree's slew is mostly
wire, and on run 18's extracted layout the worst pin read 60.9 ps at SS
against 57.2 ps at TT, 6% above. Placement estimates read a
third below the extracted slew (run 11 was built to 45 ps at SS and read up
to 59.6 ps at TT), so the margin is taken in the build: the tree is built
to 38 ps at SS on placement parasitics.

The port budgets count from the mean clock arrival at the port registers,
and sign-off allows each of them 5% of the period (62.5 ps) from it. The
tree is built to 30 ps at SS on placement parasitics, and the target of
40 ps on the routed layout leaves 22 ps below the limit.

The skew bounds the delay that hold repair must add on short paths between
branches. Such a path at FF sees the skew, the 8 ps hold uncertainty and
5% of the non-common latency on each side, less the launching flop's clock
to output. The skew at FF is about 0.65 of that at SS, so at 100 ps at SS
a path between the extreme branches needs about 65 + 8 + 2 x 0.05 x 300 -
35 = 68 ps, two HB4xp67 at 40 to 47 ps each at FF. Within one gate's tree,
where most short paths and all but about 190 scan hops lie, the skew is a
fraction of that. The skew also bounds the setup of the gated enables. An
enable is launched by a register and captured at its gate's clock pin,
which leads the gate's own registers by a median of 92 ps at SS on the
tree stage's estimates (146 ps under three levels of the gate's tree, 332
ps at the array gate, whose own registers are padded). The ICG's enable
setup is 38 to 59 ps at SS. An enable of a gate with three levels then has
1,250 - 40 (uncertainty) - 71 (clock to output) - 59 (gate setup) - 146 -
35 (OCV) - S ps, 799 ps at 100 ps of skew, and one of the array gate 613
ps. Timing repair sees every enable with its own gate's arrival.

The latency is the insertion delay that the SoC's tree must balance against
the block, and 5% OCV on it is paid on every path between branches. A
buffered stage takes 30 to 40 ps at SS (release 1.0: 650 ps over 19 stages,
34 ps a stage). In release 1.2 a register behind two gates sat about 13
buffered stages from the port, which left the 450 ps target no room for
padding overshoot or for the spread within a gate's tree, and the tree read
500.6 ps of latency and 130.3 ps of skew at SS (run 24). Scaled by the
linear shrink of a 30,000 um2 die (0.934), these still give 467.5 ps and
121.7 ps, so release 2.0 takes levels out of the tree (section 7.1) instead
of relying on the smaller die. TT follows from SS by the tree's delay
ratio, 494.7 ps at TT against 650.0 ps at SS on release 1.0's extracted
tree (0.76), which gives 76 ps and 342 ps. The padding chains scale by
about 0.71 from SS to TT and the tree by about 0.761, so the TT skew is
about 0.761 S(SS) + 0.051 C, where C is the chain delay above the early
pin. With chains of 200 to 340 ps that is 10 to 17 ps above the ratio, so
the tree is built to about 80 ps of skew at SS on placement parasitics,
and the TT figure is judged on its own.

7.3 Scan enable
---------------

``scan_en`` reaches every scan flop and clock gate, about 10,900 pins.
The functional mode holds it constant, and the shift mode times only its
paths to the clock gates' test enables (section 9), but its slew is bound
by the cells' 320 ps limit at every corner. A net of many scan enable pins is
mostly wire resistance, and the FF corner, whose pins are the heaviest, is
the worst. Left to the resizer, a leaf with 70 loads over 22 x 15 um read
120 ps on placement estimates and 323 ps at FF after extraction (run 11),
and the resizer judges slew at one corner only. The tree is therefore
built from clusters, as the following table gives, and the resizer only
buffers the net from the port buffer to the top level.

=====  ==========  ==========  ================  =============================
Level  Buffer      Most loads  Half-perimeter    Buffers (netlist of run 14)
=====  ==========  ==========  ================  =============================
1      BUFx4       24          16 um             705
2      BUFx8       12          50 um             72
3      BUFx12f     8           150 um            16
=====  ==========  ==========  ================  =============================

A leaf of 24 loads within 16 um is about 40 fF, and its slew is expected
well below half of the limit at FF.

8. Power
========

Three workloads are measured at TT on the routed database. Full load has
both carriers active with adaptation running. Partial load has the
carriers active with adaptation frozen after one activation. Idle has both
carriers muted. Standard-cell power at idle must be at most 15% of full
load, and at partial load at most 45%. At least 90% of flops must be behind
clock gates.

Every register group is gated by its own enable through
``pimc_clock_gate``. Unit-level gates near the clock root stop the product
array, the filter datapath, the capture datapath and the rotation array,
so that the trunk to their leaf gates stops too. Multiplier inputs are held
when their stage is idle. The slot logic, the input registers and the
synchronizers are the only flops that are clocked in every cycle.

Each SRAM clock pin has its own gate, enabled by the pin's access in the
same cycle (section 4.7), so a macro draws clock energy only in the cycles
that read or write it. Its leakage, 0.129 mW a macro at TT by the macros'
Liberty, remains. Release 1.2 adds two targets of the whole block at TT,
standard cells and macros together: the macros draw at most 1.0 mW in
idle, and the block in idle draws at most 15% of its own full-load power.

Release 2.0 is held to the same targets, and its expected figures at TT
are given in the following table. Every SRAM enable is low in idle, so the
six macros draw their leakage only. The macro figure is an estimate,
because the SRAMs have a typical Liberty and an abstract view only.

==============================================  =====================
Figure                                          Expected, release 2.0
==============================================  =====================
Macros in idle                                  6 x 0.129 = 0.77 mW
Standard cells in idle, of full load            at most 15%
Standard cells at partial load, of full load    at most 45%
Whole block in idle, of full load               at most 15%
==============================================  =====================

The whole-block target binds before the standard-cell one, because the
macros' idle leakage is a larger share of the block in idle than of the
block at full load. With M macro power at full load and S standard-cell
power at full load, both in mW, the standard cells in idle may draw at
most 0.15 (S + M) - 0.77 mW. At M = 3.3 mW (release 1.2) that is
0.15 S - 0.27 mW, about 1.3 points of S below the 15% target at 20 mW.

9. Test
=======

Every flop is a scan flop. Synthesis maps flops to ``DFFHQNx*``, and an
odb script replaces them with ``SDFHx*`` after the floorplan, because
OpenROAD's scan replacement fails on ASAP7. There are 8 chains, stitched
after global placement. Chains 0 to 6 hold the ``clk`` domain, balanced to
within 1%, and chain 7 holds the ``reg_clk`` domain. No chain crosses a
clock domain, and no chain ends on a synchronizer's first stage. The chains
invert, because ``SDFHx*`` has only QN. In shift mode ``scan_en`` is high,
and it is also the test enable of every clock gate, the SRAM clock gates
included, so every macro is clocked in every shift cycle. The functional
SDC holds ``scan_en`` at 0. The shift SDC holds the scan flops' own scan
enables at 1 and leaves the port free, because OpenSTA stops the clock arc
of a gate whose test enable is constant 1. Every scan flop is then clocked
through its gate, and the port's paths to the gates' test enables are
timed against the shift period. Its edges into the scan flops are timed in
neither mode. It must change only while ``clk`` and ``reg_clk`` are
stopped, and the next clock edge must come at least one shift period
(10 ns) after it, so that every scan flop and clock gate sees the new value
first.

A shift path between the registers of two clock gates sees the skew
between their branches, and hold repair pays for it. Stitched by location
alone, 4,593 of the 5,378 endpoints that the clock tree stage of release 1.0
repaired were such scan inputs. The flops of a domain are therefore ordered
by clock gate: every register of one gate before the next, the gates below
one unit gate in a row, each gate's registers in a serpentine over 4 um
bands of rows, and the gates of a unit gate by nearest centre. The order is
cut into equal consecutive shares, one a chain, and the seven chains of
``clk`` change gate 190 times in all (16 to 48 a chain).

10. Floorplan
=============

The die, which is the outline that integration sees, is a 1.6:1 rectangle
that follows the synthesized netlist. The core lies inside it with a margin
m of 2.16 um and is sized for 54% starting utilization. The floorplan
script derives the outline from the netlist in the following steps.

1. The area A is the synthesized cell area, with every flop counted at the
   size of its scan twin, plus the macro area.
2. The core area is A / 0.54.
3. The die height h solves (1.6 h - 2 m) (h - 2 m) = A / 0.54.
4. The core height h - 2 m is snapped down to whole rows (0.27 um), and
   the die height is the core height plus 2 m.
5. The core width is 1.6 times the die height less 2 m, snapped down to
   whole sites (0.054 um), and the die width is the core width plus 2 m.

Snapping leaves the utilization as sized slightly above 54%, and the
floorplan check holds it to 53.5 to 54.5%. The die's width misses 1.6
times its height by less than one site, and the core itself is about
1.62:1.

The die of release 2.0 must be at most 31,000 um2. At 54% such a die
holds about 11,900 um2 of cells with scan flops beside the 3,979.4 um2 of
macros, 13% less than release 1.2's cell area. Synthesis therefore maps
the multipliers that the RTL does not recode itself with radix-4 Booth
recoding (Yosys ``booth``), which leaves the rotation cells' own recoding
alone. It leaves ABC's own buffering to the repair after placement and
maps no full adders, because the full-adder map cost 20% of area and
211 ps on the product array (the synthesis record of the adder map in
``runs/``).

The outline of release 2.0 is given with release 1.2's in the following
table. The RTL of release 2.0 is frozen at commit 3d36a77, the commit of
its first full pass (run 33). Release 1.2's RTL was frozen at commit
12d28c6.
Release 1.2's synthesis was changed once after its freeze, so that the
schedule tables' output registers are no longer merged into the tables'
read ports. Its cell area was 1.85 times
the plan's estimate, because the exact 24-bit squares of the shared unit
and the six 24 x 20 multipliers of each rotation cell took more cells than
estimated. A later change of that RTL needs a reason from a report, a
review finding or a failing test, and is recorded in the run records with
that reason.

==========================================  ====================  ====================
Figure                                      Release 1.2           Release 2.0
==========================================  ====================  ====================
Synthesized cells                           97,207                80,150
Cell area with scan flops                   13,737.1 um2          11,923.6 um2
Macro area                                  3,979.4 um2           3,979.4 um2
Core                                        230.26 x 142.29 um    218.16 x 134.73 um
Core area                                   32,763.1 um2          29,392.7 um2
Die                                         234.58 x 146.61 um    222.48 x 139.05 um
Die area                                    34,391.2 um2          30,935.8 um2
Utilization as sized                        54.1%                 54.1%
Keep-out side at the die corner             30.78 um              27.81 um
==========================================  ====================  ====================

The regions follow the data flow from west to east, as the following table
gives on the plan's 184 x 115 um grid. The floorplan script scales them to
the core of each release, and the density report gives the cell density of
each one from the placed netlist. The regions guide macro and pin placement
and are not fences.

=============  ==========  ==========  ==============================================
Region         x (um)      y (um)      Contents
=============  ==========  ==========  ==============================================
Input          0 to 50     15 to 115   input registers, transmit histories, product array
Register port  0 to 50     0 to 15     front end, synchronizers, configuration
Buffers        50 to 104   31 to 115   two 256x128 and two stacked 256x32, pins west
Filter         50 to 140   0 to 31     estimate filter, capture control, weights
Rotation       104 to 184  31 to 115   rotation cells with their 64x64 banks, shared
               140 to 169  0 to 31     unit, sequencer
Output         169 to 184  0 to 31     output registers near the east pins
Keep-out       161 to 184  92 to 115   no cells, no routing or supply below M5
=============  ==========  ==========  ==============================================

The keep-out is a square at the northeast corner that reaches the north
and east die edges. From the die corner its side is a fifth of the die's
short side, with its west and south edges moved outward to whole rows of
the core. Release 1.2 took the side from the core height, 30.78 um at the
die's corner against the 29.32 um that a fifth of its die gives. It holds a placement blockage and routing
obstructions on M1 to M4, the rows end at its west edge, and the supply
grid has no shape below M5 inside it.

The macro sites follow from the scaled regions. The two 256x128 stand at
the north core edge from the west edge of the buffers region, and the two
256x32 are stacked east of them, a row apart. The 64x64 banks are spread
evenly along the north edge of the rotation region west of the keep-out.
Every macro is placed R0 with its pins west, behind a 4 um channel for hold
buffers, and the script stops if a macro leaves the core, enters the
keep-out or overlaps another.

Transmit and received inputs, ``clk`` and ``rst_n`` are on the west edge,
the cancelled output on the east edge, and the register port and scan
ports on the south edge. The pins of each edge are spread evenly in bus
order over the edge of the region that uses them, alternating between the
edge's two layers. The west pins span the input region, the transmit
streams in the north and the received stream below ``clk`` and ``rst_n``.
The east pins span the output region, and the south pins the register port
region.

Signals and clocks use M1 to M7. The supply grid is given in the following
table. Its pitches do not depend on the outline, and the grid script lays
it over the core and the macro sites that the floorplan derives. The M9
straps are the block's supply pins. Static IR drop is at most 3% per rail,
with 3 mW per 256x128, 1.5 mW per 256x32 and 2 mW per 64x64. M7 straps at
the M9 pitch left the factor banks between two of them, at 3.3% of drop, so
M7 has a pitch of 5.4 um and crosses every macro.

=====  ===========  ==========  ==========================================
Layer  Width (um)   Pitch (um)  Role
=====  ===========  ==========  ==========================================
M1     0.018        row         rails
M2     0.018        row         rails
M5     0.12         10.8        straps, 2.16 over the macros' M4 pins
M6     0.288        10.8        straps
M7     0.544        5.4         straps
M8     1.6          21.6        mesh
M9     1.6          21.6        mesh and supply pins
=====  ===========  ==========  ==========================================

11. Cancellation
================

The model's numerics script runs the full-load scenario of the testbench:
two carriers of random tones at about -14 dBFS each, third- and
fifth-order intermodulation from fixed coefficients, and noise at
-60 dBFS in the received signal. The results are given in the following
table. They are figures of the bit-exact model, not of silicon.

======================================================  ==============
Figure                                                  Value
======================================================  ==============
PIM before cancellation                                 -40.7 dBFS
PIM after cancellation, INIT = 0x004000                 -66.9 dBFS
Cancellation, three weight sets (first, second, third)  24.4, 27.9, 33.6 dB
Same, double-precision RLS on the same blocks           24.4, 28.0, 34.5 dB
Cancellation with INIT at its reset value 0x010000      15.2 dB
Weights against a double-precision solve of R and z     at most 10.2 LSB
======================================================  ==============

The reset value of INIT holds back the weakly excited fifth-order terms
for several blocks, so a host should write INIT = 0x004000 and restart
for carriers at these levels.

12. ECO 1, macro clock gating
==============================

Release 1.2 gates each SRAM clock pin by its own access. This section is
the record of that ECO, and release 2.0 has the same gates in its SRAM
wrappers (section 4.7). In release 1.1 a
macro is clocked in every cycle in which its unit's clock runs, and by the
macros' Liberty every edge of a clock pin costs 1.345 pJ whatever the
enable, about 2.15 mW a pin at 800 MHz. The capture unit's clock runs in
idle, so the four capture SRAMs drew 9.12 mW there and all six macros
9.38 mW with their leakage (estimates, run 21), against 1.94 mW of
standard cells.

The change is an ECO on the routed database of release 1.1, which make
rebuilds from the frozen RTL and scripts. The RTL change is a patch in
``eco/``, which make applies to a copy, and the layout change is the stage
script ``flow/eco1.tcl``. The ECO's sign-off configuration is
``pimc_eco1``, with the limits of the frozen design and two bounds of its
own: at most 200 cells added and no start cell moved.

12.1 Gates
----------

Each SRAM clock pin gets its own gate, enabled by that pin's access in the
same cycle, as the following table gives. Every gate is a
``pimc_macro_clock_gate``, which wraps ICGx8DC, and has ``scan_en`` on its
test enable like every other gate.

=====================  ======  ================  ===================
Macro                  Pin     Enable            Gate instance
=====================  ======  ================  ===================
256x128 (two)          clk     ce_in (enable)    ``u_basis.u_gate``
256x32 (two)           clk     ce_in (enable)    ``u_sample.u_gate``
64x64 (two)            rclk    ren_in            ``u_bank.u_read_gate``
64x64 (two)            wclk    wen_in            ``u_bank.u_write_gate``
=====================  ======  ================  ===================

A macro clock pin is 25 fF. The ICGx1 of ``pimc_clock_gate`` drives it at
about 290 ps of slew at SS, far over the tree's targets of section 7.2, and
the flow's slew repair leaves clock nets alone. The gate cell is therefore
chosen by its drive into one pin, as the following table gives by the
Liberty tables at 40 ps of input slew.

======================  ===========  ===========  ===========  ==============
Cell, load              SS (ps)      TT (ps)      FF (ps)      Enable setup
                        delay/slew   delay/slew   delay/slew   SS (ps)
======================  ===========  ===========  ===========  ==============
ICGx1, 25 fF            143.6/290.6  94.4/187.4   66.7/133.2   50.5
ICGx6p67DC, 25 fF       38.7/47.8    27.0/31.3    20.1/22.7    82.8
ICGx8DC, 25 fF          36.2/40.9    25.6/26.8    19.2/19.4    82.8
BUFx12, 25 fF           43.9/34.9    33.3/24.4    26.2/19.1
BUFx24, 50 fF           45.7/41.8    35.4/31.3    28.4/26.1
======================  ===========  ===========  ===========  ==============

At each 256x128 and 256x32 the gate takes the place of the macro's clock
buffer of release 1.1, a BUFx12, and is fed by that buffer's input net. By
the table it is about 7 ps faster than the BUFx12 at SS and FF. Each 64x64
keeps its BUFx24, which now drives the clock pins of its two gates. That
buffer sits at the end of a net of 60 to 75 um from a repeater, and two
gate clock pins there in its place (11.5 fF against 2.3 fF) read 69.9 ps
of slew at SS on the extracted trial layout. The 64x64 clock pins
therefore arrive later than in release 1.1, by the gate's delay less the
buffer's gain from its lighter load, about 24 ps at SS and 12 ps at FF by
the tables.

12.2 Timing
-----------

The gate's latch closes at the rising edge of its clock pin, which leads
the macro pin by the gate's delay. The enable must therefore settle the
gate's setup before that. With 40 ps of slew on its clock and enable the
setup is 91.6 ps at SS (82.8 ps with an ideal clock edge), so the enable
is due 36 + 92 = 128 ps ahead of the macro pin's edge, where the macro's
own enable pin needs 50 ps (55 ps with the macros' 10% derate). Each
enable path loses about 73 ps of setup slack against release 1.1, and
more if the gate's clock pin arrives earlier than the buffer's did, so
every enable needs about 85 ps of slack in release 1.1. Every macro enable
pin had at least 517 ps there, because every enable is a registered
control signal a few gates deep, and on the ECO's layout the enables keep
at least 463 ps at the gates (section 12.6).

The SRAM inputs need 50 ps of hold at every corner, which the lead of
section 7.1 covers in part. A later SRAM clock takes hold from the SRAM
inputs and gives setup to them, and the read data, launched later from the
macro's 218 ps clock to output, gain hold at the registers that capture
them and lose setup, of which they have more than 800 ps. The arrival of
each pin at SS and FF against release 1.1 is given in section 12.6. Two
effects work against the faster cell. The gate's clock pin is 5.7 fF at SS,
against 1.2 fF for a BUFx12 and 2.3 fF for a BUFx24, so the net that feeds
it, often a BUFx4 padding buffer, is slower. A gate that cannot be placed
where the buffer was, because no start cell may move, adds the delay of
the longer wires. Both are measured on the extracted layout and not
derived.

The hold repair of the ECO is the frozen flow's ECO step on the extracted
layout, with every start cell locked. The cells that it adds count against
the bound of 200 together with the eight gates.

12.3 Order of a read and a write of one 64x64 word
--------------------------------------------------

The model of the 64x64 returns the old word when a read and a write of the
same word fall in one cycle, but the macro's abstract view gives no timing
between its two clocks, so the specification does not rely on it. The
design must never read a word of a factor bank in the cycle in which it
writes that word. No cycle of the three workloads does (the macro clock
test counts them), and an initialization writes while no step reads. With its read and write clocks gated apart, the two edges of a
64x64 reach the macro a few ps apart in either order, which changes
nothing as long as that rule holds. In the functional mode a read and a
write of one word in one cycle is an error of the design whatever the
clocking, and the macro clock test flags it. In scan shift the enables
and addresses follow the shifted state, so such a cycle can occur, and the
macro contents are undefined after a shift anyway.

12.4 Reset, scan shift and the first cycle
------------------------------------------

Every SRAM enable is derived from registers that the core reset clears.
The reset is synchronous and passes the two stages of its synchronizer,
so the enable registers are cleared at the third clock edge after
``rst_n`` falls, and an access in flight can pulse a macro clock at the
first two. From then on no macro clock pin pulses until the first access
after the reset (in release 1.1 they ran throughout). The SRAM contents
are undefined after power-up as before, and the design reads no word
before it has written it. In the first cycle after the reset ends every
enable is still low. The gate's latch is open while its clock is low, so
an access in any later cycle is clocked in the cycle that asserts its
enable. The macro clock test checks every edge against its enable in
every cycle, the reset included.

In scan shift ``scan_en`` holds every gate open, so every macro is clocked
in every shift cycle, as in release 1.1, with whatever enables the shifted
state gives. The macro contents are not part of any chain and are
undefined after a shift.

12.5 Expected power
-------------------

A gated pin draws 2 x 1.345 pJ in each cycle that asserts its enable. The
enable shares of release 1.1's full-load window (run 21) then give the
macro power of the following table, with 0.129 mW of leakage a macro, at
TT. In idle the capture unit's clock runs but its SRAM enables stay low
(0.0% of the idle window in run 21), so the macros draw their leakage
only. Every figure is an estimate, because the macros have an abstract
view and a typical Liberty only.

==============================  ==============  ===========  =============
Macro, pins                     Enable share    Release 1.1  Expected, 1.2
                                full load       full (mW)    full (mW)
==============================  ==============  ===========  =============
basis buffer 0, clk             2.7%            2.281        0.187
received buffer 0, clk          0.7%            2.281        0.144
basis buffer 1, clk             7.0%            2.282        0.280
received buffer 1, clk          0.5%            2.281        0.140
factor bank 0, rclk and wclk    30.1%, 26.3%    3.258        1.343
factor bank 1, rclk and wclk    26.9%, 23.1%    3.257        1.205
All                                             15.640       3.30
==============================  ==============  ===========  =============

With release 1.1's standard-cell figures (17.40 mW at full load, 1.94 mW
in idle) the whole block would draw 20.7 mW at full load and 2.72 mW in
idle, 13.1% against the target of 15%. The target holds while the macros
draw at least 2.72 / 0.15 - 17.40 = 0.71 mW at full load, and it would be
missed if the idle power rose by 0.39 mW.

12.6 Results
------------

The gates of run 24, the ECO on release 1.1's database, are given in the
following table. Each was placed at the nearest free 48 sites from the
removed buffer, or from the kept BUFx24 of its 64x64, and its test enable
joined the nearest scan enable net that stays within its level's limits of
section 7.3 (level 1 is a leaf). The setup slack of the enable at the
gate is at SS, its hold slack at FF.

==================================  ==================  =====  ==========  ==========
Gate                                Place (um)          Level  ENA setup   ENA hold
                                                               (ps)        (ps)
==================================  ==================  =====  ==========  ==========
basis buffer 0, ``u_gate``          64.962, 144.180     2      467.5       125.3
received buffer 0, ``u_gate``       125.550, 133.380    1      476.9       122.0
basis buffer 1, ``u_gate``          64.962, 143.910     3      463.6       122.1
received buffer 1, ``u_gate``       121.500, 105.300    1      491.7       116.8
factor bank 0, ``u_read_gate``      133.812, 139.590    1      747.1       120.9
factor bank 0, ``u_write_gate``     155.466, 144.180    1      487.9       122.9
factor bank 1, ``u_read_gate``      177.984, 142.830    3      712.8       119.7
factor bank 1, ``u_write_gate``     177.984, 143.370    3      518.0       109.9
==================================  ==================  =====  ==========  ==========

The free space beside the north ends of the capture SRAMs is taken by
release 1.1's hold buffers, so the gates of received buffer 0 and basis
buffer 1 stand 28 and 22 um from the buffers that they replace, and the
gate of basis buffer 1 stands west of basis buffer 0. The arrival of the
rising clock at each SRAM pin is given in the following table, late at SS
and early and late at FF, against release 1.1 (run 21), in ps.

==============================  ===============  ===============  ===============
Pin                             SS late          FF early         FF late
                                1.1 / 1.2        1.1 / 1.2        1.1 / 1.2
==============================  ===============  ===============  ===============
basis buffer 0, clk             427.2 / 428.3    228.9 / 225.0    259.6 / 257.4
received buffer 0, clk          427.4 / 446.3    229.0 / 236.7    259.7 / 270.3
basis buffer 1, clk             425.7 / 441.8    227.7 / 232.8    258.2 / 266.1
received buffer 1, clk          419.4 / 424.4    221.3 / 223.6    251.6 / 255.4
factor bank 0, rclk             466.9 / 492.7    261.4 / 272.1    298.9 / 312.4
factor bank 0, wclk             466.2 / 494.3    260.9 / 274.4    298.3 / 315.2
factor bank 1, rclk             474.5 / 498.5    267.1 / 277.3    305.7 / 318.3
factor bank 1, wclk             474.4 / 497.8    267.1 / 276.6    305.6 / 317.5
==============================  ===============  ===============  ===============

Only basis buffer 0 and received buffer 1 stay within 5 ps. The two
displaced gates arrive 16 to 19 ps later at SS, and the 64x64 pins 23 to
28 ps later at SS and 12 to 17 ps later at FF, as section 12.2 expects of
the added stage. The SRAM inputs lost that hold. The frozen ECO step found
70 endpoints under its 10 ps margin, the worst at -3.0 ps on a factor bank
0 write data pin, and added 77 HB4xp67 delay cells (its log counts 54
insertions), so the ECO added 85 cells against the bound of 200. No SRAM input is under 9.7 ps of hold at FF
after it, and the enables keep at least 463 ps of setup at the gates.
