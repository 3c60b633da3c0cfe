================================================
Closure of the rtl, clocks and electrical misses
================================================

Run 11's ``make signoff`` failed three checks: ``rtl``, ``clocks`` and
``electrical``. Run 14 rebuilt the block from synthesis with a fix for each
in the stage that caused it, and was judged on placement and clock tree
estimates. Run 15 is ``make signoff`` from a clean clone of the same
commit with an empty build folder. Both ran at 4 threads, with 8 for
detailed routing. Run 15 missed ``electrical`` on a data net and ``slack``
by 0.3 ps of hold, runs 16 and 17 went on from its routed database with a
fix for each, and run 18, ``make signoff`` from a clean clone of the
result, gave SIGNOFF PASS with every own script passing.

1. Registers merged into the schedule tables
============================================

Synthesis merged 51 output registers of the sequencer's schedule tables
into the tables' read ports, and the ``rtl`` check could not match them.
``synth -nordff`` keeps them. On run 14's placed netlist every register
matched. The only failure left was the pending row itself:

.. code-block:: text

   fail pending/registers: nothing fails under the pending row pimc:rtl:registers: remove the row

The netlist changed as given in the following table.

================================  ===========  ===========
Figure                            Run 11       Run 14
================================  ===========  ===========
Synthesized cells                 97,480       97,207
Flops                             10,777       10,697
Cell area with scan flops         13,785.0     13,737.1 um2
================================  ===========  ===========

2. Outline
==========

The die, the outline that integration sees, was 1.582:1 in run 11, and only
the core was 1.6:1. The floorplan now solves for a 1.6:1 die with the core
at 54% inside the 2.16 um margin. Run 14's die is 234.576 x 146.61 um
(34,391 um2, 1.6000:1), with a 230.256 x 142.29 um core at 54.1%.
``scripts/check_floorplan.py`` holds the die ratio to within one site.

3. Scan enable
==============

Run 11's six scan enable pins at 323.1 ps (limit 320 ps at FF) sat on one
leaf of the resizer's scan enable tree: a BUFx24 driving 70 loads over
22 x 15 um. Such a net is mostly wire resistance (5.8 kOhm over 193
segments in the extraction), and the FF pins are the heaviest, so FF is
the worst corner. The same pin read as follows.

=======================================  ===========
Parasitics and corner                    Slew (ps)
=======================================  ===========
Placement estimate, SS and FF            120.3
Flow's extraction, SS                    248.4
Flow's extraction, FF                    323.0
Sign-off, FF                             323.1
=======================================  ===========

The ECO's ``repair_design`` judges slew at one corner, where the net read
248 ps, below the limit even with a 10% margin, so it never saw the miss.
The clock tree stage now builds the scan enable from compact clusters: 705
BUFx4 leaves of at most 24 pins within 16 um, 72 BUFx8 and 16 BUFx12f, and
the resizer buffers only the net from the port buffer to the top level.

4. Clock tree
=============

The register at 69.9 ps of clock slew (``block_time[0]``) was one of five
sinks of a leaf of the rotation array's ungated tree. That tree has few
sinks over a large area, so its leaf regions are large, and placement had
put this register 60 um from the other four. 59 leaves of run 11's tree
had a sink more than 20 um from their median. Such a sink now gets a
BUFx12 of its own, fed from the leaf buffer's input (83 sinks on 61
buffers in run 14). The ``out_valid`` register sat behind five delay
buffers that balanced its one-register gate against whole subtrees. Port
registers further than 30 ps from the mean arrival at SS are now moved up
their branch (3 of 143 in run 14, where ``out_valid`` was no longer
among them).

Three trials of the stage failed before it ran through:

* Corrections, trims and repair in one session stopped with
  ``[ERROR EST-0104] inconsistent parasitics state``. The tree is now
  written to a checkpoint, and a second session (``flow/cts_repair.tcl``)
  estimates the wires before it reads the SDC and reads no arrival after
  its edits.
* Splitting a strong buffer's sinks over a second buffer fed from its input
  overloaded the clock gates above, whose output nets are signal nets in
  the database and were not checked (111 ps at one gate output). Gate
  outputs are now found by their driver, and a strong buffer gets a
  repeater halfway to its far sinks instead.

On run 14's tree with placement parasitics, the clock report met every
target of the specification's clock tree section, as the following table
gives.

