.. ============================================================================
.. integration.rst  Nisida-PIMC integration notes for the SoC
.. ============================================================================

================================
Nisida-PIMC integration notes
================================

1. Design
=========

``pimc`` cancels the passive intermodulation of one antenna path, and the
SoC instantiates four copies, one for each path. Each copy is a flat ASAP7
hard block with its own clocks, resets, register port, scan chains and
supply pins, and no signal runs between the copies. A copy takes the two
transmit streams and the received stream on its west edge and delivers the
cancelled stream on its east edge. The function and the registers are
defined in the *Nisida-PIMC block specification* and the *Nisida-PIMC
interface*.

Every figure in this document comes from run 36, ``make signoff`` of
release 2.0, unless a table names an earlier run.

1.1 Release 2.0
---------------

Release 2.0 is the same function on a smaller outline. The ports, their
edges, layers and order, the clocks, resets, modes, register map and scan
ports are those of release 1.2, and the stream outputs are bit-exact to
release 1.2's. For the SoC the following changes.

=====================  ======================================  ======================================
Item                   Release 1.2                             Release 2.0
=====================  ======================================  ======================================
Die                    234.576 x 146.61 um (34,391 um2)        222.48 x 139.05 um (30,936 um2)
Keep-out side          30.78 um at the die corner              27.81 um, a fifth of the die's height
West pins              21.324 to 143.820 um                    20.316 to 136.332 um, same order
East pins              2.748 to 39.948 um                      2.700 to 37.932 um, same order
South pins             2.508 to 64.400 um                      2.460 to 61.136 um, same order
Supply pin straps      11 pairs at 21.6 um                     10 pairs at 21.6 um (section 4.1)
Clock latency          section 9, run 24                       section 9
Power                  section 9, run 24                       section 9
=====================  ======================================  ======================================

The netlist is new throughout, so every view is new and the SoC's floorplan,
power grid connection and clock balancing must be redone for the new
outline. Every port keeps its budget.

1.2 Release 1.2
---------------

Release 1.2 was ECO 1 on the routed database of release 1.1. It gated each
SRAM clock pin by that pin's access, so the macros draw clock power only in
the cycles that read or write them. In release 2.0 those gates are part of
the RTL. Releases 1.0 to 1.2 build from their commits, as the README gives.

2. Outline and keep-out
=======================

2.1 Outline
-----------

The die is a 1.6:1 rectangle sized for 54% starting utilization, with the
same core margin on every edge. The outline of run 36 is given in the
following table.

.. begin table outline (written by scripts/integration_tables.py)

=========================  =======================================
Figure                     Value
=========================  =======================================
Die                        222.48 x 139.05 um
Die aspect                 1.600:1
Core                       218.16 x 134.73 um
Core margin                2.16 um on every edge
Keep-out, die coordinates  (194.67, 111.24) to (222.48, 139.05) um
Keep-out side              27.81 um, of which 25.65 um in the core
Keep-out obstructions      placement, M1, M2, M3, M4
=========================  =======================================

.. end table outline

The tables of run 36 in sections 2 to 4 are written from its database by
``scripts/integration_tables.py``, whose ``--check`` option compares them
with a database.

2.2 Keep-out and monitor
------------------------

The keep-out is a square at the northeast corner, reserved for a monitor
that the SoC places there. From the die corner its side is a fifth of the
die's short side, with its inner edges moved outward to whole rows of the
core, and it extends across the core margin to the north and east die
edges. No part of the block lies between the
monitor and the rest of the SoC. Inside the square the block has no cells,
no rows, and no signal or supply shapes on M1 to M4. Its signal routes on
M5 to M7 and its supply grid on M5 to M9, including one VDD and one VSS pin
strap, may pass above the monitor.

The LEF shows the same split. Its obstructions on M1 to M4 cover the
outline except the keep-out square, and M5 to M9 are obstructed over the
whole outline apart from the pins. The monitor is placed as a fixed
instance inside the square, and its signals and supply are routed on M1 to
M4 across the two die edges that the square touches. The monitor must not
use M5 or above inside the square.

3. Signal pins
==============

Every signal pin is a rectangle one wire wide that runs 0.2 um into the die
along its layer. The pins of an edge are spread over the part of the edge
next to the logic that uses them, in bus order, and alternate between the
edge's two layers. The west and east edges use M4 and M6, whose preferred
direction in ASAP7 is horizontal, and the south edge uses M5 and M7, which
are vertical. The north edge has no pins.

