=====================================
First clock tree and route
=====================================

The first back end run started from the placed database of the full design
(94,709 cells, setup WNS +37 ps at SS with ideal clocks, hold +18.9 ps, LVT
only) and took it through ``flow/cts.tcl`` and ``flow/route.tcl``. Every
timing figure below comes from the flow's own sessions, with parasitics
estimated from placement or from the global route. Sign-off was not run.

1. Clock tree
=============

1.1 Macro clock pins
--------------------

The tree builder puts macro clock pins on a macro tree of their own, so the
SRAM clock pins are taken off their nets before ``clock_tree_synthesis`` and
joined again afterwards. Three ways of joining them were tried, each in a
full stage run that was stopped once its figures before repair were read.

Joined straight to the nearest leaf net, every capture buffer landed on one
leaf 30 to 72 um away, and the added wire made that leaf late:

.. code-block:: text

   421.48  421.48   clock network delay (propagated)
           424.29 ^ u_capture.g_buffer[0].u_sample.u_macro/clk (fakeram7_256x32)
           -149.79   slack (VIOLATED)

With one BUFx12 per macro fed from the capture gate's own output, the four
macro wires loaded an ICGx1 and delayed every register behind that gate to
413 ps at FF. The stage now gives each macro its own BUFx12 beside its clock
pins, fed from the parent of the nearest register leaf under the same gate,
or from the nearest buffered net where the gate drives only gates and
macros. Every macro stays behind its clock gate.

1.2 Latency balancing
---------------------

