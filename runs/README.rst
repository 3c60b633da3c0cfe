====
Runs
====

Each run of the flow that decided something has a record in this folder.
Timing is at SS. Until the clock tree is built the clocks are ideal, so the
hold figures only show that no path is broken. Figures on paths through the
SRAMs are estimates, because the macros have a typical view only.

The runs are given in the following table. Area is the standard-cell area
after the last stage reached, without macros. DRC is the router's marker
count. The sign-off DRC deck ran on runs 8 and 11 and found nothing outside
the rules that stock blocks break.

====  ============================  ==========  =========  ============  ========  =========  ===========  ===============================
Run   Netlist                       Stage       WNS (ps)   TNS (ps)      Hold      Overflow   Area (um²)   Record
====  ============================  ==========  =========  ============  ========  =========  ===========  ===============================
1     product array alone, map      synthesis   -167.6     -819.3        n/a       n/a        2,920        synth_adder_map.rst
2     product array alone, no map   synthesis   +43.2      0.0           n/a       n/a        2,440        synth_adder_map.rst
3     full RTL, 97,817 cells        placement   -560.1     -17,350.5     +20.0     n/a        13,872       place_timing_driven.rst
4     as 3, routability only        placement   -633.6     -44,006.2     +20.0     n/a        13,734       place_timing_driven.rst
5     full RTL, 97,327 cells        placement   -510.6     -17,197.2     +19.7     n/a        13,779
6     full RTL, 96,905 cells        placement   -522.5     -17,008.5     +19.9     n/a        13,771       place_scan_enable.rst, synth_abc_script.rst
7     full RTL, 97,480 cells        placement   +47.5      0.0           +20.0     n/a        13,699       place_full.rst, synth_full.rst, synth_abc_script.rst
8     earlier placement, 94,709     routed      +22.4      0.0           -6.1 FF   0, 1 DRC   14,717       backend_first.rst, signoff_trial.rst
9     full RTL, 97,480 cells        routed      +5.0       0.0           +9.7 FF   0, 0 DRC   14,715       backend_second.rst
10    full RTL, 97,480 cells        finished    +24.2      0.0           +0.5 SO   0, 0 DRC   14,728       backend_second.rst
11    full RTL, 97,480 cells        finished    +29.2      0.0           +8.1 FF   0, 0 DRC   14,772       backend_second.rst, signoff_full.rst
12    run 11 routed, ECO trial      stopped     n/a        n/a           n/a       n/a        n/a          backend_second.rst
13    run 11 routed, ECO trial      finished    +29.1      0.0           -11.0 FF  0, 0 DRC   14,772       backend_second.rst
14    no merged registers, 97,207   clock tree  +5.2       0.0           +9.9 FF   n/a        14,741       closure.rst
15    as 14, clean clone            finished    +3.4 SO    0.0           -0.3 SO   0, 0 DRC   14,849       closure.rst
16    15 routed, ECO cluster split  finished    +19.7 SO   0.0           -0.5 SO   0, 0 DRC   14,850       closure.rst
17    16 routed, SDC after SPEF     finished    +19.2 SO   0.0           +7.5 SO   0, 0 DRC   14,853       closure.rst
18    as 17, clean clone            finished    +26.2 SO   0.0           +9.0 SO   0, 0 DRC   14,852       closure.rst
19    18's netlist, tree trials     clock tree  +9.4       0.0           +10.0 FF  n/a        14,157       clock_tree.rst
20    release 1.1, clean clone      finished    +29.4 SO   0.0           +9.9 SO   0, 0 DRC   14,174       clock_tree.rst
21    20 placed, slew repeaters     finished    +33.7 SO   0.0           +9.3 SO   0, 0 DRC   14,220       clock_tree.rst
22    release 1.1, clean clone      finished    +33.7      0.0           +9.3 FF   0, 0 DRC   14,220       eco1.rst
23    21 finished, ECO 1 trial      finished    +33.7 SO   0.0           +9.8 SO   0, 0 DRC   14,225       eco1.rst
24    22 finished, ECO 1            finished    +33.6 SO   0.0           +9.7 SO   0, 0 DRC   14,233       eco1.rst
25    release 1.2, clean clone      finished    +33.6 SO   0.0           +9.7 SO   0, 0 DRC   14,233       eco1.rst
26    1.2 RTL, four settings        synthesis   n/a        n/a           n/a       n/a        12,219       area_recovery.rst
27    1.2 RTL, 2.0 settings         placement   +16.9      0.0           +19.5     n/a        13,330       area_recovery.rst
28    2.0 RTL without 5-mult cells  placement   -65.5      -795.1        +19.6     n/a        12,312       area_recovery.rst
29    release 2.0 RTL, 80,119       placement   -51.6      -335.7        +19.7     n/a        12,223       area_recovery.rst
30    27 placed, tree builds 0-4    clock tree  +5.6       0.0           +9.1 FF   n/a        13,640       clock_tree_v2.rst
31    29 placed, release 1.1 tree   routed      +6.0       0.0           +10.0 FF  0, 0 DRC   12,757       release_2_0.rst
32    release 2.0, clean clone      finished    +24.3 SO   0.0           +9.7 SO   0, 0 DRC   12,573       release_2_0.rst
33    3d36a77, clean clone          finished    +35.4 SO   0.0           +9.0 SO   0, 0 DRC   12,555       release_2_0.rst
34    7cb7dae, 33's stages          finished    +34.7 SO   0.0           +9.5 SO   0, 0 DRC   12,555       release_2_0.rst
35    0d54958, empty build          finished    +34.7      0.0           +9.1 FF   0, 0 DRC   12,555       shift_mode.rst
36    10fcc0a, clean clone          finished    +24.8 SO   0.0           +9.8 SO   0, 0 DRC   12,557       shift_mode.rst
37    b87c995, 36's stages          finished    +24.8 SO   0.0           +9.8 SO   0, 0 DRC   12,557       shift_mode.rst
====  ============================  ==========  =========  ============  ========  =========  ===========  ===============================

