=========================
Synthesis of the full RTL
=========================

The full RTL (``ROT_CELLS`` at its default of 2) is synthesized by
``make synth`` with Yosys, LVT cells at SS and no adder map. The units stay
separate modules until mapping, so the hierarchical count below is taken
before the netlist is flattened (``build/pimc/reports/synth_units.txt``).
The figures are those of the reference placement run. Synthesis took 94 s,
and two repeats gave the same netlist, byte for byte.

.. code-block:: text

       97480 1.69E+04 pimc
       21387 2.72E+03 pimc_product$pimc.u_product
       16494  2033.72   pimc_rsqrt$pimc.u_rotation_array.u_rsqrt
       10777 3.14E+03   DFFHQNx1_ASAP7_75t_L
        5671  413.416   BUFx2_ASAP7_75t_L

The cell count of each unit is given in the following table against the
architecture's estimate. Each figure includes the unit's clock gates and
synchronizers, the buffers that ABC inserts and the inverters on the flops'
QN outputs. The six macros are not counted.

===============================  ========  ===========
Unit                             Planned   Synthesized
===============================  ========  ===========
Input stage (u_input)            5,500     6,611
Product array (u_product)        10,000    21,387
Estimate filter (u_filter)       7,000     13,151
Capture unit (u_capture)         1,000     1,842
Rotation cell 0                  9,000     17,359
Rotation cell 1                  9,000     17,574
Reciprocal square root           3,000     16,494
Sequencer and array glue         4,000     1,508
Register port and resets         3,000     1,338
Top level                                  210
Total                            51,500    97,474
===============================  ========  ===========

The netlist holds 10,777 flops (all ``DFFHQNx1``), 195 clock gates, 5,671
``BUFx2`` and 7,526 ``INVx1``. The standard-cell area is 12,918 um² before
scan and 13,785 um² with every flop counted as its scan twin, which is
0.141 um² a cell. With 3,979 um² of macros, the floorplan sizes the core to
229.39 x 143.37 um for 54%.

The design is nearly twice the planned size. The product array, the filter,
both rotation cells and above all the reciprocal square root (five times its
estimate) account for the difference. Two rotation cells already exceed the
50,000 cells that ``ROT_CELLS`` was to be chosen for, so the default of 2
stands. The count is within the 1.5 times 100,000 cells that sign-off allows
for the synthesized netlist, but the core is 25% larger on each side than the
plan's 184 x 115 um.

The first synthesis of the full RTL, an hour earlier, gave 97,817 cells. An
intermediate run gave 96,905 from RTL files with the same dates as this one,
and the cause of that difference was not found.
