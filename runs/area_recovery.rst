.. ============================================================================
.. area_recovery.rst  Area recovery of release 2.0 by unit
.. ============================================================================

=============================
Area recovery of release 2.0
=============================

Release 1.2 synthesized to 97,233 cells and 12,968 um2 of standard cells
(run 26, below), and its die of 34,391 um2 is above release 2.0's bound of
31,000 um2. At 54% starting utilization that bound allows about 11,950 um2
of cells with scan flops, about 11,180 um2 before the scan swap. Each
change below was priced by a synthesis of the whole RTL with the unit
report (``scripts/unit_report.py`` on ``reports/synth_units.txt``), and the
netlist with every change was placed before the outline was taken.

1. Synthesis settings
=====================

Run 26 synthesized release 1.2's RTL, with the SRAM clock gates moved into
the wrappers, four times: with release 1.2's settings, with Yosys's
``booth`` on the multipliers that the RTL leaves to synthesis, with ABC's
``buffer`` step taken out of the mapping script, and with both. The unit
report is given in the following table, in cells and um2.

=====================  ===============  ===============  ===============  ===============
Unit                   Release 1.2      Booth            No ABC buffers   Both
=====================  ===============  ===============  ===============  ===============
Rotation cells (2)     34,933  4,840.7  35,006  4,846.6  32,745  4,681.5  32,823  4,687.7
Product array          21,132  2,693.3  19,639  2,539.2  20,100  2,618.0  18,610  2,464.0
Reciprocal sq. root    16,582  2,041.8  15,566  1,975.2  15,768  1,982.5  14,679  1,910.5
Estimate filter        13,151  1,730.0  11,875  1,608.0  12,437  1,678.3  11,205  1,559.7
Input stage             6,611  1,072.9   6,611  1,072.9   6,136  1,039.1   6,136  1,039.1
Capture unit            1,846    212.7   1,847    212.9   1,671    200.1   1,674    200.4
Sequencer, port, rest   2,978    377.1   2,978    377.1   2,713    357.4   2,713    357.4
Total                  97,233 12,967.5  93,522 12,630.7  91,576 12,556.6  87,846 12,218.6
=====================  ===============  ===============  ===============  ===============

Booth recoding saved 337 um2, less than the plan's 700, because the
rotation cells recode their own multipliers and the product array's and
the shared unit's squares are written as squarers, which ``booth`` leaves
alone. Leaving the buffering to placement saved 411 um2. Both together
saved 749 um2. Run 27 placed the netlist with both settings: setup met by
16.9 ps at SS with scan flops, OCV and uncertainty, and ideal clocks, so
neither setting costs placed timing.

2. RTL changes
==============

Each RTL change was priced on its own against its parent commit, with
release 1.2's settings, as the following table gives. The rest of the
netlist moved by up to 6 um2 between such runs.

=============================================  =====================  =====================
Change                                         Unit before            Unit after
=============================================  =====================  =====================
Product array: t3 by three multipliers, t5a    21,132 cells, 2,693.3  16,410 cells, 2,109.3
and t5b on one pair
Shared unit: H, Y1 and RN on one multiplier,   16,582 cells, 2,041.8  12,462 cells, 1,544.6
one operand every 6 cycles
Rotation cells: five multipliers a cell        34,933 cells, 4,840.7  34,528 cells, 4,746.6
=============================================  =====================  =====================

The five-multiplier cell saved less than a sixth of its multipliers,
because the two multipliers that take a pre-added 21-bit operand need an
eleventh Booth digit, and the stored parameter sums need their own adders
and write paths. It is kept because the die bound needs it (section 3).

3. Release 2.0
==============

Run 28 placed the netlist with the product array's and the shared unit's
changes and both settings: 80,075 cells, 11,213.8 um2, a die of 222.91 x
139.32 um (31,055.8 um2), 56 um2 above the bound. Its placement missed
setup by 65.5 ps in the shared unit, where the operand select from the
valid chain sat in front of the multiplier's partial products. The shared
multiplier then got operand registers of its own, loaded in the cycle
before each use, and a three-way split of its signed operand (49.4 um2),
and the rotation cells took five multipliers each. Run 29 placed that
netlist, which gives the outline of release 2.0. Its unit report is given
against release 1.2's in the following table, in cells and um2.

=====================  ===============  ===============
Unit                   Release 1.2      Release 2.0
=====================  ===============  ===============
Rotation cells (2)     34,933  4,840.7  32,470  4,591.9
Product array          21,132  2,693.3  14,157  1,910.0
Reciprocal sq. root    16,582  2,041.8  11,858  1,505.3
Estimate filter        13,151  1,730.0  11,101  1,552.7
Input stage             6,611  1,072.9   6,136  1,039.1
Capture unit            1,846    212.7   1,674    200.4
Sequencer, port, rest   2,978    377.1   2,723    358.1
Total                  97,233 12,967.5  80,119 11,157.5
=====================  ===============  ===============

The floorplan of run 29 gives the outline in the following table.

==================================  ================  ================
Figure                              Release 1.2       Release 2.0
==================================  ================  ================
Cell area with scan flops (um2)     13,737            11,909.0
Macro area (um2)                    3,979.4           3,979.4
Core (um)                           230.26 x 142.29   218.16 x 134.73
Die (um)                            234.576 x 146.61  222.48 x 139.05
Die area (um2)                      34,391            30,935.8
Starting utilization                53.8%             54.1%
Keep-out side at the die corner     30.78 um          27.81 um
==================================  ================  ================

Placed timing at SS, with scan flops, clock gates, 5% OCV and 40 ps of
uncertainty and ideal clocks, is given in the following table.

====  ======================================  ========  =========  ======
Run   Netlist                                 WNS (ps)  TNS (ps)   Hold
====  ======================================  ========  =========  ======
27    release 1.2's RTL, 2.0 settings         +16.9     0.0        +19.5
28    product array and shared unit           -65.5     -795.1     +19.6
29    release 2.0                             -51.6     -335.7     +19.7
====  ======================================  ========  =========  ======

Run 29 misses by 51.6 ps on 14 endpoints, in the shared unit's multiplier
(``operand_b[20]_reg`` to ``product_high[27]_reg``) and in the filter's
term pre-addition (``u_input.slot_stage[3]_reg`` to
``u_filter.term_sum[17]_reg``), within the 62.5 ps (5% of the period) that
the plan allows before the clock tree, and left to the timing repair after
it. The same RTL without the rotation cells' change placed at +28.2 ps, so
about 20 to 40 ps of these figures is placement's own variation.