The edges of run 36 are given in the following table. Positions are pin
centres in die coordinates, y on the west and east edges and x on the south
edge.

.. begin table edges (written by scripts/integration_tables.py)

=====  ====  ======  =================  ==============  ==============================
Edge   Pins  Layers  Span (um)          Pitch (um)      Width x depth (um)
=====  ====  ======  =================  ==============  ==============================
west   101   M4, M6  20.316 to 136.332  1.108 to 1.212  M4 0.024 x 0.2, M6 0.032 x 0.2
east   33    M4, M6  2.700 to 37.932    1.060 to 1.148  M4 0.024 x 0.2, M6 0.032 x 0.2
south  94    M5, M7  2.460 to 61.136    0.580 to 0.676  M5 0.024 x 0.2, M7 0.032 x 0.2
=====  ====  ======  =================  ==============  ==============================

.. end table edges

The ports of run 36 are given in the following table in the order of their
position along each edge.

.. begin table ports (written by scripts/integration_tables.py)

=============  ====  =====  ======  =============  ===============
Port           Bits  Edge   Layers  Bit 0 at (um)  Top bit at (um)
=============  ====  =====  ======  =============  ===============
``rx_q``       16    west   M4, M6  37.712         20.316
``rx_i``       16    west   M4, M6  56.272         38.892
``rx_valid``   1     west   M4      57.420
``rst_n``      1     west   M6      58.576
``clk``        1     west   M4      59.772
``tx2_q``      16    west   M4, M6  78.300         60.944
``tx2_i``      16    west   M4, M6  96.876         79.504
``tx2_valid``  1     west   M6      98.000
``tx1_q``      16    west   M4, M6  116.560        99.180
``tx1_i``      16    west   M4, M6  135.120        117.756
``tx1_valid``  1     west   M4      136.332
``out_q``      16    east   M4, M6  19.216         2.700
``out_i``      16    east   M4, M6  36.816         20.316
``out_valid``  1     east   M4      37.932
``reg_clk``    1     south  M5      2.460
``reg_rst_n``  1     south  M7      3.088
``reg_req``    1     south  M5      3.756
``reg_write``  1     south  M7      4.368
``reg_addr``   8     south  M5, M7  5.004          9.424
``reg_wdata``  32    south  M5, M7  10.044         29.584
``reg_ack``    1     south  M5      30.204
``reg_rdata``  32    south  M5, M7  30.864         50.412
``scan_en``    1     south  M7      51.024
``scan_in``    8     south  M5, M7  51.660         56.080
``scan_out``   8     south  M5, M7  56.700         61.136
=============  ====  =====  ======  =============  ===============

.. end table ports

4. Supply
=========

4.1 Supply pins
---------------

The block has one supply net (``VDD``) and one ground net (``VSS``). Its
supply pins are the M9 straps of its M8 and M9 mesh, which run north to
south in pairs, with ``VSS`` 0.4 um west of ``VDD``. The straps of run 36
are given in the following table, with the west edge of strap k.

.. begin table supply (written by scripts/integration_tables.py)

=======  =====  ======  ==========  =========================  ================
Net      Layer  Straps  Width (um)  West edge x (um)           y (um)
=======  =====  ======  ==========  =========================  ================
``VDD``  M9     10      1.6         6.36 + 21.6 k, k = 0 to 9  2.151 to 136.899
``VSS``  M9     10      1.6         4.36 + 21.6 k, k = 0 to 9  2.151 to 136.899
=======  =====  ======  ==========  =========================  ================

.. end table supply

Below the mesh, M7 straps at a pitch of 5.4 um, M5 and M6 straps at
10.8 um and the M1 and M2 rails carry the current to the cells and SRAMs,
as the *Nisida-PIMC block specification*, section 10, gives.

4.2 Connection to the SoC grid
------------------------------

The block's M8 mesh covers the outline, and the SoC's M8 stops at the
block's edge. The SoC reaches the pin straps in one of two ways:

* SoC M9 straps of the same width lie on every pin strap and continue past
  its north and south ends into the SoC mesh. This needs an SoC M9 pitch of
  21.6 um and a copy origin that puts the pin straps on the SoC's strap
  positions. Between the ends of the pin straps and the die edge the LEF
  obstructs M9, although the block has no M9 metal there. The SoC's power
  router must be allowed to extend the straps across those 2.15 um.