The tree builder's latency balancing padded the shallow branches with chains
of up to 20 delay buffers (15 ahead of the register port's ``init`` gate), to
match the cascaded gates of the rotation array, which it took for deeper
than they are. The register medians at FF then were the following.

=========================  ==========  ==============
Unit                       Registers   Median at FF
=========================  ==========  ==============
u_rotation_array cells     3,769       263 ps
u_rotation_array.u_rsqrt   1,050       261 ps
u_product                  1,430       290 ps
u_filter                   1,135       288 ps
u_input                    2,345       322 ps
u_config                   119         322 ps
=========================  ==========  ==============

The stage now measures the median register arrival of each of the three
early units and puts BUFx12 cells at the unit's gated root until it meets
the median of the other registers. The trim of the final run is given in
the following table.

============================  ============  ============  =======
Root                          Median        Target        Buffers
============================  ============  ============  =======
u_rotation_array.array_clk    259.9 ps      312.0 ps      4
product_clk                   289.9 ps      312.0 ps      2
filter_clk                    290.0 ps      312.0 ps      2
============================  ============  ============  =======

1.3 Scan enable
---------------

The placed database still had every SE pin on one buffer (the database was
written before the placement stage released the case analysis around its
repair). The clock tree stage lifts the case analysis on ``scan_en`` for one
``repair_design`` ahead of the tree, which inserted 181 buffers, and sets it
again.

1.4 Results
-----------

The figures of the three stopped runs and the final one are given in the
following table, before repair and at the end of the stage. The first used
the leaf net joining, the second the buffered joining without the trim, and
the third the trim with the capture macros fed from their gate's output.

=============================  ==========  ==========  ==========  ==========
Figure                         leaf net    no trim     gate root   final
=============================  ==========  ==========  ==========  ==========
Setup WNS at SS before repair  -43.6 ps    -48.1 ps    -33.6 ps    -33.6 ps
Hold WNS at FF before repair   -149.8 ps   -78.1 ps    -98.2 ps    -54.2 ps
Hold endpoints (10 ps margin)  not run     5,204       not run     5,315
Setup WNS at SS after repair   not run     +4.1 ps     not run     +7.3 ps
Hold WNS at FF after repair    not run     not run     not run     +8.7 ps
=============================  ==========  ==========  ==========  ==========

Setup repair at SS needed 30 buffers and 5 upsized cells. Hold repair at FF
with a 10 ps margin inserted 8,713 LVT buffers (+3.5% area), most of them on
scan paths that cross between units. The stage took 562 s and ended at
105,256 cells, 14,717 um2 of cell area and no SLVT cell. The electrical
report (slew, capacitance and fanout) is empty.

``scripts/clock_report.tcl`` on the clock tree database, with placement
parasitics, gave the figures in the following table for ``clk``.

=====  ======  ===========  ===========  ========  ===============
Mode   Corner  Min latency  Max latency  Skew      Worst tree slew
=====  ======  ===========  ===========  ========  ===============
func   SS      460.5 ps     644.5 ps     184.0 ps  76.6 ps
func   TT      343.2 ps     476.5 ps     133.3 ps  66.2 ps
func   FF      276.6 ps     381.5 ps     104.8 ps  64.8 ps
shift  SS      533.8 ps     606.9 ps     73.1 ps   76.6 ps
shift  TT      394.8 ps     449.5 ps     54.7 ps   66.2 ps
shift  FF      316.4 ps     360.7 ps     44.3 ps   64.8 ps
=====  ======  ===========  ===========  ========  ===============

The shift rows cover only the registers that no clock gate drives, because
OpenSTA passes no clock edge through a gate whose SE is held at 1. The
``reg_clk`` tree has 28 ps of skew at SS. The SDC sets no clock path slew
limit. Note that 28 tree pins exceed 60 ps at TT, among them 9 register
clock pins in the sequencer (up to 65.1 ps) and 7 clock gate inputs in the
filter, each behind an ICGx1 that drives long wires.

2. Routing
==========

Global routing left no overflow on any layer after the congestion passes.
The usage is given in the following table.

=====  ==========  ==========  =======
Layer  Resource    Demand      Usage
=====  ==========  ==========  =======
M2     541,210     262,707     48.5%
M3     868,467     288,296     33.2%
M4     800,213     216,185     27.0%
M5     842,129     51,016      6.1%
M6     781,782     43,735      5.6%
M7     789,164     3,115       0.4%
=====  ==========  ==========  =======

On global route parasitics, setup at SS fell to -35.3 ps and hold at FF to
-0.6 ps. Repair swapped 101 cells to SLVT and inserted 35 hold buffers,
which left setup at +5.3 ps, hold at +5.3 ps and an SLVT share of 0.1%.

The first detailed route stopped in pin access on 118 of the 134 west and
east pins:

.. code-block:: text

   [ERROR DRT-0074] No access point for PIN/tx2_q[8].
   [ERROR DRT-0074] No access point for PIN/tx2_valid.

The floorplan draws every pin 0.032 um wide and 0.2 um long in y, which
suits the south edge, where M5 and M7 run upright. On the side edges M4 and
M6 run horizontally. Redrawn along the layer, one wire wide and 0.2 um long,
every pin found its access points in a trial of ``pin_access``. The routing
stage redraws them ahead of the global route until the floorplan does so
itself.

3. Figures by stage
===================

The stage figures are given in the following table. Runtimes are elapsed
time at 4 threads, and 8 for detailed routing.

==================  ==========  =========  ==========  ========  =====  ===========  =======
Stage               Setup WNS   TNS        Hold WNS    Overflow  DRC    Cell area    Time
==================  ==========  =========  ==========  ========  =====  ===========  =======
Placement           +37.0 ps    0          +18.9 ps    n/a       n/a    13,621 um2   963 s
Clock tree          +7.3 ps     0          +8.7 ps     n/a       n/a    14,717 um2   562 s
Global route        +5.3 ps     0          +5.3 ps     0         n/a    14,720 um2   128 s
==================  ==========  =========  ==========  ========  =====  ===========  =======

4. Not checked
==============

The clock slew above 60 ps at TT, the shift mode with its gated registers,
and timing on extracted parasitics are left to sign-off, which was not run.
