=====================================
First clock tree and route
=====================================

The first back end run started from the placed database of the full design
(94,709 cells, setup WNS +37 ps at SS with ideal clocks, hold +18.9 ps, LVT
only) and took it through ``flow/cts.tcl``, ``flow/route.tcl`` and
``flow/finish.tcl``. Every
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
with a 10 ps margin inserted 8,713 LVT buffers (+3.5% area). The worst
endpoints were scan inputs fed from another unit. The stage took 562 s and
ended at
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
limit. Note that 28 tree pins exceed 60 ps at TT, among them 8 register
clock pins in the sequencer (up to 65.1 ps) and 7 clock gate inputs in the
filter, most of them behind an ICGx1 that drives long wires.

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

The detailed route then took 4 minutes of pin access and 19 minutes of
routing at 8 threads. It went from 18,268 markers after the first iteration
to one, which stayed for all remaining iterations:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_capture.g_buffer\[1\].u_sample.u_macro net:u_capture.g_buffer\[0\].u_sample.read_data\[0\]
       bbox = (109.8900, 103.4880) - (109.9140, 103.5360) on Layer M4

The two sample buffers of the capture unit are stacked in one column, and
the upper macro's bottom edge lies on the lower macro's top edge at
y = 103.488 um. The upper macro's ``rd_out[0]`` pin sits 0.048 um above its
edge, and the lower macro's M4 obstruction covers its whole outline, so the
pin itself is too close to the obstruction. The marked net was stripped of
its wires and routed again around the rest, which took another 10 minutes
and ended on the same marker, so that run was stopped. No routing change can
clear it, and the floorplan must leave a gap between the two macros (one
row of 0.27 um is ample). The routing stage keeps that one pass for markers
on nets, now limited to 8 iterations, which has not been run in this form.

The routed design has 502,673 um of signal wire (M2 133,696, M3 173,772,
M4 139,829, M5 28,698, M6 24,890, M7 1,788) and 1,008,244 vias. Nothing is
routed on M1, M8 or M9.

3. Finishing
============

``flow/finish.tcl`` was run on the database with the one marker, in a
folder of its own, so that the finishing steps and the GDS were exercised.
It placed 445,726 fillers and wrote the database, the DEF, the netlist and
the GDS in 169 s. The stream check found every instance (556,120) and every
routed via (1,046,787, the supply grid's included) in the GDS. Streamed
without the technology LEF, the same check failed:

.. code-block:: text

   ERROR: via VIA23 is routed 561797 times and streamed 0 times
   vias 1046787 routed, 38543 streamed

With one standard cell library left out, it failed on the missing tap cell
and on the instance count.

On extracted parasitics, setup at SS is +22.4 ps with no violating endpoint.
Hold at FF is -6.1 ps, on the input port path from ``tx1_valid``, and hold at
SS is -10.0 ps. Three data pins exceed the Liberty slew limit of 320 ps by at
most 0.35 ps. The repair at global route used a 5 ps hold margin, which was
too little for these port paths, so the stage now uses the 10 ps of the
clock tree stage. That change has not been taken to extraction.

The clock tree on extracted parasitics is given in the following table for
``clk`` in the functional mode.

======  ===========  ===========  ========  ===============
Corner  Min latency  Max latency  Skew      Worst tree slew
======  ===========  ===========  ========  ===============
SS      450.7 ps     635.4 ps     184.7 ps  88.9 ps
TT      337.3 ps     470.8 ps     133.5 ps  81.6 ps
FF      273.4 ps     378.8 ps     105.4 ps  81.5 ps
======  ===========  ===========  ========  ===============

At TT, 29 tree pins exceed 60 ps: the clock inputs of 11 shadow weight gates
in the filter and the inputs of 18 leaf buffers behind the rotation cells'
product gates. The placement estimate had read 66 ps at most, so it is about
a fifth low. At FF the mean register arrival is 322.1 ps, and the 135
registers on the sample ports lie between -30.5 and +44.2 ps of it.

3.1 Clock slew step
-------------------

The clock tree stage now checks every clock net after the trim. Where a
net's sinks exceed 50 ps at SS on placement parasitics, its BUFx12 driver
becomes a BUFx24, and a clock gate output gets a BUFx24 of its own. On the
same placed database this upsized 12 buffers and buffered one gate output.
The figures are given in the following table, with placement parasitics in
both columns. The first column is measured on the output of the clock tree
stage and the second on the trial's tree before repair, which carries the
same tree without the hold buffers.

=================================  ============  ============
Figure                             without step  with step
=================================  ============  ============
Tree pins above 60 ps at TT        28            8
Worst tree slew at TT              66.2 ps       62.9 ps
Skew of clk at FF                  104.8 ps      103.3 ps
Hold WNS at FF before repair       -54.2 ps      -54.5 ps
Hold endpoints (10 ps margin)      5,315         5,308
=================================  ============  ============

The worst pins left are the root buffer's input, which the port's driving
cell sets, the macro clock pins and the sequencer's ``block_time``
registers. Because extraction reads about a fifth higher, some pins will
still exceed 60 ps at TT. The trial's clock tree stage ended at +7.3 ps of
setup at SS and +8.9 ps of hold at FF, with 8,647 hold buffers, 105,191
cells and no electrical violation, in 727 s. Its routing stage, with the
10 ps hold margin, ended global routing at +5.8 ps of setup and +9.7 ps of
hold (483 hold buffers) and went from 18,805 markers to 1 in detailed
routing. It was stopped 27 minutes into detailed routing, with the one
marker left, to keep within the time box, so its database was not written.

4. Figures by stage
===================

The stage figures are given in the following table. Runtimes are elapsed
time at 4 threads, and 8 for detailed routing. The global route row is the
run that stopped at the router's options, and the routing row is the whole
stage, with timing on global route parasitics. The last row is the
extracted timing of the finished database with its one marker.

==================  ==========  =========  ==========  ========  =====  ===========  =======
Stage               Setup WNS   TNS        Hold WNS    Overflow  DRC    Cell area    Time
==================  ==========  =========  ==========  ========  =====  ===========  =======
Placement           +37.0 ps    0          +18.9 ps    n/a       n/a    13,621 um2   963 s
Clock tree          +7.3 ps     0          +8.7 ps     n/a       n/a    14,717 um2   562 s
Global route        +5.3 ps     0          +5.3 ps     0         n/a    14,720 um2   128 s
Routing             +5.3 ps     0          +5.3 ps     0         1      14,720 um2   1,567 s
Finishing           +22.4 ps    0          -6.1 ps     n/a       1      14,720 um2   169 s
==================  ==========  =========  ==========  ========  =====  ===========  =======

5. Open
=======

The macro gap is a floorplan change, after which every stage from placement
on must run again. The clock slew above 60 ps at TT, the hold misses on the
input ports and the shift mode with its gated registers are open. Sign-off
was not run.
