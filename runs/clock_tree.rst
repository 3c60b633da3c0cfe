.. ============================================================================
.. clock_tree.rst  Clock tree and hold recovery of release 1.1
.. ============================================================================

=================================
Clock tree and hold recovery
=================================

Release 1.0 signed off, but its clock tree was the weakest part of the
layout: 200.4 ps of skew and 650.0 ps of latency at SS on the extracted
layout, and 10,622 hold buffers, 10,065 of them from the clock tree stage.
This record gives the cause, found on run 18's databases before any change,
the trials that followed on run 18's netlist, and the release runs 20 and
21. The
analysis is ``make clock-analysis`` (``scripts/clock_analysis.tcl``) on the
tree before timing repair, with placement estimates, unless a section says
otherwise.

1. Cause
========

1.1 Hold endpoints of the tree stage
------------------------------------

The tree stage's hold repair of run 18 began at -67.4 ps at FF and gave the
following lines.

.. code-block:: text

   [INFO RSZ-0046] Found 5378 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10065 hold buffers.

The endpoints under the 10 ps repair margin at FF are given by kind and by
where launch and capture part in the tree in the following table. Needed is
the sum over the class of the margin less the slack, the delay that repair
had to add. A unit is a top-level instance, with the two rotation cells,
the shared unit and the sequencer counted apart.

===============  ==================  =========  ========  =========  =========
Endpoint         Launch and capture  Endpoints  Worst ps  Median ps  Needed ps
===============  ==================  =========  ========  =========  =========
scan input       gates of one unit       4,000     -47.7        5.2     43,320
scan input       different units           478     -55.7       -6.8      9,684
scan input       same leaf gate             84     -11.0       -0.7        897
scan input       ungated tree               22     -53.5      -22.2        698
scan input       port                        9     -53.9      -11.4        285
functional data  gates of one unit         498     -34.4        2.0      5,994
functional data  different units            24     -22.4      -12.9        495
functional data  port                      131     -44.2      -18.0      4,145
SRAM pin         gates of one unit         110     -67.4      -45.3      6,040
SRAM pin         different units            22     -58.9      -36.1        881
===============  ==================  =========  ========  =========  =========

Scan inputs were 4,593 of the 5,378 endpoints and 54.9 of the 72.4 ns
needed. The chains were stitched by location in strips, so nearly every
shift hop joined two registers of different gates, which sat in different
branches of the tree. No endpoint had launch and capture on the same leaf
net. The worst paths of sign-off were of this kind, at SS
``u_rotation_array.g_cell[0].u_cell.product[20]_reg`` to
``u_input.since_accept[0]_reg/SI``.

1.2 Latency and skew
--------------------

The latency at SS of run 18's tree is given by group in the following
table, with the mean part of each kind of stage. Tree is the builder's
H-tree buffers, balance its delay buffers, trim the unit root buffers of
release 1.0's repair stage, slew the slew repair's buffers, gate the two
clock gates.

======================  ======  ======  ======  ======  =====  ====  =======  =====  ====  ====
Group                   Sinks   Min ps  Med ps  Max ps  Gates  Bufs  Balance  Tree   Trim  Gate
======================  ======  ======  ======  ======  =====  ====  =======  =====  ====  ====
all gated               10,619   517.8   579.8   657.9    1.8  17.4      173    295    56    41
all ungated                 12   595.8   630.4   634.0    0.0  24.6      479    105     0     0
rotation cell 0          1,885   517.8   558.4   654.5    2.0  15.4       54    339   103    48
input stage, gated       2,341   573.3   612.8   630.7    1.0  20.8      356    207     0    23
reset synchronizers          2   633.9   634.0   634.0    0.0  25.0      479     82     0     0
======================  ======  ======  ======  ======  =====  ====  =======  =====  ====  ====

