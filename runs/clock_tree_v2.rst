.. ============================================================================
.. clock_tree_v2.rst  Clock tree builds of release 2.0
.. ============================================================================

==============================
Clock tree of release 2.0
==============================

Release 2.0 keeps a clock gate at every SRAM clock pin in the RTL, and its
clock tree was rebuilt on the seeded release 2.0 placement (87,840 cells
synthesized, 91,174 placed). Each build below is ``make cts THREADS=4``,
which reran the clock tree stage alone, judged on the tree stage's database
with placement estimates by ``scripts/clock_report.tcl``, by
``scripts/clock_analysis.tcl`` on the tree before timing repair, and by the
stage's repair log. The routed targets of the specification (section 7.2)
do not apply to these estimates, and the clock report prints its misses
against them all the same.

1. Cause
========

Build 0 ran release 1.1's unchanged tree scripts. They take every SRAM clock
pin off the tree and give each macro one buffer, fed from the first pin in
the order clk, wclk, rclk. For a 64x64 that root is the write gate's output,
so both pins were clocked from the write gate and the read gate drove
nothing, as the tree stage's log shows.

.. code-block:: text

   u_rotation_array.g_cell\[0\].u_cell.u_bank.u_macro   u_rotation_array.g_cell\[0\].u_cell.u_bank.u_write_gate.gated_clk
   u_rotation_array.g_cell\[1\].u_cell.u_bank.u_macro   u_rotation_array.g_cell\[1\].u_cell.u_bank.u_write_gate.gated_clk

Its deepest register, in a rotation cell, sat 13 cells from the port at
456 ps: the port's BUFx24, two repeaters, the array gate, the tree
builder's BUFx12 root behind the ICGx1, two H-tree levels, a slew repeater,
the product gate, another root, one level, a repeater and the leaf. The
latency make-up gave 85 ps of its mean to slew repeaters and 152 ps to the
builder's levels.

2. Builds
=========

Build 1 gave every gate's output net a clustered trunk of its own, with the
unit gates as ICGx8DC and the leaf gates as ICGx5, and left the macro gates
on their pins. It was 54 ps later than build 0. The array gate had been
moved between its sequencer and its rotation cells, 152 um apart, and read
69 ps, so the slew repair put a buffer and a repeater behind it. Its trunk,
where each level admitted the items no deeper than itself, stacked BUFx24
levels with two or three sinks each, and eight BUFx24 nets of its 36 fF
and 90 um limits read 38 to 42 ps and took repeaters.

Build 2 replaced the fixed limits by a slew estimate fitted on build 1's
nets (within 1.5 ps for the buffers), left what the gate cannot take to a
BUFx24 beside it, and hung the macro gates as deep as their deepest
sibling. The slew repair then added 15 repeaters instead of 35, but the
target was still 455.6 ps: the result gate of a rotation cell had five
trunk levels above it, three of them BUFx12 with two sinks in a zigzag,
and single registers that padding had given a chain of their own ended up
to 25 ps past the target. A trial on the same placement with BUFx24 above
the register leaves took two more levels and was not built.

Build 3 put the slew repair's repeaters in chains with wires of at most
60 um, and allowed padding only at gate and buffer inputs, with the SRAM
chains rounded to the nearest pad. The skew fell by 19 ps and the latency
by 9 ps. Build 4 gave each macro gate one BUFx24 at its pin, because the
ICGx8DC read 44 ps there once padding had slowed its input, and counted the
last pad of a chain at its real load, since a BUFx4 into an ICGx8DC took
35 to 38 ps against 26. Build 4 is the committed tree.

The builds are given in the following table, at SS / TT on placement
estimates in the functional mode. Hold buffers are those of the stage's
repair (release 1.2's tree stage: 1,054), and the slack is the stage's
summary after repair.

=====  ===============  ===============  =============  ===========  ======  ==========
Build  Latency (ps)     Skew (ps)        Tree pin       Port window  Hold    Setup /
                                         slew (ps)      (ps)         bufs    hold (ps)
=====  ===============  ===============  =============  ===========  ======  ==========
0      468.9 / 352.5    138.4 / 102.1    43.0 / 32.8    20.7 / 18.3  594     +7.7 / +10.0
1      522.6 / 400.0    163.0 / 127.1    44.6 / 32.0    21.8 / 20.2  489     +6.9 / +9.8
2      481.2 / 356.7    138.8 / 95.8     44.4 / 36.9    21.3 / 10.9  480     +5.4 / +9.0
3      471.9 / 359.2    119.7 / 92.8     44.4 / 32.9    21.2 / 11.3  464     +5.3 / +9.0
4      473.3 / 353.7    123.3 / 87.2     36.3 / 32.9    14.2 / 13.2  393     +5.6 / +9.1
=====  ===============  ===============  =============  ===========  ======  ==========

Build 4 has 583 trunk buffers under the gates, 32 in the port trunks, 8 at
the SRAM pins, 15 from the slew repair and 128 pads, against 1,387 builder
buffers, 27 trunk, 61 slew, 6 SRAM, 47 outlier and 353 pad buffers in build
0. Its gates are 136 ICGx5 and 67 ICGx8DC (4 unit, 8 macro and 55 leaf
gates). The clock report of build 4 gave the following lines.

.. code-block:: text

   func ss clk: skew 123.31 ps above the target of 100.0 ps
   func ss clk: latency 473.26 ps above the target of 450.0 ps
   func tt clk: skew 87.18 ps above the target of 76.0 ps
   func tt clk: latency 353.69 ps above the target of 342.0 ps
   shift ss clk: latency 451.46 ps above the target of 450.0 ps

3. Misses
=========

The latency and the skew were not reduced, and the aims of about 400 ps and
80 ps at SS on estimates are missed. The deepest rotation cell register of
build 4 sits 12 cells from the port at 439 ps: the port's BUFx24 and three
repeaters over the 175 um to the array gate (152 ps), three trunk levels to
the product gate (142 ps) and three below it (145 ps). The skew is the
latest register at 473 ps late against the earliest capture SRAM pin at
350 ps early. With about 13% between early and late arrivals and the SRAM
lead of 40 ps, it cannot fall below about 0.13 times the latency and 35 ps
more, whatever the register spread.

Not run: routing, extraction and sign-off of any build, the power of the
new tree (its 67 ICGx8DC have 5.7 fF clock pins, 59 more than before), the
scan shift and power simulations of a netlist with ICGx5, and the
equivalence of the resized gates.
