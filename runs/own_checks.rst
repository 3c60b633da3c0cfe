=====================================
Own checks on the finished layout
=====================================

``make signoff`` runs the project's own scripts for the targets that the
sign-off command does not measure, beside the command itself. This record
gives the rules that were added for the finished layout and the bad inputs
on which each script was seen to fail. The scan shift, four-state and
workload power scripts are covered in ``dft_checks.rst`` and
``power_placed.rst``, and the placed-database rules of
``check_floorplan.py`` in ``place_full.rst``.

1. Floorplan and cell rules
===========================

``scripts/check_floorplan.py`` takes ``--final`` for the finished
database. Utilization is then printed and not judged, because the 52% to
58% window holds the starting utilization of the placed database, and the
finished one carries the clock tree and the hold buffers. Fill and decap
cells are left out of the figure in both modes. Two rules were added:

- ``slvt share``: at most 28.0% of the standard cells (no macro, fill, tap,
  endcap or decap) are SLVT, on both databases.
- ``keep-out wires`` (``--final`` only): no wire segment, via landing or
  router patch on M1 to M4 overlaps the keep-out square. A routed database
  without any signal wire fails this rule.

The router's patches are read from the wire words directly, because the
Python interface of this OpenROAD build has no call that returns them.
Over the 105,805 routed nets of the back-end trial database (run 8), the
segment and via boxes that the script builds matched the shapes of
``dbWirePathItr`` exactly (749,644 segments and 1,008,244 vias).

On that database, the new rules gave the following lines.

.. code-block:: text

   INFO  utilization            56.9% (cells 14720 um2, macros 3979 um2), not judged on the finished layout
   PASS  slvt share             0.09% (99 of 105291 standard cells, limit 28.0% or 29481 cells)
   PASS  keep-out wires         0 shapes below M5 in 105805 routed nets

Faults were planted in copies of the trial's finished database and of the
placed database of run 7 by a scratch OpenROAD script, and the check was
run on each copy. The results are given in the following table. Every
rule that the table does not name passed.

==========================================  ==========  ==============================================================  ====
Fault                                       Database    Output                                                          Exit
==========================================  ==========  ==============================================================  ====
M3 wire segment in the keep-out             finished    ``FAIL keep-out wires 1 shapes below M5``                       1
M2 wire end whose patch reaches the square  finished    ``FAIL keep-out wires 1 shapes below M5``                       1
VIA45 5 nm west of the square               finished    ``FAIL keep-out wires``, first shape on M4                      1
VIA56 at the same place (control)           finished    ``PASS keep-out wires``                                         0
30,000 cells swapped to SLVT                finished    ``FAIL slvt share 28.59% (30099 of 105291)``                    1
26,585 cells swapped to SLVT                placed      ``FAIL slvt share 28.00% (26585 of 94946)``                     1
26,584 cells swapped to SLVT (boundary)     placed      ``PASS slvt share 28.00% (26584 of 94946)``                     0
``out_i[0]`` moved to the west edge         placed      ``FAIL pin sides 1 misplaced``                                  1
One cell moved into the keep-out            placed      ``FAIL keep-out cells 1 cells or rows inside``                  1
Keep-out blockage and obstructions removed  placed      ``FAIL keep-out blockage``, ``FAIL keep-out routing``           1
==========================================  ==========  ==============================================================  ====

Run with ``--final`` on the placed database, which has no wires, the check
failed with ``no routed signal or clock net``, as it must.

2. Clock gating share
=====================

``scripts/check_gating.py`` counts the flops of the synthesized netlist
whose clock pin is on a clock gate's output. On the netlist of run 7 it
printed the following line.

.. code-block:: text

   PASS 10758 of 10777 flops behind 195 clock gates, 99.8% (minimum 90%)

Two bad netlists were made from it with a text edit. With the output nets
of three gates in four renamed, so that their flops hang on no gate, it
failed with ``FAIL 2293 of 10777 flops behind 195 clock gates, 21.3%``.
With every clock gate renamed to an unknown cell, it failed with
``FAIL no flops or no clock gates found``. Both exited with 1.

3. Clock report
===============