Run 9 is the first run with the fixed floorplan; its figures are those of
global route, because its routing stage stopped before writing the database.
Runs 10 and 11 went through the ECO and finishing. Their WNS and hold are
the flow's own extraction, except the hold of run 10 marked SO, which is
the sign-off command's (the flow read +3.7 ps at FF). Run 11 is the
reference layout, and ``make signoff`` judged it (``signoff_full.rst``).
Runs 12 and 13 were ECO trials on run 11's routed database that did not
enter the flow. Run 14 rebuilt the block from synthesis with the fixes of
``closure.rst`` and was judged at the clock tree, and run 15 is ``make
signoff`` of the same scripts from a clean clone with an empty build
folder; its WNS and hold are the sign-off command's (SO). Run 16 went on
from run 15's routed database with the ECO's cluster split, and run 17
from run 16's with the SDC read after the extraction. Run 18 is ``make
signoff`` from a clean clone with an empty build folder, and the first
SIGNOFF PASS. Run 19 is the set of clock tree trials on run 18's netlist
that led to release 1.1, each judged at the clock tree stage; its figures
are those of the trial that became the release tree. Run 20 is ``make
signoff`` from a clean clone with an empty build folder, and run 21 went on
from run 20's placement with the slew repair's repeaters grouped; run 21 is
release 1.1. Run 22 rebuilt release 1.1 from a clean clone with an empty
build folder, through finishing, and gave run 21's netlists byte for byte.
Run 23 was the trial of ECO 1 on run 21's finished database, run by hand,
whose gate outputs were left without wires, so its figures are not the
ECO's. Run 24 is ``make signoff`` of release 1.2 on run 22's frozen stages,
and run 25 the same from a clean clone with an empty build folder, which
gave both finished netlists byte for byte as runs 22 and 24.

Runs 26 to 29 are the synthesis and placement trials of release 2.0's
area recovery, timed with ideal clocks. Run 30 is the set of clock tree
builds of release 2.0 on run 27's placement, each judged at the clock tree
stage on estimates; its figures are those of build 4, which became the
release tree. Run 31 routed run 29's placement with release 1.1's tree
scripts, as a trial of routing on the smaller die. Runs 32 and 33 are
``make signoff`` from clean clones with empty build and home folders, and
their WNS and hold are the sign-off command's (SO). ``pimc_v2_place.png``
shows run 29's placement (``make picture``, with ``scripts/layout_picture.py`` in KLayout
batch mode), with the standard cells coloured by unit, the SRAMs dark and
the keep-out hatched.

Runs 35 to 37 time the scan shift mode through the clock gates. Run 35 is
``make finish`` of release 2.0 from an empty build folder, on which the new
shift SDC was first judged; its figures are the flow's own. Run 36 is
``make signoff`` from a clean clone with an empty build and home folder,
with the shift mode's hold repair in the clock tree stage, and run 37 the
same command on run 36's build folder after the pending list changed.
``pimc_layout.png`` shows run 36's finished layout, drawn the same way.

Runs 1 and 2 were timed without wires. Run 8 is the first back-end trial, from an earlier placement with the same ABC script (94,709 cells), timed with the flow's own extraction, not by sign-off; its area is the figure after the clock tree. Run 6 also had 10,973 slew violations
on the scan enable. Run 7 is the reference placement of the first netlist.