==================================  ===========  ===========  ===========
Figure (placement parasitics, SS)   Target       Run 11       Run 14
==================================  ===========  ===========  ===========
Worst tree pin slew                 65 ps        73.2 ps      53.0 ps
Port register furthest from mean    40 ps        74.0 ps      31.0 ps
Skew of ``clk``                     250 ps       211.7 ps     208.8 ps
Largest latency of ``clk``          700 ps       647.0 ps     657.9 ps
==================================  ===========  ===========  ===========

The run 11 column is its extracted layout, the run 14 column its tree
before routing. After repair, run 14's tree stage read +5.2 ps of setup at
SS and +9.9 ps of hold at FF (run 11: +3.1 and +9.6), with 10,065 hold
buffers against 8,742.

5. Run 15
=========

Run 15 is ``make signoff`` from a clean clone of commit ``ca55914`` with
an empty build folder, continued at commit ``9f97857`` from the ECO. Its placement and clock tree databases equal run
14's byte for byte. Global route read +5.5 ps of setup at SS and +10.0 ps
of hold at FF after repair, and detailed routing ended with no marker, as
in run 11.

The ECO stopped in its detailed route, where the extraction of the routed
database had shown 42 slew misses (one net of 85 loads over 25 x 16 um in
rotation cell 0, driven by a placement buffer) and 299 hold endpoints,
which the repair met with 272 hold buffers:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rotation_array.g_cell\[0\].u_cell.cl\[14\]_reg/SE does not have access point

The scan enable net of that pin had not been touched. ``flow/eco.tcl`` now
catches the stop, takes the wires off the nets of the pin's instance, gives
them new guides and routes again, up to four times. The first version read
the pin from the stage's log, which the tool had not yet written, and
stopped again; the second reads the router's own messages (commit
``9f97857``). The same clone was brought to that commit and ``make
signoff`` went on from the ECO, because no input of an earlier stage had
changed. The second route started from the whole design, not from the
touched nets, and took as long as the routing stage.

The sign-off command's verdict was the following. The lock check had
nothing to compare, because the clone lay outside the project folder;
``signoff lock`` passed in the project checkout.

.. code-block:: text

   SIGNOFF FAIL pimc (not signed off): 25 passed; failed: slack, electrical, record;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=97201 die_area_um2=34391 core_area_um2=32763 cell_area_um2=14849
   wire_length_um=5.1064e+05 power_mw=45.657 setup_slack_ns=0.003446 hold_slack_ns=-0.000321

Each class of run 11's misses and of run 15's is given in the following
table.

===========  ==============================================  ==============================================
Check        Run 11                                          Run 15
===========  ==============================================  ==============================================
rtl          fail, 51 of 11,071 registers unmatched          pass, every register matched
clocks       fail, 69.9 ps clock pin slew at TT, port        pass, 30.1 ps worst register clock pin at TT,
             register 67.0 ps from the mean at SS            port registers within 39.4 ps at SS
electrical   fail, 6 scan enable pins at 323.1 ps at FF      fail, one data net of 85 loads at 376.0 ps at FF;
                                                             every scan enable pin within the limit
slack        pass, setup +29.2 ps, hold +8.7 ps              fail, setup +3.4 ps, hold -0.3 ps at FF
record       n/a, figures written                            fail, setup slack moved by more than 25 ps
===========  ==============================================  ==============================================

The own scripts of ``make signoff`` gave the following. The clock report
met every target on the extracted layout: worst tree pin 59.5 ps at SS and
55.5 ps at TT, port registers within 34.3 ps of their mean at SS, skew of
``clk`` 201.1 ps and largest latency 650.1 ps at SS. The floorplan rules
passed on the placed and the finished database with the hand-off LEF, the
clock gating share was 99.8% (10,678 of 10,697 flops), all eight chains of
the final netlist shifted with no bit wrong, and the four-state reset run
passed. The power report of the three workloads at TT with gate-level
activity gave 17.77 mW of standard-cell power at full load, 39.3% at
partial load and 11.3% at idle (limits 45% and 15%), and the macros an
estimated 15.64, 0.77 and 9.38 mW.

Hold buffers numbered 10,065 in the clock tree stage and 272 in the ECO,
against 8,742 and 311 in run 11 (and 303 at global route then), so the
new tree costs about 15% more. The one hold miss is a port path, on which
the ECO met 10 ps before its second route and the flow read +1.2 ps after.