A register behind two gates sat about 17 buffers from the port. The tree
builder gave the port net an H-tree of three levels before the array gate
(163 ps after the port), gave each gated net an H-tree of its own (three
levels below the array gate, three below a rotation cell's product gate),
and padded every shallow branch to the deepest one with delay buffers in
a row: 15 before the input stage's spacing gate and 20 before the reset
synchronizers. The repair stage then added four trim buffers to the
rotation array's root, because the builder had taken its cascaded gates
for deeper than they were. The deepest branch, two gates and three
H-trees, set the latency, and everything else was padded up to it within
the builder's coarse balance, which left 140 ps of spread on estimates.

The skew of ``clk`` at SS was 101 ps in the shift mode against 200 ps in
the functional mode. In the shift mode ``scan_en`` holds every gate's test
enable at 1, and OpenSTA then passes no rising edge through the gate, so
the shift mode's rise latency covers only the ungated registers and the
SRAMs (its earliest register, ``u_input.tx1_valid_reg_reg``, arrives at
527.4 ps). The functional mode's earliest register,
``u_rotation_array.g_cell[0].u_cell.product[207]_reg`` at 449.6 ps, is
gated. The shift figure does not describe the gated tree, so the targets of
release 1.1 are judged in the functional mode.

1.3 Size and power
------------------

Run 18's finished tree held 1,678 buffers (1,463 of the builder's tree and
the two port buffers, 124 delay buffers, 61 outlier buffers, 17 slew buffers, 6 trims, 6 SRAM
buffers and one port register delay) and 195 clock gates. The clock network
drew 3.380 of the 17.770 mW of full-load standard-cell power at TT (19.0%),
1.681 mW at partial load and 1.123 mW in idle, where it was 56% of the
block's standard-cell power (``views/pimc_power.rst`` of run 18).

2. Changes
==========

Each change answers one of the causes above. The specification's clock tree
and test sections give the rules and the reasons.

- The scan chains are stitched by clock gate: every register of a gate
  before the next, the gates of one unit gate in a row, the registers of a
  gate in a serpentine over 4 um bands. A chain changes gate 16 to 48
  times.
- The port nets get trunks of their own, of BUFx12 and BUFx24 clusters,
  with the unit gates on the port net itself. The tree builder builds only
  the gates' nets, without balancing against their insertion delay.
- The registers of a unit gate that also clocks leaf gates move behind one
  buffer of their own, which leaves the array gate's leaf gates two levels
  of the builder's tree instead of four.
- The branches are padded after the slew repair, top-down, to the latest
  register group's median arrival, with the SRAMs 40 ps ahead. The trims of
  release 1.0 are gone.
- Hold repair may use the HB1xp67 to HB4xp67 delay cells.
- The slew repair gives each group of a strong buffer's far sinks a
  repeater of its own (section 4).

3. Trials on run 18's netlist
=============================

Each trial built the tree on run 18's placement, or on the placement of
run 18's netlist with the new chain order, and was judged on the tree
before timing repair. The trials are given in the following table, with the
latency of the gated registers at SS on estimates and the hold endpoints at
FF.

=====  ============================================  =============  =========  =====  =====
Trial  Tree                                          Latency ps     Hold ends  Pads   Order
=====  ============================================  =============  =========  =====  =====
t2     release 1.0 (reproduced exactly)              518 to 658     5,378      0      strips
t1     builder without insertion delay balancing     232 to 588     6,039      0      strips
t4     own trunks on every gating net, padding       488 to 639     5,698      297    strips
t5     as t4, unit gates on the port net             434 to 606     6,199      285    strips
t9     as t5, slew repair before padding             417 to 611     5,786      300    strips
t11    leaf gates beside their unit gate             498 to 592     6,997      531    strips
t7     port trunks, builder on gate nets, padding    390 to 603     5,740      410    strips
c1     t7 on the gate-ordered chains                 390 to 603     574        410    gates
c3     c1 with unit registers apart, SRAMs padded    462 to 521     1,361      486    gates
c5     c3 with the SRAMs 40 ps ahead                 419 to 519     705        406    gates
c6     c5 with BUFx4 pads at 26 ps                   420 to 510     817        334    gates
=====  ============================================  =============  =========  =====  =====

``-delay_buffer_derate 0`` and ``-balance_levels`` gave run 18's tree bit
for bit (t2, t3). Without insertion delay balancing (t1) the builder left
the input stage at 262 ps and the rotation cells at 528 ps. Own trunks on
the unit gates' nets (t4, t5, t9) needed slew repeaters on their long
wires and came out deeper than the builder's H-trees. Moving a unit's leaf
gates beside its gate (t11) put 56 gate pins on one net, whose stage took
93 ps. The builder on the gates' nets with trunks only on the port nets
(t7) reached the array gate 135 ps after the port, against 163 ps in run
18 and 213 ps in t1, but the array gate's net of 58 gates and 58 registers
took four levels. With
those registers moved apart (c3), the deepest register group's median fell
from 543 to 481 ps. BUFx4 pads (t10) and a BUFx24 tree (t6, t8) were tried
and kept out: the BUFx4 chains overshot the target, and the stronger
buffers gave a later padding target on the final structure.

