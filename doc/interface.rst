.. ============================================================================
.. interface.rst  Nisida-PIMC ports, register port and registers
.. ============================================================================

=================================
Nisida-PIMC interface
=================================

1. Design
=========

The ``pimc`` block has a sample interface and a register port. The sample
interface carries the two transmit streams and the received stream in, and
the cancelled stream out, on the core clock ``clk`` (800 MHz). The register
port is a four-phase request and acknowledge handshake on ``reg_clk``
(100 MHz), which is asynchronous to ``clk``. Behind the register port, the
configuration and status registers live in the ``clk`` domain. Each clock
domain has its own active-low reset pin.

The arithmetic, the slot schedule and the adaptation events are defined in
the *Nisida-PIMC block specification*. This document gives what is seen at
the ports and through the registers.

2. Ports
========

2.1 Port list
-------------

The ports of the block are given in the following table. Every sample is
two's complement.

================  =====  =====  ===========  ======  ==============================================
Port              Dir    Width  Clock        Edge    Description
================  =====  =====  ===========  ======  ==============================================
``clk``           in     1                   west    core clock, 800 MHz
``rst_n``         in     1      async        west    core reset, active low
``tx1_valid``     in     1      ``clk``      west    carrier 1 transmit sample valid
``tx1_i``         in     16     ``clk``      west    carrier 1 transmit sample, I
``tx1_q``         in     16     ``clk``      west    carrier 1 transmit sample, Q
``tx2_valid``     in     1      ``clk``      west    carrier 2 transmit sample valid
``tx2_i``         in     16     ``clk``      west    carrier 2 transmit sample, I
``tx2_q``         in     16     ``clk``      west    carrier 2 transmit sample, Q
``rx_valid``      in     1      ``clk``      west    received sample valid
``rx_i``          in     16     ``clk``      west    received sample, I
``rx_q``          in     16     ``clk``      west    received sample, Q
``out_valid``     out    1      ``clk``      east    cancelled sample valid
``out_i``         out    16     ``clk``      east    cancelled sample, I
``out_q``         out    16     ``clk``      east    cancelled sample, Q
``reg_clk``       in     1                   south   register port clock, 100 MHz
``reg_rst_n``     in     1      async        south   register port reset, active low
``reg_req``       in     1      ``reg_clk``  south   request
``reg_write``     in     1      ``reg_clk``  south   1 for a write, 0 for a read
``reg_addr``      in     8      ``reg_clk``  south   register address
``reg_wdata``     in     32     ``reg_clk``  south   write data
``reg_ack``       out    1      ``reg_clk``  south   acknowledge
``reg_rdata``     out    32     ``reg_clk``  south   read data
``scan_en``       in     1                   south   scan shift enable, test enable of every
                                                     clock gate
``scan_in``       in     8      see 2.2      south   scan chain inputs
``scan_out``      out    8      see 2.2      south   scan chain outputs
================  =====  =====  ===========  ======  ==============================================

Scan chains 0 to 6 are clocked by ``clk`` and chain 7 by ``reg_clk``. In
the RTL ``scan_out`` is tied low, and the chains are stitched after
placement.

2.2 Timing at the boundary
--------------------------

Two modes are signed off. In the functional mode ``clk`` has a period of
1.25 ns, ``reg_clk`` 10 ns, and ``scan_en`` is held at 0. In the scan shift
mode both clocks have a period of 10 ns and ``scan_en`` is held at 1. The
budgets at the ports are given in the following table, as the time after
the launching clock edge at which an input may change (input delay) and the
time before the capturing edge at which an output must be stable at the
receiver (output delay).

================================  ===========  ===========  ==============
Ports                             Clock        Input delay  Output delay
================================  ===========  ===========  ==============
``tx1_*``, ``tx2_*``              ``clk``      0 to 550 ps
``rx_*``                          ``clk``      0 to 450 ps
``out_*``                         ``clk``                   500 ps
``reg_req``, ``reg_write``,       ``reg_clk``  0 to 4 ns
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``        ``reg_clk``               4 ns
``scan_in``, ``scan_out``         shift mode   0 to 4 ns    4 ns
================================  ===========  ===========  ==============

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output is loaded
with 4 fF. ``reg_ack`` and ``reg_rdata`` come straight from ``reg_clk``
flops. The two reset pins are asynchronous and are sampled by a two-flop
synchronizer in their own clock domain.