* Straps on the Pad layer cross the block from east to west and land on
  the pin straps with V9 vias.

All 22 straps must be connected, because the block's IR drop analysis fed
every one of them.

4.3 IR drop share
-----------------

The specification's limit on static IR drop is 3% per rail, taken here as
the whole drop from the SoC's supply to the cells. The block's analysis fed
each rail at its ten M9 pin straps from an ideal source, with the
full-load activity at TT (0.70 V), and applied no bump or pad plan of the
SoC. Any drop between the SoC's supply and the block's M9 pins therefore
adds to the block's own and must fit in the remainder of the 3%. The share
of run 36 is given in the following table, with release 1.2's block figure
of run 24. It is an estimate, because the SRAMs' power comes from their
typical models.

=====  ===============  ==============  =====================  =====================
Rail   Limit            Run 24          Block (run 36)         Left for the SoC
=====  ===============  ==============  =====================  =====================
VDD    3% (21.0 mV)     1.06%           0.91% (6.4 mV)         2.09% (14.6 mV)
VSS    3% (21.0 mV)     0.98%           0.87% (6.1 mV)         2.13% (14.9 mV)
=====  ===============  ==============  =====================  =====================

The SoC's share covers the supply current of all four copies (section 9).
The block's peak drop lies at factor bank 0 near the north edge.

5. Placement of the copies
==========================

A copy may be placed in four of the eight orientations. The keep-out must
land on the monitor of that copy, and the sample edges should face the
sources of its streams and the consumer of its output. The orientations
and the resulting edges are given in the following table.

===========  ==========  ====================  ==========  ==============  ===============
Orientation  Keep-out    ``tx*``, ``rx*``,     ``out*``    Register port,  Supply straps
                         ``clk``, ``rst_n``                scan
===========  ==========  ====================  ==========  ==============  ===============
R0           northeast   west                  east        south           as built
MX           southeast   west                  east        north           as built
MY           northwest   east                  west        south           mirrored
R180         southwest   east                  west        north           mirrored
===========  ==========  ====================  ==========  ==============  ===============

Rotation by 90 or 270 degrees, with or without mirroring, is not allowed.
It would put the M4 and M6 pins on the north and south edges, which those
horizontal layers can reach only against their preferred direction, and
the M5 and M7 pins on vertical edges. It would also turn the M9 pin straps
east to west, across the preferred direction of M9, so that the SoC's M9
could no longer lie on them.

An MX copy keeps the x positions of the supply straps and lines up with
the same SoC grid as an R0 copy. MX reverses the order of the pins along
the west and east edges, which puts the received stream north of the
transmit streams, and MY reverses it along the south edge. R180 does both.
MY and R180 move a strap at x to W - x - 1.6 um for a die width W. Each
pair then has ``VDD`` west of ``VSS``, and the pairs leave the 21.6 um
phase of an R0 copy. Those copies need SoC straps of their own phase and
order, or the Pad layer connection. Copies in the same orientation line up
with one SoC M9 grid when their x origins differ by a multiple of 21.6 um.
The timing views, the netlist and the SPEF do not depend on the
orientation.

6. Clocks, resets and timing
============================

6.1 Clocks
----------

The clocks are given in the following table. They are asynchronous to each
other, neither is generated or divided inside the block, and the four
copies need no phase relation between them.

===========  ==========  ==================  ===============================================
Clock        Pin edge    Frequency           Drives
===========  ==========  ==================  ===============================================
``clk``      west        800 MHz (1.25 ns)   datapath, SRAMs, rotation array, configuration
                                             registers, scan chains 0 to 6
``reg_clk``  south       100 MHz (10 ns)     register port front end, scan chain 7
===========  ==========  ==================  ===============================================

Each clock pin drives a BUFx24 just inside the pin, where the block's tree
starts. The tree's insertion delay (section 9) is part of the Liberty
views, which therefore show input hold times of several hundred
picoseconds at the clock pin. The SoC's tree should balance it by reaching
each copy's clock pins earlier than the SoC registers that launch and
capture the copy's ports.

The Liberty views are written with no driving cell on any input, so their
arcs hold no port driver delay, and the SoC times each copy's inputs with
its own drivers. The SDC views keep the block's assumed driver (section
6.3).

6.2 Resets
----------