6. Run 16
=========

The net that failed ``electrical`` in run 15 is a data net, not a scan
enable net. ``flow/eco.tcl`` (commit ``43f47e0``) now splits every net over
the FF limit into clusters of 24 loads within 16 um. Run 16 is ``make
signoff`` of that commit in a clone whose build folder was a copy of run
15's through routing, so it ran from the ECO on. The ECO split the net into
8 clusters, hit the same DRT-1231 and routed the whole design again, and
sign-off gave the following, with ``electrical`` closed.

.. code-block:: text

   SIGNOFF FAIL pimc (not signed off): 27 passed; failed: slack;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults
   fail hold/func/FF: -0.000529 ns (at least 0), tx1_valid to u_input.tx1_valid_reg_reg/D; 2 of 21990 endpoints miss
   figures: setup_slack_ns=0.019743 hold_slack_ns=-0.000529 cell_area_um2=14850 power_mw=45.655

Run 16's own scripts and power report were stopped before they finished.

7. Hold on the input ports
==========================

Run 16's one miss was hold at FF on ``tx1_valid``, which the flow's
finishing stage had read at +23.1 ps. Both sessions time the same path,
and the SPEFs agree: the path read +23.1 ps in an OpenROAD session at FF
alone with sign-off's own extraction. The difference lies in the input
delay's reference. The SDC counts the port budgets from the register
clock pin nearest the mean arrival, which it picks from the arrivals that
it sees when it is read. Routing, the ECO and finishing read the SDC
right after the database, before any wire was known, while sign-off reads
it after the SPEF. The following table gives the path at FF in the
sessions that were tried on run 16's finished database.

================================  ===============================================  ===========  ========
Session                           Reference register                               Its arrival  Slack
================================  ===============================================  ===========  ========
SDC before SPEF, FF alone         ``g_cell[0].u_cell.cl_offset[0]_reg``            331.4 ps     +23.1 ps
SDC after SPEF, FF alone          ``g_cell[0].u_cell.product[486]_reg``            307.8 ps     -0.53 ps
SDC after SPEF, SS and FF loaded  ``g_cell[1].u_cell.g_handoff[5].value[13]_reg``  not read     +0.31 ps
Sign-off                          ``g_cell[0].u_cell.product[486]_reg``            307.8 ps     -0.53 ps
================================  ===============================================  ===========  ========

The port register sits 50 ps after the mean at FF, behind the register
tree's delay buffers, and its input path is 62 ps long, so the hold check
needs the reference to within a few ps. Commit ``ef1c883`` reads the SDC
again after the global route estimate in routing, and after the SPEF in
the ECO and in finishing. With both corners loaded, the reference is the
register nearest the mean at both, 0.8 ps off sign-off's at FF, which the
ECO's 10 ps hold margin covers.

Run 17 is that commit's ECO and finishing on run 16's routed database in
a scratch clone (4 threads throughout), followed by ``signoff run --only
slack,electrical``. The ECO read the hold miss that it had not seen
before, met it with the other repairs, and hit DRT-1231 on the same pin
as runs 15 and 16, after which its retry routed again.

.. code-block:: text

   eco: {setup WNS before (SS)} 8.9 {hold WNS before} -1.1 {slew and cap before} 42
   eco: 585 instances new, resized or moved, 1082 nets to route again
   figures: period_ns=1.25 setup_slack_ns=0.019227 hold_slack_ns=0.007458

The two hold rows of ``signoff/pending`` were then the only failure
(``nothing fails under the pending row``), and they were removed. The
Liberty views also changed in that commit. ``set_drive 0`` had left the
SDC's ``BUFx4`` driving cell in the timing models, so that the FF model's
``clk`` to ``out_valid`` arc was 4.4 ps longer than the block's own. The
Liberty sessions now read the SDC without ``set_driving_cell``.

8. Run 18
=========

Run 18 is ``make signoff`` from a clean clone with an empty build folder
and an empty home folder, at 4 threads and 8 for detailed routing. The
clone lay beside the project checkout, so the lock check had the locked
limits to compare. It started at commit ``ef1c883``. During the ECO stage
the clone was brought to commit ``2daf501``, which removes the two hold
rows from ``signoff/pending`` and changes documents and the unit benches,
so that the sign-off command read the pending list of the commit that it
judged. No input of a flow stage, view or own script differs between the
two commits. The whole run took 2 h 12 min.

