====================================
Workload power on the placed netlist
====================================

This is the first power estimate of the three bench workloads, made on the
reference placement (run 7, 94,946 standard cells) at TT with the LVT
libraries, placement parasitics and ideal clocks. It checks the two ratios
that the specification sets in its section Power: idle at most 15% and
partial load at most 45% of full-load standard-cell power. Both pass, idle at
1.5% and partial load at 21.6%.

1. Method
=========

The testbench runs ``full_load``, ``partial_load`` and ``idle`` under the
wrapper ``tb/power/pimc_power_top.sv``, which traces the block only inside a
window given in received samples. Every window lies between two register
pauses, so that no pause without traffic dilutes the figure. The windows are
given in the following table.

==============  ===========  ======  ==============================================
Workload        Samples      Cycles  State in the window
==============  ===========  ======  ==============================================
full_load       803..1536    9,309   one period of 734 slots between activations
partial_load    803..1499    9,148   weights of the first block active, ADAPT_EN 0
idle            822..1499    8,920   both carriers zero since sample 792, CONTROL 3
==============  ===========  ======  ==============================================

Every bench run in the table passed (``BENCH PASS``).
``scripts/power_workloads.py`` converts each trace into a toggle rate and a
duty per RTL bit and annotates the netlist in OpenROAD. A flop is found by
its instance name, which is the RTL bit name with a ``_reg`` suffix, and its
QN pin gets the trace rate with the inverted duty. A net that kept its RTL
name gets the trace activity on its driver, which covers the gated clocks at
the clock gate outputs. Input ports are annotated directly. OpenSTA
propagates activity into the combinational logic through the Liberty
functions.

The annotated share is given in the following table. It is the same for all
three workloads.

==================================  ==================  =======
Object                              Annotated           Share
==================================  ==================  =======
Clock gate outputs (gated clocks)   195 of 195          100%
Flop outputs                        10,579 of 10,777    98.2%
Input ports                         152 of 152          100%
Other cell outputs with RTL names   4,358               n/a
Pins, all (OpenSTA count)           15,281 of 342,091   4.5%
==================================  ==================  =======

The combinational logic between the flops, including every multiplier and
adder tree, is propagated. An RTL trace on a gate netlist has no glitches,
and the propagation ignores the correlation between nets, so the absolute
figures are estimates. The ratios rest mainly on the gated clocks and the
flop outputs, which are annotated almost in full.

2. Results
==========

The standard-cell power of each workload is given in the following table.
Macros are excluded from the standard-cell figure and shown separately.

==============  ===========  ==========  ===========  ===========  ===========
Workload        Sequential   Clock       Combin.      Cells        Macros
==============  ===========  ==========  ===========  ===========  ===========
full_load       10.918 mW    0.492 mW    109.053 mW   120.460 mW   11.849 mW
partial_load    2.465 mW     0.196 mW    23.388 mW    26.048 mW    0.773 mW
idle            0.223 mW     0.117 mW    1.427 mW     1.767 mW     8.450 mW
==============  ===========  ==========  ===========  ===========  ===========

The script prints the following lines and exits with status 0:

.. code-block:: text

   workload          samples  cycles  cells mW  macros mW        drivers         flops     gates
   full_load       803..1536    9309   120.460     11.849    4553/94938   10579/10777  195/195
   partial_load    803..1499    9148    26.048      0.773    4553/94938   10579/10777  195/195
   idle            822..1499    8920     1.767      8.450    4553/94938   10579/10777  195/195
   partial_load   / full_load   21.6 %   limit   45 %   PASS
   idle           / full_load    1.5 %   limit   15 %   PASS

3. Flop annotation
==================

The first version of the script found flops only through a named net behind
their QN inverter, which reached 2,115 flops. The other 8,662 took the
activity that OpenSTA propagates from their D pins, and that gave a
partial-load ratio of 51.0%, over the limit. Propagation from the D pins
overestimated the registers of the filter and the product array and
underestimated those of the rotation array. Every flop instance keeps its
RTL bit name, so the flops were then matched by instance name. The figures before
and after are given in the following table.