``rst_n`` resets the core and ``reg_rst_n`` the register port front end.
Both are active low and asynchronous. Each is sampled by a two-flop
synchronizer in its own domain, and assertion and release take effect two
or three cycles after the pin. Each reset must be held low for at least
100 ns and four cycles of its own clock, with the clock running. At power-up both resets must be asserted,
because the front end has no other reset, and one pulse can drive both.
The SoC's reset nets need no timing relation to the clocks. The setup
arcs from the reset pins to their clocks in the Liberty views come from the
bounds of section 6.4 and can be set false at the SoC level.

6.3 Port budgets
----------------

The boundary was closed against the budgets in the following table. An
input delay is the time after the launching edge at which the input may
change, and an output delay the time before the capturing edge at which the
output must be stable at the receiver. Both count from the mean clock
arrival at the block's registers, and their minimum is 0.

====================================  ===========  ==============  ============
Ports                                 Clock        Input delay     Output delay
====================================  ===========  ==============  ============
``tx1_*``, ``tx2_*``                  ``clk``      550 ps
``rx_*``                              ``clk``      450 ps
``out_*``                             ``clk``                      500 ps
``reg_req``, ``reg_write``            ``reg_clk``  4 ns
``reg_addr``, ``reg_wdata``           ``reg_clk``  4 ns
``reg_ack``, ``reg_rdata``            ``reg_clk``                  4 ns
``scan_en``                           both         500 ps on
                                                   ``clk``, 4 ns
                                                   on ``reg_clk``
``scan_in[6:0]``, ``scan_out[6:0]``   ``clk``      500 ps          500 ps
``scan_in[7]``, ``scan_out[7]``       ``reg_clk``  4 ns            4 ns
====================================  ===========  ==============  ============

These are the functional mode's budgets. In the shift mode every port has
4 ns, which is 40% of the shift period. The budgets assume that every
input is driven by a ``BUFx4_ASAP7_75t_L`` and every output is loaded with
4 fF. ``reg_ack`` and ``reg_rdata`` come straight from ``reg_clk`` flops.

6.4 Timing modes
----------------

Two timing modes are constrained, each with an SDC view, as the following
table gives.

=======  ==================  ===========  ===========  ===========  ==========================
Mode     SDC view            ``clk``      ``reg_clk``  ``scan_en``  Corners
=======  ==================  ===========  ===========  ===========  ==========================
func     ``pimc_func.sdc``   1.25 ns      10 ns        0            SS setup, FF hold, TT power
shift    ``pimc_shift.sdc``  10 ns        10 ns        1            SS setup, FF hold
=======  ==================  ===========  ===========  ===========  ==========================

Both views hold 40 ps of setup and 8 ps of hold uncertainty on both clocks,
5% early and late derates on cells and nets, 10% on the SRAMs, the port
budgets above, the port driver and load, and a bound of 1.25 ns with no
hold check on the two reset pins and the four clock-domain crossings. The
bounds are written as ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. The views hold the values resolved for the
layout, and their input and output delays refer to a register clock pin
near the mean arrival (``-reference_pin``).

The shift view holds the scan enable pins of the 10,371 scan flops at 1
and leaves ``scan_en`` free, because OpenSTA stops the clock arc of a gate
whose test enable is a constant 1. Every gate therefore passes the clock,
and the view times every chain hop, every SRAM pin, the scan ports and the
paths from ``scan_en`` to the gates' test enables. Neither view leaves an
endpoint unconstrained on run 36. The shift mode's slack is given in
section 9.

The Liberty views are written in the functional mode and carry no scan
arcs. The SoC times scan shift with the netlist, the SPEF and the shift
mode's SDC.

7. Register settings
====================

Each copy has its own register port and is programmed on its own. After
the resets the block passes the received samples through unchanged, with
CANCEL_EN, ADAPT_EN and the weights at 0. The following writes enable
cancellation and adaptation, in the order given.

====  ==================  ===============  ================================================
Step  Register            Value            Effect
====  ==================  ===============  ================================================
1     none                both resets low  registers at their reset values, factor banks
                          for 100 ns       initialized after ``rst_n`` rises
2     DELAY (0x01)        D of the path    received sample n pairs with transmit sample
                                           n - D
3     INIT (0x02)         0x00004000       initial diagonal 2^-8 instead of 2^-6
4     CONTROL (0x00)      0x00000007       restart, which initializes the factor with the
                                           new INIT, then CANCEL_EN and ADAPT_EN set