3. Sample interface
===================

A stream transfers one sample in each ``clk`` cycle in which its valid is
high. There is no back-pressure. The transmit streams run continuously at
the received rate (61.44 Msps, one sample every 13.02 cycles on average),
and a muted carrier sends zero samples.

The rules at the sample ports are the following.

* Received samples must be at least 12 cycles apart. A received valid less
  than 12 cycles after the last accepted one is an overrun (section 7.7).
* The transmit sample that carries number n of a carrier must arrive
  between 9 cycles before and 1 cycle after the received sample numbered n.
* While CONTROL.CANCEL_EN is 0 no stream is numbered. After CANCEL_EN is
  set, the first received valid accepted in the core's access cycle or
  later arms the numbering, and the start point is 2 cycles after it. The
  first valid of each stream after the start point is numbered 0. The
  arming sample has no number, its terms are zero and its output is the
  received sample.
* Received sample n is paired with transmit sample n - D of each carrier,
  where D is DELAY.D.

Each accepted received sample leaves as a cancelled sample with
``out_valid`` exactly 22 cycles after its ``rx_valid``, and the output
spacing is the spacing of the accepted inputs. The specification's limit
for this latency is 24 cycles. While CANCEL_EN is 0, or while the basis
history is all zero, the output equals the received sample bit for bit,
with the same latency. The output arithmetic is given in sections 3.3 and
3.4 of the *Nisida-PIMC block specification*.

4. Register port
================