The chain order, not the tree, removed most of the hold work: c1 had the
tree of t7 and found 574 endpoints against t7's 5,740. With the SRAMs
padded into line with their registers (c3), 365 SRAM inputs missed hold,
against 5 in c1, so the SRAMs are now held 40 ps ahead of the target (c5).
The tree stage of c5 inserted 706 hold buffers, all HB4xp67, and met
setup at +5.7 ps and hold at +9.6 ps at FF.

The padding chains sit above the gates, so they toggle in every workload.
The clock network's power of three trees on run 18's netlist is given in
the following table, at TT on placement estimates with the RTL's activity
(``scripts/power_workloads.py`` on the tree stage's database). Those
figures only compare the trees, because the activity of the nets that the
RTL does not name is a default there.

============  =========================  ========  ==========
Workload      Release 1.0 (run 18) mW    c5 mW     c6 mW
============  =========================  ========  ==========
full_load     2.956                      3.814     2.797
partial_load  1.496                      2.050     1.324
idle          1.017                      1.515     0.850
============  =========================  ========  ==========

BUFx12 pads (c5) raised the clock network's power by a third. BUFx4 pads
(c6) draw about a third of a BUFx12 each. c6, with the slew repair's
grouped repeaters of section 4, is the tree of release 1.1. Its tree stage inserted 784 hold buffers, all HB4xp67.

4. Release runs
===============

Run 20 is ``make signoff`` from a clean clone with an empty build folder
and an empty home folder, at 4 threads and 8 for detailed routing. It began
at ``caf32fe``, whose synthesis and placement it ran, and the clone was
brought to ``69913dc`` (BUFx4 pads) before its clock tree stage. That commit
changes only the clock tree stage's scripts and settings, so the run equals
a clean run of ``69913dc``. Synthesis to placement took 15 minutes, and the
clock tree stage to the end of ``make signoff`` 79 minutes. The ECO needed
one round with no access retry.

.. code-block:: text

   SIGNOFF FAIL pimc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff: failed: signoff clocks

``record`` failed on the cell area alone (14,174 against the recorded
14,852 um2). ``signoff run --record`` on the same layout then renewed
``runs/signoff.csv`` and gave the following line.

.. code-block:: text

   SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock report missed three of its targets:

.. code-block:: text

   func ss clock_pad_67_buffer/A slew 75.34 ps above the target of 65.0 ps
   func ss u_rotation_array.u_array_gate.u_icg/CLK slew 74.94 ps above the target of 65.0 ps
   func ss clk: skew 139.04 ps above the target of 100.0 ps
   func ss clk: latency 495.34 ps above the target of 450.0 ps
   func tt clk: skew 104.61 ps above the target of 76.0 ps
   func tt clk: latency 374.73 ps above the target of 342.0 ps

The tree pin slew misses of run 20 lay on one net of the port trunk:
``clock_repeater_6``, the one repeater that the tree stage's slew repair
gave the port's root buffer, drove seven sinks up to 93 um away, among them
the array gate. The estimate had read it under the 38 ps build target, and
the extraction read 75.3 ps at SS. The repair now groups a strong buffer's
far sinks, at most four within 60 um, with a repeater each
(``c326fe7``). Run 21 ran ``make signoff SIGNOFF_FLAGS=--record`` in a
clone of ``69913dc`` with that change, with run 20's synthesis, floorplan
and placement copied into its build folder. The change does not touch
their inputs, and make's content sums left them in place. It took 79
minutes to the end of the sign-off command, with one ECO round and no
access retry, and gave the following lines.

.. code-block:: text

   SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   func ss clk: skew 133.29 ps above the target of 100.0 ps
   func ss clk: latency 500.64 ps above the target of 450.0 ps
   func tt clk: skew 100.30 ps above the target of 76.0 ps
   func tt clk: latency 375.35 ps above the target of 342.0 ps

The worst tree pin slew fell to 45.6 ps at SS and 42.5 ps at TT. Run 21 is
release 1.1. Release 1.0 and release 1.1 are compared in the following
table, on the extracted layouts of runs 18 and 21, with run 20 beside them.
Skew and latency are the clock report's in the functional mode, and power
is the power report's at TT with gate-level activity.

=========================================  ================  ================  ================
Figure                                     1.0 (run 18)      run 20            1.1 (run 21)
=========================================  ================  ================  ================
Skew of ``clk``, SS / TT                   200.4 / 154.2 ps  139.0 / 104.6 ps  133.3 / 100.3 ps
Largest latency of ``clk``, SS / TT        650.0 / 494.7 ps  495.3 / 374.7 ps  500.6 / 375.4 ps
Worst clock tree pin slew, SS / TT         60.9 / 57.2 ps    75.3 / 68.8 ps    45.6 / 42.5 ps
Worst register clock pin slew, TT          30.7 ps           26.6 ps           27.9 ps
Port registers from the mean, SS           40.7 ps           12.8 ps           27.6 ps
Hold buffers, clock tree stage             10,065            784               1,054
Hold buffers, global route                 240               42                67
Hold buffers, ECO                          317               63                65
Hold buffers in all                        10,622            889               1,186
Clock tree buffers                         1,678             1,865             1,919
Clock gates                                195               195               195
Finished cells                             107,716           98,200            98,558
Standard-cell area                         14,852.0 um2      14,173.9 um2      14,220.2 um2
Setup slack, SS                            +26.2 ps          +29.4 ps          +33.7 ps
Hold slack, FF                             +9.0 ps           +9.9 ps           +9.3 ps
Hold slack, TT / SS                        +13.0 / +20.7 ps  +12.9 / +18.2 ps  +15.0 / +20.2 ps
Standard cells, full load                  17.770 mW         17.197 mW         17.404 mW
of which clock network                     3.380 mW          3.194 mW          3.397 mW
Standard cells, partial load               6.987 mW          6.657 mW          6.809 mW
of which clock network                     1.681 mW          1.491 mW          1.641 mW
Standard cells, idle                       2.002 mW          1.791 mW          1.944 mW
of which clock network                     1.123 mW          0.943 mW          1.096 mW
Partial load / full load                   39.3%             38.7%             39.1%
Idle / full load                           11.3%             10.4%             11.2%
=========================================  ================  ================  ================

The hold buffers are HB4xp67 in release 1.1 and BUFx2 in release 1.0. The
clock tree buffers of run 21 are 1,417 of the tree builder's with the
trunks' 30, 359 BUFx4 pads, 57 outlier buffers, 48 slew buffers, 6 SRAM
buffers and the two port buffers. The clock network drew about what release
1.0's did: 0.5% more at full load and 2.4% less at partial load and in
idle, 19.5% of full-load standard-cell power against 19.0%. Run 20's tree,
with one repeater where run 21 has three and 25 fewer pads, drew 5 to 16%
less than release 1.0's. The full-load standard-cell power fell by 2.1%,
mostly with the hold buffers.

5. Misses
=========

The skew is set by a capture SRAM's clock pin
(``u_capture.g_buffer[1].u_sample.u_macro/clk``), whose earliest arrival at
SS was 367.3 ps in run 21 against the latest register's 500.6 ps
(``u_product.sim_d_high[18]_reg``). The clock report takes the earliest
arrival with the early derate and the latest with the late one, so the 5%
derates count on both sides. By late arrival that SRAM pin reads 419.4 ps,
and sign-off's own skew figure is 76.0 ps. On run 20 the registers alone
spanned 426.0 to 495.3 ps of late arrival at SS. The tree stage puts the
SRAMs 40 ps ahead of the target on estimates. An ECO step that pads an SRAM
clock buffer back to the earliest register was written and tried on run
20's routed database and its extraction before the ECO. It found every SRAM
within one pad of that register by late arrival and added none, so it was
not kept, and the skew needs the register spread narrowed as well.

The latency is set by the deepest branch, two gates and about 13 buffered
stages at 30 to 40 ps each at SS, as the specification derives. Of the
attempts of section 3, the port trunks took the array gate from 163 to
135 ps, and moving the unit gates' registers apart took the deepest group
from 543 to 481 ps, both on estimates. Own trunks on the unit gates' nets
and gates moved beside their unit gate both came out deeper. The grouped
repeaters of run 21 added 5 ps to run 20's latency.

Not checked: the ECO rounds' limit on a database that met DRT-1231 three
times (section 8 of the own checks record), the tree at the FF corner
beyond the clock report's slew and latency rows, and the power of the
release tree against that of the trials with gate-level activity. Run 21
is not a run from an empty build folder: its synthesis and placement are
run 20's.