Synthesis, placement and the clock tree equal run 15's byte for byte.
Global route read +5.5 ps of setup at SS and +10.0 ps of hold at FF after
repair, with 240 hold buffers, and detailed routing ended with no marker.
The ECO read +0.8 ps of hold before its repair, split the same net into 8
clusters, added 317 hold buffers and routed without DRT-1231 in 16
minutes.

.. code-block:: text

   eco: {setup WNS before (SS)} 18.4 {hold WNS before} 0.8 {slew and cap before} 25
   eco: 573 instances new, resized or moved, 1070 nets to route again

The sign-off command's verdict was the following.

.. code-block:: text

   SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_sample_cycles=12 bench_adapt_cycles=133 bench_latency_cycles=22 synth_cells=97201
   die_area_um2=34391 core_area_um2=32763 cell_area_um2=14852 wire_length_um=5.1073e+05 power_mw=45.658
   period_ns=1.25 setup_slack_ns=0.026239 hold_slack_ns=0.008983 timed_endpoints=44202

Each check that failed in run 11 or run 15 is given in the following table
with its result in run 18.

===========  ==============================================  =========================================
Check        Run 11, run 15                                  Run 18
===========  ==============================================  =========================================
rtl          fail, 51 of 11,071 registers unmatched (11)     pass, every register matched
clocks       fail, 69.9 ps clock pin slew at TT, port        pass, 30.7 ps worst register clock pin at
             register 67.0 ps from the mean at SS (11)       TT, port registers within 40.7 ps at SS
electrical   fail, 6 scan enable pins at 323.1 ps (11), one  pass, worst pin 307.8 ps at FF (limit
             data net at 376.0 ps (15), both at FF           320 ps)
slack        fail, hold -0.3 ps at FF (15)                   pass, setup +26.2 ps at SS, hold +9.0 ps
                                                             at FF, +20.7 ps at SS
record       fail, setup slack moved (15)                    pass
===========  ==============================================  =========================================

The own scripts of ``make signoff`` all passed, and the target ended with
``make signoff: every step passed``. The clock report met every target of
the specification's clock tree section on the extracted layout, as the
following table gives.

=================================  ===========  ===========  ===========
Figure (extracted, func mode)      Target       Run 15       Run 18
=================================  ===========  ===========  ===========
Worst tree pin slew, SS            65 ps        59.5 ps      60.9 ps
Worst tree pin slew, TT            60 ps        55.5 ps      57.2 ps
Skew of ``clk``, SS                250 ps       201.1 ps     200.4 ps
Skew of ``clk``, TT                190 ps       154.9 ps     154.2 ps
Largest latency of ``clk``, SS     700 ps       650.1 ps     650.0 ps
Largest latency of ``clk``, TT     540 ps       495.0 ps     494.7 ps
Port register furthest from mean   40 ps        34.3 ps      36.1 ps
=================================  ===========  ===========  ===========

The floorplan rules passed on the placed and the finished database with
the hand-off LEF, the clock gating share was 99.8% (10,678 of 10,697
flops), all eight chains of the final netlist shifted with no bit wrong,
and the four-state reset run passed. The power report of the three
workloads at TT with gate-level activity gave 17.77 mW of standard-cell
power at full load, 6.99 mW (39.3%) at partial load and 2.00 mW (11.3%)
at idle, against limits of 45% and 15%. The macros drew an estimated
15.64, 0.77 and 9.38 mW. Static IR drop was 1.69% on VDD and 1.59% on VSS
(estimate).

Hold buffers numbered 10,065 in the clock tree stage, 240 at global route
and 317 in the ECO, 10,622 in all, against 8,742, 303 and 311 (9,356) in
run 11.

``runs/signoff.csv`` was then renewed from run 18's finished database with
``signoff run --record``, which gave ``SIGNOFF PASS pimc: 28 passed``,
with ``record`` written and not compared.

9. Not checked
==============

* No ATPG tool read the scan chain description, and no tool other than
  OpenROAD read the LEF or the Liberty views.
* Run 18 did not meet DRT-1231. The ECO's retry after it (runs 15 to 17)
  routes the whole design again, so a later run that meets it may lose a
  few ps of hold after the repair.
* Timing, power and IR drop through the SRAMs rest on their typical,
  abstract models and are estimates.