4.1 Handshake
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` valid and holds all four until it sees ``reg_ack`` high. For
a read, ``reg_rdata`` is valid from the edge at which ``reg_ack`` rises
until ``reg_ack`` falls. The host then lowers ``reg_req``, and the block
lowers ``reg_ack`` on the next edge. The host starts the next request only
after it has seen ``reg_ack`` low. Transfers never overlap, so register
accesses take effect in the order in which the host issues them.

Let s0 be the ``reg_clk`` edge at which the front end accepts the request,
normally the first edge that samples ``reg_req`` high. The front end holds
the operands from s0 and passes the request level to the core through a
two-flop synchronizer. The core samples the operands on the
synchronized rising edge, performs the access in one ``clk`` cycle and
raises its acknowledge with the read data held. A write takes effect on
the ``clk`` edge at which the core's acknowledge rises, the fourth or fifth
``clk`` edge after s0, which is more than 20 ns before ``reg_ack`` rises.
The acknowledge returns through a two-flop synchronizer, and at the
nominal clocks ``reg_ack`` rises on s3. The handshake does not depend on the ratio of the two clock
frequencies, only the latency does.

The following waveform shows a read by a host that registers ``reg_ack``
and answers on the next edge.

.. code-block:: text

   edge          s-1   s0    s1    s2    s3    s4    s5    s6    s7
   reg_clk     __/‾‾\__/‾‾\__/‾‾\__/‾‾\__/‾‾\__/‾‾\__/‾‾\__/‾‾\__/‾‾\__
   reg_req     ____/‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾\_____/‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾
   reg_addr    ====X= A ===============================X= B ===========
   reg_ack     ___________________________/‾‾‾‾‾‾‾‾‾‾‾\________________
   reg_rdata   ===========================X= data of A ================

The events of one transfer are given in the following table, with the
host taking one cycle to answer each change of ``reg_ack``.

=========================  ======================================================
Edge                       Event
=========================  ======================================================
after s-1                  host drives ``reg_req`` high with the operands
s0                         front end samples the request and holds the operands
4th or 5th ``clk`` edge    core access, write takes effect, core acknowledge rises
s3                         ``reg_ack`` rises, ``reg_rdata`` valid
after s4                   host has seen ``reg_ack`` and lowers ``reg_req``
s5                         ``reg_ack`` falls
after s6                   host has seen ``reg_ack`` low and may raise ``reg_req``
=========================  ======================================================

A transfer therefore takes 7 ``reg_clk`` cycles from one request to the
next with such a host. ``reg_rdata`` is 0 while the acknowledge of a write
is high. Between transfers ``reg_rdata`` keeps its value, except that a
transfer abandoned after s0 loads it (0 for a write) when the core
completes it, with no ``reg_ack``.

A host that lowers ``reg_req`` before ``reg_ack`` abandons the transfer.
If s0 had already passed, the access is still performed once, and no
``reg_ack`` follows. The front end then holds the host's next request until
the core has finished the abandoned one.

4.2 Crossings
-------------

The register port crosses between the clock domains in exactly four
places, which are given in the following table. No bit of the operands or
of the read data is synchronized on its own.

======================  ===========================  ==========================================
Crossing                Direction                    Scheme
======================  ===========================  ==========================================
request level           ``reg_clk`` to ``clk``       two-flop synchronizer
direction, address,     ``reg_clk`` to ``clk``       held while the request is high, sampled on
write data                                           the synchronized request's rising edge
acknowledge level       ``clk`` to ``reg_clk``       two-flop synchronizer
read data               ``clk`` to ``reg_clk``       held while the acknowledge is high, sampled
                                                     on the synchronized acknowledge
======================  ===========================  ==========================================

Each crossing has a maximum delay of 1.25 ns, which keeps the held bits
settled for more than one core cycle before they are sampled.

5. Registers
============

5.1 Register map
----------------

Registers are 32 bits wide at 8-bit word addresses. The register map is
given in the following table. Every address that is not listed reads 0,
and a write to it is ignored.

=========  ==============  ======  ============  ============================================
Address    Name            Access  Reset         Content
=========  ==============  ======  ============  ============================================
0x00       CONTROL         RW      0x00000000    enables and restart
0x01       DELAY           RW      0x00000000    transmit delay D in samples
0x02       INIT            RW      0x00010000    initial diagonal delta of the factor
0x03       STATUS          RW1C    0x00000000    activations, overruns, errors, state
0x04       BLOCK_CYCLES    RO      0x00000000    cycles of the last block
0x20 + 2k  WEIGHT_I(k)     RO      0x00000000    active weight k, I, for k from 0 to 11
0x21 + 2k  WEIGHT_Q(k)     RO      0x00000000    active weight k, Q, for k from 0 to 11
=========  ==============  ======  ============  ============================================

The access types are given in the following table.

======  ==============================================================
Access  Meaning
======  ==============================================================
RW      read and write
RO      read only, writes are ignored
RW1C    writing 1 to the clearing bit clears the field, writing 0 has
        no effect
W1      writing 1 starts an action, reads 0
======  ==============================================================

5.2 Fields
----------

The fields of every register are given in the following table. A bit that
is not listed reads 0 and ignores writes.

==============  ======  ==============  ======  =======  ============================================
Register        Bits    Field           Access  Reset    Description
==============  ======  ==============  ======  =======  ============================================
CONTROL         0       CANCEL_EN       RW      0        cancellation enable
CONTROL         1       ADAPT_EN        RW      0        adaptation enable
CONTROL         2       RESTART         W1      0        restart of the adaptation
DELAY           3:0     D               RW      0        transmit sample n - D is paired with
                                                         received sample n
INIT            22:0    DELTA           RW      0x10000  initial r_ii, Q2.22 unsigned (0x10000 is
                                                         2^-6)
STATUS          15:0    ACTIVATIONS     RO      0        weight activations, wraps at 2^16
STATUS          23:16   OVERRUNS        RW1C    0        overruns, saturates at 255, cleared by
                                                         writing 1 to bit 16
STATUS          24      ALIGN_ERR       RW1C    0        an alignment error occurred, cleared by
                                                         writing 1 to bit 24
STATUS          25      BUSY            RO      0        a block is in rotation
STATUS          26      IDLE            RO      0        the last slot was idle
BLOCK_CYCLES    15:0    CYCLES          RO      0        cycles from the start of the last block to
                                                         its last weight write
WEIGHT_I(k)     31:0    WEIGHT          RO      0        I of active weight k, Q4.16 sign-extended
                                                         from bit 19
WEIGHT_Q(k)     31:0    WEIGHT          RO      0        Q of active weight k, Q4.16 sign-extended
                                                         from bit 19
==============  ======  ==============  ======  =======  ============================================

A write to CONTROL always writes CANCEL_EN and ADAPT_EN. A write with
RESTART at 1 restarts the adaptation, and the restart and the new enables
reach the datapath in the same ``clk`` cycle. Every write to DELAY acts as
a DELAY change, also when D keeps its value. STATUS bits other than 16 and
24 ignore writes, so writing 0xFFFFFFFF to STATUS clears both error fields
and leaves ACTIVATIONS as it is.

A read returns the register as it stands in the core's access cycle. An
event in that same cycle shows up in the next read.

6. Resets
=========

6.1 Core reset
--------------

The core reset pin ``rst_n`` takes effect two or three ``clk`` cycles after
it falls and is released two or three cycles after it rises. It must be
held low for at least 100 ns and four cycles of its own clock.

A core reset clears the datapath, the configuration and status registers,
the active and shadow weights, both buffers and the adaptation state.
While the core is in reset, every input valid is ignored and ``out_valid``
is low. When the reset ends, the factor banks are initialized with the
reset value of INIT, one word in each cycle, and adaptation can start only
after that. Because CANCEL_EN is then 0, the block passes the received
samples through until the host sets it.

The core raises no acknowledge while it is in reset. A request that
reaches the core during a reset waits and is performed after the reset
with the reset values. The core's acknowledge and read data follow the
reset only while the core sees no request, so a transfer that the core has
acknowledged completes with its data even if a reset follows.

6.2 Register port reset
-----------------------

The register port reset pin ``reg_rst_n`` takes effect two or three
``reg_clk`` cycles after it falls and is released two or three cycles
after it rises. It must be held low for at least 100 ns and four cycles of
its own clock.

A register port reset clears only the front end. ``reg_ack`` is low from
the fourth ``reg_clk`` edge after the pin falls at the latest, and
``reg_rdata`` reads 0. The core sees the request fall and completes its
side of a transfer in progress. The datapath, the registers and the
adaptation are not affected. A request that the host holds through the
reset, or raises in the first cycle after the release, is sampled on the
first edge after the synchronized reset has ended and then completes
normally.

6.3 Minimum length
------------------

The minimum length of 100 ns and four cycles of each reset's own clock
covers the synchronizer and one cycle of clearing in each domain: 5 ns for
the core (four ``clk`` cycles) and 40 ns for the front end (four
``reg_clk`` cycles). The front end length also lets
an acknowledge that the core raises for a cut transfer fall and pass the
synchronizer before the front end accepts a new request. Both resets can
therefore share one pulse on the board. A shorter pulse is outside the
specification.

At power-up both resets must be asserted. Before its own reset the front
end holds no defined state and may present a request, which a core reset
alone would perform once the core leaves reset.

6.4 Transfers across a reset
----------------------------

The outcome of a transfer that meets a reset is given in the following
table. "Access" is the core cycle in which the register is read or
written.

============================================  =================================================
Case                                          Outcome
============================================  =================================================
core reset begins before the access           The request waits. The access is performed after
(also a request raised during the reset)      the reset with the reset values, and ``reg_ack``
                                              follows as usual.
core reset begins after the access            The transfer completes. A read returns the value
                                              before the reset, and a written value is
                                              overwritten by the reset.
register port reset before s0                 Nothing is performed and no ``reg_ack`` follows.
register port reset after s0, core running    The access is performed once and no ``reg_ack``
                                              follows. The host finds the outcome by reading
                                              back.
both resets together                          Every register ends at its reset value. A request
                                              that the host still holds after the release is
                                              performed as a new one.
============================================  =================================================

A port reset is before or after s0 by the ``reg_clk`` edge at which it
takes effect, not by the fall of its pin.

A host that shares ``reg_rst_n`` lowers its request during the reset and
issues it again afterwards. A repeated write of CONTROL with RESTART at 1
or of DELAY repeats its action.

7. Requests that meet
=====================

7.1 Order
---------

Register accesses never meet each other, because only one transfer is in
flight. A register write reaches the datapath in the ``clk`` cycle after
the core's access (levels and the RESTART and DELAY strobes alike). The
host cannot place that cycle on a given slot, so the slot at which a
write takes effect is free within a few cycles. A test that compares
outputs sample by sample with the model makes its register writes while
the streams are paused, or times them from the register port clock,
because a write takes effect on the fourth or fifth ``clk`` edge after the
front end accepts it.

The outcomes where a register access and the datapath meet on one
resource are given in the following sections, each from the
*Nisida-PIMC block specification*.

7.2 Weight read during a weight refresh
---------------------------------------

The twelve weights become active together at the activation slot of a
block, 734 slots after its start. A WEIGHT read returns the word that is
active in the core's access cycle, either the old or the new set, never a
mix within one word. Reads of different words can fall on either side of
an activation. A consistent set is read by reading ACTIVATIONS before and
after the weights and repeating if it has changed. Weights that
back-substitution has written to the shadow registers are never visible
before their activation.

7.3 Status events and clearing writes
-------------------------------------

An overrun is counted two cycles after its ``rx_valid`` is at the port,
and an alignment error in slot cycle 4. A clearing write keeps an event
counted in its own access cycle, so OVERRUNS reads 1 and ALIGN_ERR reads 1
afterwards, and clears every earlier one, including those counted after
the host's last read. OVERRUNS stops at 255 until it is cleared.
ACTIVATIONS can only wrap.

7.4 CONTROL write during a block
--------------------------------

The effect of a CONTROL write on the adaptation is given in the following
table. A write that leaves a bit at its value has no effect on it.

=======================  ============================================================
Change                   Outcome
=======================  ============================================================
CANCEL_EN set            the first received valid accepted in the core's access cycle
                         or later arms the numbering, and all three counts start
                         again at 0
CANCEL_EN cleared        numbering stops, the output is the received sample, and the
                         buffer being filled is discarded
ADAPT_EN set             capture starts at the first slot that meets the conditions
                         of section 4.2 of the specification
ADAPT_EN cleared         the buffer being filled and every full buffer are discarded,
                         and a block in rotation completes and its weights become
                         active at its activation slot
RESTART written 1        section 7.5
=======================  ============================================================

7.5 Restart during back-substitution
------------------------------------

A restart may be written at any time, including during back-substitution.
The rotation array stops issuing steps and cancels every bank write and
hand-off entry in flight. The pending weight activation is cancelled, so
the active weights stay as they are and ACTIVATIONS does not count, and
BUSY reads 0. Both buffers are discarded. The factor banks are then
initialized with the current INIT, and capture starts again with buffer 0
when ADAPT_EN is 1. INIT is read only by this initialization, so a new
INIT is written before the RESTART that is to use it. A write of INIT
while an initialization runs is outside the supported use.

7.6 DELAY change mid-stream
---------------------------

Every DELAY write clears the basis history and discards the buffer being
filled. Capture can start again in the slot of the fourth accepted sample
after the write. The new D and the clear of the history apply to every
received sample whose ``rx_valid`` is at the port in the core's access
cycle or later. The numbering of the streams is not restarted. A pair that
the new D places outside the transmit history is an alignment error.

7.7 Overrun
-----------

A received valid less than 12 cycles after the last accepted one is
dropped and produces no output sample, but it takes its number, so the
pairing is not shifted. OVERRUNS counts it. The basis history is cleared
and the buffer being filled is discarded. No capture starts until four
accepted samples have refilled the history. A block in rotation and the
full buffers are not affected.

7.8 Alignment error
-------------------

A received sample whose pair is not in a transmit history sets ALIGN_ERR,
and its terms are zero. Its output sample is produced as usual, and the
buffer being filled is not discarded.

8. Verification
===============

The unit testbench ``tb/unit/pimc_regport_tb.sv`` runs the front end and
the configuration registers with ``clk`` at 800 MHz and ``reg_clk`` at a
period of 10.006 ns, so that the phase of the two clocks drifts through a
full ``clk`` cycle every 208 register port cycles. A reference model of
the registers checks the core's read data and every configuration output
in every cycle, and every host transfer checks that ``reg_rdata`` is what
the core returned. It covers the following cases.

* every address after reset, then written with all ones, all zeros and
  random data, with the RESTART and DELAY strobes counted
* OVERRUNS saturation and clearing, ALIGN_ERR, the wrap of ACTIVATIONS,
  BUSY and IDLE, and clearing writes that meet an overrun in their cycle
* random traffic against random datapath events, and with ``clk`` slower
  than ``reg_clk``
* a weight read in each cycle around an activation
* a host that abandons its request after one edge
* a core reset of 100 ns in each ``clk`` cycle of a read and of two kinds
  of write, with a host that answers at once and one that holds its
  request for 12 cycles, from 16 cycles before the request
* a register port reset of 100 ns in each ``clk`` cycle of a write, with
  the datapath events running, and both resets together in each cycle of
  a transfer
* an access in each of the first five register port cycles after each
  reset alone and both together, and a random start state (Verilator)
  or an unknown one (Icarus) before the first pair of resets

At block level the same rules are exercised through the top-level ports
by the testbench runs ``registers``, ``core_reset``, ``port_reset`` and
``both_resets``.