==========================  ===============  ===============
Figure                      Flops by net     Flops by name
==========================  ===============  ===============
Flops annotated             2,115            10,579
full_load                   89.295 mW        120.460 mW
partial_load                45.505 mW        26.048 mW
idle                        1.860 mW         1.767 mW
partial_load / full_load    51.0% (FAIL)     21.6% (PASS)
idle / full_load            2.1% (PASS)      1.5% (PASS)
==========================  ===============  ===============

Without any trace, OpenSTA's default activity gives about 327 mW of
standard-cell power for the same netlist. That figure is not used.

4. Gated clocks
===============

The gated clocks explain the ratios. Their rates are given in the following
table in clock edges a cycle, where 2.0 is an ungated clock.

=================================  ==========  ============  =====
Gated clock                        full_load   partial_load  idle
=================================  ==========  ============  =====
``product_clk``                    1.58        1.52          0
``u_filter.product_clk``           1.89        1.82          0
``u_filter.accumulator_clk``       1.89        1.82          0
``u_rotation_array.array_clk``     1.45        0             0
``capture_clk``                    2.00        0             2.00
``filter_clk``                     2.00        2.00          2.00
=================================  ==========  ============  =====

In idle the product array, the filter datapath and the rotation array are
stopped. The unit-level gates of the filter (``filter_clk``) and of the
capture unit (``capture_clk``) stay open in idle, so the clock trunk to their
leaf gates keeps running once the tree is built. The full-load figure is low by the structure of the vectors. Each block
starts at the slot of an activation, and the weight read-back after that
activation stops the traffic while the array keeps rotating, so part of the
block is done before the window opens. The array clock is enabled in 72% of
the window, while a block takes about 8,500 of the 9,309 cycles of a period
(91%) in steady state. Both ratios are therefore somewhat pessimistic.

5. Clock tree
=============

The placed netlist has no clock tree, so the clock buffers are missing from
every figure. As a cross-check, the same traces were applied to the clock
tree database of the back-end trial (``cts.odb`` of an earlier placement,
105,248 cell outputs). The results are given in the following table.

==============  ===========  ===========  =========
Workload        Cells        Clock group  Ratio
==============  ===========  ===========  =========
full_load       123.603 mW   2.830 mW     100%
partial_load    27.460 mW    1.439 mW     22.2%
idle            2.644 mW     0.971 mW     2.1%
==============  ===========  ===========  =========

Three clock gates of that database were not found by their RTL names and
were not annotated. The clock group grows by 2.3 mW at full load and by
0.9 mW at idle, and both ratios move by less than one point.

6. Checks of the script
=======================

The script was run on three bad inputs, and each run failed with exit
status 1:

- The idle trace removed from the build folder gives ``FAIL no trace
  .../idle.vcd``.
- The idle window set to samples 80..791, where the carriers are still
  active and the first block is in rotation, gives 116.890 mW and
  ``idle / full_load 97.0 % limit 15 % FAIL``.
- The idle trace with its ``dut`` scope renamed gives ``FAIL idle: trace
  activity on only 0 of 195 gates``. The script refuses a workload in which
  fewer than 90% of the clock gates or of the flops carry trace activity.

7. Not covered
==============

The following were not run: power on the routed database with extracted
parasitics, a gate-level simulation for the propagated logic (the kit ships
cell models for RVT only), and a full-load window without a register pause
inside a block, which needs vectors that the bench does not have. The SRAMs
have a typical view only, so the macro figures are estimates. They do not
enter the ratios.

8. Commands
===========

The figures above come from these commands, run from the repository root:

.. code-block:: text

   /usr/bin/python3 scripts/power_workloads.py
   /usr/bin/python3 scripts/power_workloads.py --reuse --odb build/backend/cts.odb --build build/power/cts
   /usr/bin/python3 scripts/power_workloads.py --build build/power/bad_window --window idle=80:791