====  ==================  ===============  ================================================

INIT must not be written while the factor banks are being initialized,
which takes 64 ``clk`` cycles after a core reset or a restart. Step 3
therefore falls at least 100 ns after ``rst_n`` rises, and a later INIT
write at least 100 ns after a restart. A new INIT takes effect only with
the next restart.

The reset value of INIT holds back the weakly excited fifth-order terms for
several blocks. On the testbench's full-load scenario, with two carriers at
about -14 dBFS each, the bit-exact model gives the results in the following
table (*Nisida-PIMC block specification*, section 11). They are model
figures, not measurements of silicon.

======================  ==================================  ================================
INIT                    PIM after cancellation              Cancellation
======================  ==================================  ================================
0x00010000 (reset)      not recorded                        15.2 dB
0x00004000              -66.9 dBFS, from -40.7 dBFS         26.2 dB, and 24.4, 27.9 and
                                                            33.6 dB for the first three
                                                            weight sets
======================  ==================================  ================================

INIT = 0x00004000 is recommended for carriers at these levels. Other
levels were not simulated.

The first weights become active about 800 slots after CANCEL_EN is set
(13 us at 61.44 Msps), which is 4 samples to refill the history, 64 to
capture a block and 734 slots in rotation. Until then the output equals the
received sample. During operation STATUS.ACTIVATIONS counts the weight sets.
ALIGN_ERR points to a DELAY that does not match the path or to transmit
samples outside their window, and OVERRUNS to received samples closer than
12 cycles. Writing 0x01010000 to STATUS clears both. CONTROL = 0x00000001
keeps cancelling with the active weights frozen, which is the partial load
of section 9.

8. Scan test
============

Every flop is a scan flop (``SDFHx*``), stitched into 8 chains after
placement. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to
6 hold the ``clk`` domain, balanced to within 1%, and chain 7 holds the
``reg_clk`` domain. No chain crosses a clock domain. ``scan_en`` is active
high. It selects the scan input of every flop and is also the test enable
of every clock gate, so every gated clock runs while it is high. There is no
other test mode pin, and ``scan_en`` is held at 0 in functional use. Its
edges into the scan flops are not timed, so the tester must stop ``clk``
and ``reg_clk`` while it changes and give one shift period (10 ns) before
the next clock edge.
Each chain runs through the registers of one clock gate before the next,
so the flop order follows the clock tree rather than the floorplan.

``SDFHx*`` has only an inverted output. Every flop therefore inverts the
bit that it passes on, and a chain with an odd number of flops delivers its
input inverted. ``pimc_scan_chains.txt`` of the views gives each chain's
clock, ports, length and polarity, and lists its flops from the scan input
to the scan output. The SRAMs are not in the chains and have no bypass,
so their outputs are unknown to pattern generation.

The chains of run 36 are given in the following table, as the shift of
every chain through the final netlist found them.

=====  ===========  =====================================  ======  ===========
Chain  Clock        Ports                                  Flops   Polarity
=====  ===========  =====================================  ======  ===========
0      ``clk``      ``scan_in[0]``, ``scan_out[0]``        1,471   inverting
1      ``clk``      ``scan_in[1]``, ``scan_out[1]``        1,471   inverting
2      ``clk``      ``scan_in[2]``, ``scan_out[2]``        1,471   inverting
3      ``clk``      ``scan_in[3]``, ``scan_out[3]``        1,472   direct
4      ``clk``      ``scan_in[4]``, ``scan_out[4]``        1,471   inverting
5      ``clk``      ``scan_in[5]``, ``scan_out[5]``        1,471   inverting
6      ``clk``      ``scan_in[6]``, ``scan_out[6]``        1,472   direct
7      ``reg_clk``  ``scan_in[7]``, ``scan_out[7]``        72      direct
=====  ===========  =====================================  ======  ===========

9. Figures of run 36
====================

The figures that depend on the layout are given in the following table for
run 36, ``make signoff`` of release 2.0, with those of run 24, release 1.2.
Power and IR drop rest on the SRAMs' typical, abstract models and are
estimates, as are timing figures on paths through the SRAMs.