``scripts/clock_report.tcl`` reads the finished database with its SPEF at
SS, TT and FF, and gives the latency, skew and worst tree pin slew of each
clock in both modes. It fails on an SDC clock path slew limit that a pin
exceeds, on a latency report that it cannot read, and on a database without
clock tree pins. The SDC sets no clock path slew limit, so the first rule
does not bind today. Run on the clock tree database of run 9 with a missing
SPEF, it stopped with ``cannot read file build/clockcheck/missing.spef``,
and with a missing database with ``ORD-0007``, both with exit 1.

4. Clock tree targets
=====================

The clock report now also judges the targets of the specification's clock
tree section: slew at every tree pin (65 ps at SS, 60 ps at TT), skew (250
and 190 ps) and largest latency (700 and 540 ps) of each clock, and every
port register of ``clk`` within 40 ps of their mean arrival at SS, TT and
FF in the functional mode. Run on run 11's finished layout with its SPEF,
with the first targets of 60 and 55 ps of slew, it failed with 27 misses
and exit 1, among them:

.. code-block:: text

   func ss u_rotation_array.u_sequencer.block_time[0]_reg/CLK slew 73.18 ps above the target of 60.0 ps
   func ss u_filter.out_valid_reg: 74.0 ps from the mean of the port registers, window 40.0 ps
   func ff u_filter.out_valid_reg: 42.2 ps from the mean of the port registers, window 40.0 ps

On run 14's tree with placement parasitics it failed with 76 misses before
the slew step was corrected, and passed after it (``closure.rst``). The
targets of release 1.1 are 100 and 76 ps of skew and 450 and 342 ps of
latency at SS and TT. Run 20 missed them, and the tree pin slew targets,
with six lines and exit 1, and run 21 missed the skew and latency targets
with four (``clock_tree.rst``, section 4).

5. Outline, abstract and scan chains
====================================

``scripts/check_floorplan.py`` holds the die, not the core, at 1.6:1 within
one site. On run 11's die (233.712 x 147.69 um) it failed with the width
2.592 um short of 1.6 times the height, and it passed on run 14's placed
database. With ``--final`` it reads the hand-off LEF. Run 11's LEF from
the bloated abstract failed with 10 of 78 shapes in the keep-out, as did
copies with an M4 obstruction or an M3 port of ``out_valid`` added there, a
copy without the VSS pin, a copy with a changed SIZE, a copy with an
unparsed VIA line and a missing file. The reshaped LEF of run 11 passed.

``scripts/scan_chains.py`` writes the chain description from the scan
netlist. It stopped with exit 1 and no file on a netlist with a scan input
cut, with a scan enable on ``rst_n``, with a clock pin on ``reg_clk`` in a
``clk`` chain, with a scan flop on no chain and on a missing netlist. Its
order and lengths equal those that ``scripts/scan_shift.py`` traced and
shifted on run 11. The inversion bits of each flop were not simulated, and
no ATPG tool has read the file.

``scripts/power_report.py`` stopped with exit 1 on a missing SPEF, without
a SPEF, on an analysis with every register port cell renamed, on one
register's power raised by 1 mW, which broke the sum against
``report_power``, and on a truncated line.

6. Power-only mutants
=====================

Three mutants of the sign-off command's mutant check (numbers 20, 22 and
94 of run 16's list) survive because they raise only a clock or memory
enable. Each one was read against the RTL, and none changes a port output
in any cycle, as the following table gives.

======  ===============================================  ==================================================================
Mutant  Change                                           Effect
======  ===============================================  ==================================================================
20      ``slot_cancel`` stuck at 1 in the filter's       The accumulator gate opens in slot cycle 6 of the (at most
        ``slot_live``                                    three) slots after CANCEL_EN is cleared whose older taps are
                                                         still live. Such a slot issues no term and ``product_valid``
                                                         is low in cycle 6, so the accumulator loads zero and the
                                                         output is still the received sample.
22      ``rst | cancel | issue_valid`` stuck at 1 in     Cell 0's issue pipeline, operand select and cl registers are
        cell 0's ``control_enable``                      clocked in every cycle of the array clock, which runs during
                                                         a block and an initialization. With no step in flight every
                                                         valid bit in them stays low, and each data register is
                                                         loaded in the same cycle as its valid bit, so no bank,
                                                         hand-off, weight or reciprocal request changes.
