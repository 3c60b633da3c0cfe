=============================
Placement of the full design
=============================

This is the reference run of the flow through placement (``make place``) on
the full RTL with ``ROT_CELLS`` at 2. It is the fourth placement of the full
design and the first after the scan enable fix. Timing is at SS with
placement parasitics and ideal clocks, so hold is not meaningful yet.

1. Floorplan
============

The floorplan script derives the core from the synthesized netlist, with
every flop counted at the size of its scan twin:

.. code-block:: text

   cell area with scan flops          13785.0 um2
   macro area                          3979.4 um2
   core                               229.39 x 143.37 um
   utilization                          54.0 %
   keep-out                            28.89 um at 202.66, 116.64

The plan's region coordinates are scaled by 1.247 in both directions. The
two 256x128 buffers and the stacked 256x32 pair stand on the north edge
between x = 68.5 and 118.3 um (die coordinates), each behind a 4 um channel
on its west (pin) side. The two factor banks stand on the north edge of the
rotation region at x = 145.3 and 180.7 um, west of the keep-out, which starts
at x = 202.7 um.

2. Results
==========

The main figures of the run are given in the following table.

==============================  =================
Figure                          Value
==============================  =================
Cells after synthesis           97,480
Placed standard cells           94,946
Standard-cell area, placed      13,699 um²
Utilization, placed             53.8%
Setup WNS at SS                 +47.5 ps
Setup TNS at SS                 0.0 ps
Hold WNS (ideal clocks)         +20.0 ps
Slew, capacitance, fanout       0 violators
SLVT share                      0.0%
Global placement overflow       0.099
==============================  =================

Global placement removed more of ABC's buffers than repair added, so fewer
cells were placed than synthesized. The worst setup path runs from the slot
counter of the input stage into the filter:

.. code-block:: text

   Startpoint: u_input.slot_stage[4]_reg
   Endpoint: u_filter.term_sum[17]_reg
             47.51   slack (MET)

The cell density of each plan region (``scripts/report_regions.tcl``) is
given in the following table. Macros and the keep-out are taken out of the
free area.

==============  ==========  ===========  =======
Region          Free (um²)  Cells (um²)  Density
==============  ==========  ===========  =======
Input           7,771       4,077        52.5%
Register port   1,166       312          26.8%
Buffers         3,539       1,524        43.1%
Filter          4,336       2,228        51.4%
Rotation        10,539      5,445        51.7%
Output          723         113          15.6%
==============  ==========  ===========  =======

No region is over 53%, so the overfill that the review found in the filter
strip (R10) does not appear at this core size.

The run times are given in the following table.

==================  ========
Stage               Time
==================  ========
Synthesis           94 s
Floorplan           7 s
Power grid          8 s
Placement           823 s
``make place``      15 min 47 s
==================  ========

Global placement took 712 s of the placement stage. A repeat of the whole
flow in a separate build folder gave the same cells, slack and region
densities, in 14 min 4 s.

3. Checks
=========

The flow stopped on none of its own checks: every SDC query matched,
``check_setup`` was clean, the macros were legal and both supplies passed
``check_power_grid`` with every cell placed. ``scripts/check_floorplan.py``
passed on the placed database:

.. code-block:: text

   PASS  utilization            53.8% (cells 13699 um2, macros 3979 um2)
   PASS  aspect                 229.39 x 143.37 um, 1.600:1
   PASS  keep-out cells         0 cells or rows inside
   PASS  keep-out supply        0 shapes below M5
   PASS  pin sides              0 misplaced
   PASS  macros                 6 macros, pins west
   PASS  scan chains            lengths 1529 1529 1529 1530 1529 1529 1530 72

The same script was run on a copy of this database with one macro turned to
R180, one flop moved into the keep-out, one scan input cut, an M2 supply
shape added in the keep-out and a second shape of the ``clk`` pin on M5 at
the south edge. It failed, as it must:

.. code-block:: text

   FAIL  keep-out cells         1 cells or rows inside, first _094938_
   FAIL  keep-out supply        1 shapes below M5, first VDD M2
   FAIL  pin sides              1 misplaced, first clk on M5 ['west', 'south']
   FAIL  macros                 u_capture.g_buffer\[0\].u_basis.u_macro R180, ...
   FAIL  scan chains            lengths 1529 1529 910 1530 1529 1529 1530 72; chain 2 forks or breaks after 910 flops; ...

On the power grid database, before placement and scan, it failed on
utilization (51.7%) and on the unstitched chains. A missing database fails
it too.

The flow's own stops were each seen once while the scripts were written, on
a small netlist with the same ports, register port and macros: an SDC with a
misspelt synchronizer pin stopped on ``get_pins ... matches nothing``, a bank
moved into the keep-out on ``enters the keep-out``, an overlapping bank on
MPL-0041, the grid check over unplaced tie cells on PSM-0069, and a clock
gate with its enable tied high on ``check_setup`` (unconstrained endpoints).

``signoff run signoff/pimc.toml --early build/pimc/place.odb`` gave SIGNOFF
PARTIAL with lock, placement (taps), exceptions, constrained and sdc passed
in both modes.

4. Open
=======

The clock tree, hold repair, routing and every figure after them are not
run. The shift mode is timed only by sign-off. The SRAMs have a typical view
only, so every figure on a path through them is an estimate. The crossings
check passed once, run with the same entries on an earlier placement that
had a stand-in rotation array, but it was not run on this database.
