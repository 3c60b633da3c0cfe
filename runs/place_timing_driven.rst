=====================================
Timing-driven global placement
=====================================

Global placement takes most of the placement stage. The first netlist of the
full design (97,817 cells after synthesis) was placed twice from the same
power grid database: once with ``global_placement -timing_driven
-routability_driven`` as ``flow/place.tcl`` has it, and once with
``-routability_driven`` alone. Everything after global placement (scan
stitching, ``repair_design``, detailed placement and the SS timing report
with placement parasitics and ideal clocks) was the same.

In timing-driven mode the placer runs ``repair_design`` at two overflow
points and then rebuffers the whole netlist, which is where the time goes:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 95.353 um^2 (+0.64%)
       final |     +0.5% |    5808 |     6870 |         0
   [INFO GPL-1014] Final placement area: 15003.62 (+1.46%)

The results are given in the following table. Violating endpoints are
counted at the end of the placement stage.

==============================  ==============  ===============
Figure                          timing-driven   routability only
==============================  ==============  ===============
Global placement                949 s           99 s
Placement stage                 1,116 s         256 s
Setup WNS at SS                 -560.1 ps       -633.6 ps
Setup TNS at SS                 -17,350.5 ps    -44,006.2 ps
Violating endpoints             150             311
Filter WNS                      -156.3 ps       -410.7 ps
Product array WNS               -16.1 ps        -168.4 ps
Hold WNS (ideal clocks)         +20.0 ps        +20.0 ps
==============================  ==============  ===============

Timing-driven placement more than halves the TNS and brings the filter and
the product array near closure, so it stays. It costs about 14 minutes, which
puts the flow through placement at about 21 minutes with synthesis, just
over the 20 minutes that CI aims at.

A third attempt with ``-keep_resize_below_overflow 0`` (virtual repair) was
stopped after 16 minutes in global placement, since the rebuffering still ran
in each timing-driven iteration and no time was saved. It gave no figures.