94      ``|tap_live`` stuck at 1 in the capture unit's   A slot that could start a block but has zero terms and no
        ``write_slot``                                   live pair writes words 0 to 3 of the empty 256x128 and word
                                                         0 of its 256x32. The buffer stays empty, and the slot that
                                                         later starts a block in it writes the same words first, so
                                                         the rotation array never reads them.
======  ===============================================  ==================================================================

The unit benches, which can look inside the design, now judge these
enables with the rules in the following table. The block specification
states the filter rule for idle slots (section 3.5) but not the others.
They follow from its power section (section 8), because the registers
behind these enables serve no purpose in those cycles. A slot with
CANCEL_EN 0 issues no term (section 3.3), a slot whose twelve terms are all
zero cannot start a block (section 4.2), and a cell without a step in
flight has nothing in its pipeline.

===========================  ======================================================================
Bench                        Rule
===========================  ======================================================================
``pimc_datapath_tb``         The filter's accumulator gate is low in slot cycle 6 of every slot
                             with CANCEL_EN 0 and of every idle slot without a live pair.
``pimc_datapath_tb``         An idle slot without a live pair that does not continue a block being
                             filled writes neither capture memory.
``pimc_rotation_array_tb``   While the array clock runs, each cell's control clock is stopped in
                             every cycle more than six cycles after the cell's last step, restart
                             or reset (PARAM_A holds the pipeline for six).
===========================  ======================================================================

The idle flag of a slot is taken from the vectors. A slot with a live pair
is left out of the idle rules, because its newest terms are known only in
slot cycle 13. By the RTL, a pair of nonzero samples whose terms round to
zero therefore still clocks the filter and writes the capture memory, but
the vectors contain no such pair.

Each mutant was applied by a text edit of its line in a copy of the RTL
(for 22 in cell 0 only, by a condition on the ``CELL`` parameter), and the
bench was built from the copy with the Verilator command of ``make
check-units``. The real RTL was judged by ``make check-units THREADS=3``.
The results are given in the following table.

======  ===========================================================================  ====  =====================================
Mutant  Output on the mutated copy                                                   Exit  Real RTL
======  ===========================================================================  ====  =====================================
20      ``FAIL: filter accumulator clocked in the slot of sample 330 with            1     PASS, 20 slots with CANCEL_EN 0
        CANCEL_EN 0``, and samples 331 and 332 (main case)                                 judged
22      ``FAIL cell 0 control clock running at cycle 30, quiet for 7 cycles``        1     PASS, cell 0 stopped in 1,492
        (assertion, in the initialization after reset)                                     quiet cycles, cell 1 in 2,348
94      ``FAIL: capture memory written in the idle slot of sample 68, outside a      1     PASS, 32 (main) and 17 (late) idle
        block``, 10 slots in the main case and 12 in the late case                         slots outside a block judged
======  ===========================================================================  ====  =====================================

The late case has no slot with CANCEL_EN 0, so it passed on the copy of
20. Every other check of the benches passed on the three copies, and with
the new assertion removed the copy of 22 gave the same weights, factor
words and BLOCK_CYCLES as the RTL. The guards against a silent skip were
seen to fail as well. With the gating records after cycle 3,000 dropped,
the datapath bench failed with ``FAIL: no gating record for output 160
(sample 160)`` and exit 1. With the step window set to 100,000 cycles, the
rotation array bench printed ``FAIL cell 0 was never quiet while the array
clock ran``, which fails ``make check-units``, although that bench then
exited with 0 on every FAIL line (section 7).

The sign-off command's mutant check still counts the three as survivors,
because its benches see only the ports. It was not run again.

7. Exit status of the rotation array bench
==========================================

``pimc_rotation_array_tb`` now ends every run in one task, which prints the
quiet cycles of each cell and then either the PASS line with ``$finish``
(exit 0) or ``$fatal`` with the error count (exit 1). The vector file
check, the two wait timeouts and the watchdog count an error and end there
at once, and the per-set checks at the end of the sequence. The control
clock assertion counts an error as well, although Verilator already stops
at its first ``$error`` with exit 1. The quiet check was moved out of the
final block ahead of the PASS line, because a final block runs after
``$finish`` and cannot change the exit status.

The check was shown on a copy of ``rtl/`` in which line 256 of
``pimc_sequencer.sv`` was changed from ``16'(block_time) + 16'd1`` to
``16'(block_time) + 16'd2``. The bench was built from the copy with the
Verilator command of ``make check-units`` (``-j 4``) and run without
arguments. It gave the following lines.

