=====================================
Clock structure, ECO and supply grid
=====================================

Runs 9 to 11 took the full design from the fixed floorplan to a finished
layout. Each started from the same synthesized netlist (97,480 cells) and
ran at 4 threads, with 8 for detailed routing. Timing figures of the flow's
own sessions use placement or global route estimates, or the flow's own
extraction at finishing. Sign-off figures name their run.

1. Floorplan
============

The two received buffers now stand 0.24 um apart, and every side-edge pin
is drawn along its layer in the floorplan. Run 9's detailed route ended with
no marker, against one in run 8, and no pin lacked an access point. Run 9's
placement reached +16.0 ps of setup at SS with ideal clocks.

Run 9's routing stage stopped after its last iteration without writing its
database:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [ERROR STA-0341] incomplete command at end of file.

The routing script had been edited while the stage ran, and OpenROAD reads
a script as it executes it. No script is edited while a stage that reads it
is running.

2. Clock structure
==================

On run 9's clock tree, with placement parasitics, the worst register clock
pin read 67.6 ps at TT. Its leaf buffer, which drives seven registers of
the sequencer's block time count, stood 35 um east and 45 um north of them.
At the same time 116 of the 195 clock gates stood more than 20 um from the
centre of their loads (73 um for the filter's output stage), and each weak
gate drove that wire. The tree's root buffer stood 65 um from the ``clk``
pin, behind the port's driving cell.

Run 10 added three steps to ``flow/cts.tcl``. A BUFx24 stands inside each
clock pin, every clock gate further than 20 um from the centre of its loads
is moved there before the tree (leaf gates first, then the unit-level gates
that drive them), and every leaf buffer further than 20 um from the centre
of its sinks is moved there after it. The slew step holds the tree to 45 ps
at SS. The figures on placement parasitics are given in the following
table.

===========================================  ===========  ===========
Figure (clock tree database, TT)             Run 9        Run 10
===========================================  ===========  ===========
Clock gates moved                            none         117 of 195
Leaf buffers moved                           none         12
Worst register clock pin                     67.6 ps      55.0 ps
Next worst register clock pin                67.5 ps      31.6 ps
Tree pins over 60 ps                         18           8
Skew of ``clk`` at SS                        180.9 ps     173.5 ps
Setup WNS at SS before repair                -32.3 ps     -47.4 ps
Setup WNS at SS after repair                 +5.7 ps      +3.4 ps
Hold WNS at FF after repair                  +6.4 ps      +5.8 ps
===========================================  ===========  ===========

The moved gates lengthen the enable paths, which setup repair after the
tree buffered.

3. ECO
======

Run 10's routed database (no marker, +5.3 ps of setup and +9.3 ps of hold
at global route) went through ``flow/eco.tcl``. Its own extraction showed
the port hold path of the back-end trial again, and seven scan enable pins
of the register port over the Liberty slew limit.

.. code-block:: text

   eco: {setup WNS before (SS)} 24.2 {hold WNS before} -17.6 {slew and cap before} 7
   eco: 20 instances new, resized or moved, 37 nets to route again

The detailed route of the touched nets ended with no marker, and the stage
took 17 minutes. Finishing then read +24.2 ps of setup at SS and +3.7 ps of
hold at FF. The sign-off timing group on run 10 gave the following lines.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/FF: 7 pins over; worst u_port_reset.stage1_reg/SE 0.3225 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=0.024179 hold_slack_ns=0.000468

The scan enable nets were left alone by the ECO's electrical repair,
because both modes hold ``scan_en`` by case analysis and the resizer skips
a constant net. The ECO now lifts the case for that repair, as the clock
tree stage does, and repairs hold to a 10 ps margin, because sign-off read
the worst hold path about 5 ps tighter than the ECO's extraction.

4. Supply grid
==============

The static drop of the back-end trial peaked at the factor banks
(``signoff_trial.rst``). Run 11 places the M7 straps every 5.4 um instead of
21.6 um. Its results are in section 5.

5. Run 11
=========

Run 11 is run 10 with the denser M7 straps and the ECO of section 3. Its
stage figures are given in the following table. Setup is at SS and hold at
FF. The finishing row comes from the flow's own extraction.

============  ==========  ==========  ========  =====  ===========  ===========
Stage         Setup WNS   Hold WNS    Overflow  DRC    Cells        Area (um2)
============  ==========  ==========  ========  =====  ===========  ===========
Placement     +10.0 ps    +19.6 ps    n/a       n/a    94,920       13,697
Clock tree    +3.1 ps     +9.6 ps     n/a       n/a    105,308      14,720
Routing       +5.0 ps     +9.6 ps     0         0      105,678      14,748
ECO           +29.2 ps    -3.6 ps     n/a       0      105,991      14,772
Finishing     +29.2 ps    +8.1 ps     n/a       0      105,991      14,772
============  ==========  ==========  ========  =====  ===========  ===========

The ECO row gives the figures before its repair, on its extraction of the
routed database. With the 10 ps margin and the scan enable nets included,
it changed 622 instances and routed 1,128 nets again, and its detailed
route ended with no marker. The GDS holds all 554,797 instances and
1,050,657 vias. No SLVT cell was needed at any stage.

6. ECO trials after the full sign-off run
=========================================

Two ECO variants were run on run 11's routed database after its
``make signoff`` (``signoff_full.rst``), each in a build folder of its own.
Neither is in the committed flow, which is the one that built run 11.

Run 12 added a 10% slew and capacitance margin to the electrical repair.
It stopped after its detailed route with ``invalid command name "e]"``,
because the ECO script was edited for run 13 while run 12 still read it.

Run 13 added the margin and a buffer beside every register clock pin above
50 ps at SS, which was one pin (bit 0 of the sequencer's block time). Its
ECO changed 635 instances and ended with no router marker, and finishing
read the following.

.. code-block:: text

   setup WNS (SS)                 29.1 ps
   hold WNS (FF)                 -11.0 ps
   Startpoint: u_config.delay[1]_reg
   Endpoint: u_rotation_array.u_sequencer.block_time[0]_reg

The new buffer delays that register's clock, and the ECO's hold repair ran
on the extraction of the routed database, in which the new clock net had no
parasitics, so it did not see the added delay. The flow's final extraction
of run 13 still shows the same six scan enable pins at 323 ps as run 11,
so the margin did not reach them, and why the repair leaves them was not
found. A clock pin fix belongs in the clock tree stage, ahead of the timing
repair. Sign-off was not run on run 13.