=========================================  ===============================  ===============================  ====================
Figure                                     Run 24 (release 1.2)             Run 36 (release 2.0)             Source
=========================================  ===============================  ===============================  ====================
``rx_valid`` to ``out_valid``              22 cycles (limit 24)             22 cycles                        sign-off ``bench``
Setup slack, functional mode, SS           +33.6 ps                         +24.8 ps                         sign-off ``slack``
Hold slack, functional mode, FF            +9.7 ps                          +9.8 ps                          sign-off ``slack``
Setup slack, shift mode, SS                not timed behind the gates       +1,100.9 ps                      sign-off ``slack``
Hold slack, shift mode, SS and FF          not timed behind the gates       +18.5 and +9.8 ps                sign-off ``slack``
Port registers from the mean, SS           27.8 ps                          22.5 ps ``clk``, 49.1 ps         sign-off ``clocks``
                                                                            ``reg_clk``
Mean ``clk`` arrival at the registers      SS 431.3, TT 325.4, FF 264.1 ps  SS 426.4, TT 321.8, FF 261.4 ps  sign-off ``clocks``
Largest ``clk`` latency, functional mode   SS 500.6, TT 384.2, FF 318.3 ps  SS 500.6, TT 376.6, FF 304.8 ps  clock report
Mean ``reg_clk`` arrival at the registers  SS 125.7, TT 94.1, FF 76.1 ps    SS 108.2, TT 81.9, FF 67.2 ps    sign-off ``clocks``
Power at full load, TT, sign-off           32.8 mW, 16.5 mW in the SRAMs    31.8 mW, 16.5 mW in the SRAMs    sign-off ``power``
Supply current at full load                47 mA a copy at 0.70 V           45 mA a copy at 0.70 V           from the power above
Standard-cell power, full, partial, idle   17.36, 6.81, 1.90 mW             16.02, 5.90, 1.77 mW             power report
SRAM power, full, partial, idle            3.32, 0.77, 0.77 mW              3.32, 0.77, 0.77 mW              power report
Static IR drop                             1.06%                            0.91% (section 4.3)              sign-off ``ir``
Scan flops                                 10,697                           10,371                           scan chain report
=========================================  ===============================  ===============================  ====================

Both sign-off power figures include the specification's fixed 13.0 mW of
SRAM power on top of their Liberty power. The power activity comes from
simulations of the final netlist without delays, which leave glitch power
out. The standard-cell and SRAM figures were measured by the power report
of the same ``make signoff`` run.

10. Views
=========

``make views`` writes the views into ``build/pimc_v2/views``. The files are
given in the following table.

========================  ===================================================================
File                      Content
========================  ===================================================================
``pimc.gds``              layout, with the SRAMs as empty cells of their master names
``pimc.lef``              abstract with outline, pins and obstructions
``pimc.v``                netlist with the scan chains, without tap, decap and filler cells
``pimc.spef``             parasitics of the finished layout from OpenROAD's extraction
``pimc_ss.lib``           timing model at SS (0.63 V, 100 C), functional mode
``pimc_ff.lib``           timing model at FF (0.77 V, 0 C), functional mode
``pimc_func.sdc``         constraints of the functional mode
``pimc_shift.sdc``        constraints of the scan shift mode
``pimc_scan_chains.txt``  scan chains for pattern generation, from the netlist
``pimc_power.rst``        power of the three workloads at TT, by unit and class
========================  ===================================================================

The views are rebuilt with the targets in the following table. Each stage
reruns when the content of its inputs changes. Only a SIGNOFF PASS of the
sign-off command counts as signed off.

========================  ==========================================================================
Target                    Does
========================  ==========================================================================
``make finish``           synthesis through routing, ECO and finishing, about 50 minutes at 4
                          threads (8 for detailed routing)
``make views``            the views above
``make signoff``          the views, the sign-off command with ``pimc_v2`` on the finished layout
                          and the project's own scripts, failing if any fails
========================  ==========================================================================

11. SRAM models
===============

The block holds six SRAMs of the kit's example set: two ``fakeram_256x128``
and two ``fakeram7_256x32`` capture buffers, and two ``fakeregfile_64x64``
factor banks. Each has a typical Liberty view and an abstract LEF only, with
no SS or FF view and no layout. The block's SS and FF Liberty views
therefore contain the SRAMs' typical timing, which the SDC derates by 10%
instead of 5%. Timing through the SRAMs, their power and the IR drop that
their current causes are estimates. The SRAM cells of the GDS are empty,
so the SoC's layout must supply real memories before its DRC and LVS, and
their timing, power and supply connection must then be checked again.