.. code-block:: text

   FAIL set 0: BLOCK_CYCLES 8459, measured 8458
   [48626000] %Fatal: pimc_rotation_array_tb.sv:449: Assertion failed in pimc_rotation_array_tb.finish_run: FAIL rotation array, 4 errors

The results are given in the following table.

==========================================  =============================================================  ====
Run                                         Output                                                         Exit
==========================================  =============================================================  ====
Copy with BLOCK_CYCLES one high             The lines above, with the same FAIL line for sets 1 to 3       1
Real RTL, ``+cases=tests/cases/missing``    ``FAIL vector files in tests/cases/missing are missing``,      1
                                            both cells never quiet, ``FAIL rotation array, 3 errors``
Real RTL                                    ``PASS rotation array, 4 activations, ROT_CELLS 2``            0
==========================================  =============================================================  ====

``make check-units THREADS=4`` passed on the real RTL, with cell 0 stopped
in 1,492 quiet cycles and cell 1 in 2,348. The watchdog, the two wait
timeouts and the assertion were not made to fire on the new bench.

8. ECO rounds after an access retry
===================================

A round of the ECO that has to route again past a pin without access point
leaves ``eco_retry.txt``. The eco rule of ``flow/backend.mk`` then moves
the result to ``eco_round1.odb``, extracts it in a session of its own and
runs ``flow/eco.tcl`` on it with the same 10 ps hold margin at SS and FF
and the slew and capacitance repair, for at most three rounds. The stage
fails if the third round still had to route again.

The rule was run by make from the checkout on a copy of run 16's routed
database (``/var/cache/pimc-ecoretry/pimc``, with ``-o`` on
``route.odb``), at 4 threads and 8 for detailed routing. The first
detailed route of rounds 1 and 2 stopped on the same pin as in runs 15 to
17, and round 3 routed at the first attempt.

.. code-block:: text

   [ERROR DRT-1231] Pin u_rotation_array.g_cell\[0\].u_cell.cl\[14\]_reg/SE does not have access point
   eco: u_rotation_array.g_cell\[0\].u_cell.cl\[14\]_reg/SE has no access point, attempt 1, its instance's nets are routed again

The rounds are given in the following table. The figures before a round
are those of its own extraction, which are also the figures after the
round before. Those after round 3 come from a separate session on an
extraction of ``eco.odb``, which gave round 3's own figures when run on
``eco_round2.odb``. Hold WNS is the worse of SS and FF, and every worst
hold path was at FF.

=====  ===========  ============  ==========  ============  ======================================  =====  ======
Round  Hold before  Slew and cap  Hold after  Slew and cap  Repair                                  Retry  Time
                    before                    after
=====  ===========  ============  ==========  ============  ======================================  =====  ======
1      -1.1 ps      42            7.5 ps      0             585 instances (328 hold buffers, 8      1      2016 s
                                                            cluster buffers), 1,082 nets
2      7.5 ps       0             9.1 ps      0             100 instances (60 hold buffers), 192    1      2294 s
                                                            nets
3      9.1 ps       0             10.0 ps     0             36 instances (23 hold buffers), 67      0      1105 s
                                                            nets
=====  ===========  ============  ==========  ============  ======================================  =====  ======

Setup WNS at SS read 8.9, 19.2 and 27.3 ps before the three rounds and
27.3 ps after, and every detailed route ended with no violation. The make
target ran for 97 minutes, of which the ECO sessions took 5,415 s, and
detailed routing peaked at 18.2 GB.

Finishing and sign-off were not run on the result. The round limit and
the removal of ``eco.odb`` after a failed round were seen only with a
stand-in script in place of OpenROAD, because round 3 needed no retry. The
loss of rounds 1 and 2 was not split between the retry and the unextracted
nets of the repair. The pin failed at the first attempt of both large
rounds although its nets had been routed again in round 1, so the moved
neighbour may not be its only cause. ``flow/config.tcl`` and
``flow/backend.tcl`` of the checkout changed during the run. Their
differences at the end add clock tree, scan and hold repair settings that
the ECO does not read.

9. Not checked
==============

The decoder paths for junctions, shorts, virtual wires, non-default rule
widths and block vias were not exercised, because the trial database has
none of them.
