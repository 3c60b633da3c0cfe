.. ============================================================================
.. eco1.rst  ECO 1, macro clock gating, runs 22 to 25
.. ============================================================================

==========================
ECO 1, macro clock gating
==========================

Release 1.2 gates each SRAM clock pin by its own access, as an ECO on the
routed database of release 1.1. This record gives the figures of release
1.1 that the ECO was measured against (run 22), the trial on run 21's
database (run 23), and the release runs (runs 24 and 25).

1. Release 1.1 rebuilt
======================

Run 22 is ``make finish`` of commit ``0929efc`` in a clean clone with an
empty build folder, at 4 threads and 8 for detailed routing, in 61 minutes.
The frozen flow's inputs at that commit equal those of release 1.1. Its
synthesized and final netlists are byte for byte those of run 21 (SHA-256
``7797b8b1`` and ``2705bbe7``), and its final summary reads as run 21's:
setup +33.7 ps at SS, hold +9.3 ps at FF, 98,558 cells.

The clock edges and accesses of each macro port in the power windows of the
three workloads were counted by the monitors of the macro clock test on a
gate-level simulation of that final netlist. The counts are given in the
following table as edges / reads / writes.

==========================  ===================  ==============  ==============
Macro, pin                  full_load            partial_load    idle
                            (9,309 cycles)       (9,148 cycles)  (8,920 cycles)
==========================  ===================  ==============  ==============
basis buffer 0, clk         9,309 / 0 / 252      0 / 0 / 0       8,920 / 0 / 0
received buffer 0, clk      9,309 / 0 / 63       0 / 0 / 0       8,920 / 0 / 0
basis buffer 1, clk         9,309 / 650 / 0      0 / 0 / 0       8,920 / 0 / 0
received buffer 1, clk      9,309 / 51 / 0       0 / 0 / 0       8,920 / 0 / 0
factor bank 0, rclk         6,744 / 2,804 / 0    0 / 0 / 0       0 / 0 / 0
factor bank 0, wclk         6,744 / 0 / 2,452    0 / 0 / 0       0 / 0 / 0
factor bank 1, rclk         6,744 / 2,500 / 0    0 / 0 / 0       0 / 0 / 0
factor bank 1, wclk         6,744 / 0 / 2,153    0 / 0 / 0       0 / 0 / 0
==========================  ===================  ==============  ==============

In idle the four capture SRAMs are clocked in every cycle and accessed in
none. The power of each macro of release 1.1, from run 21's power report
(the same netlist), is 2.281 mW for each capture SRAM and 3.258 mW for each
factor bank at full load, 0.129 mW each at partial load, and 2.281 mW for
each capture SRAM and 0.129 mW for each factor bank in idle: 15.640, 0.773
and 9.381 mW in all (estimates, typical macro Liberty).

The clock report of ``make signoff`` prints every target that it misses,
in both modes. On release 1.1's extracted layout (run 21, the same layout as
run 22) it misses the following, where the record of release 1.1 named only
the functional mode's lines.

.. code-block:: text

   func ss clk: skew 133.29 ps above the target of 100.0 ps
   func ss clk: latency 500.64 ps above the target of 450.0 ps
   func tt clk: skew 100.30 ps above the target of 76.0 ps
   func tt clk: latency 375.35 ps above the target of 342.0 ps
   shift ss clk: latency 472.61 ps above the target of 450.0 ps
   shift tt clk: latency 352.59 ps above the target of 342.0 ps

2. Trial on run 21 (run 23)
===========================

Run 23 ran the ECO's stage script, the frozen ECO step and finishing by
hand on run 21's finished database, and then the sign-off command and the
own scripts on the result. It found two faults of the stage script.

The gate outputs had no wires. The sign-off command reported them.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail opens: 8 of 99164 nets open: u_capture.g_buffer[1].u_sample.macro_clk
           (u_capture.g_buffer[1].u_sample.u_macro/clk on M4 at 110.172 101.580 um does not
           reach u_capture.g_buffer[1].u_sample.u_gate.u_icg/GCLK) ...
   FAIL  parasitics   0 of 3 items passed

The incremental global router tracks only the nets that change after it
starts, and the script started it after the gates and their output nets
were made. It now starts before the first gate, and the gate step fails if
a net of a gate has no wire after routing. Every timing figure of run 23
that involves a gate output therefore lacks that wire.

The gates of the factor banks broke the clock report's slew target. Each
64x64 had one BUFx24 for both clock pins at the far end of a net of 60 to 75
um from a repeater, and two gate clock pins (5.7 fF each, against 2.3 fF
for the BUFx24) in its place gave the following lines.

.. code-block:: text

   func ss u_rotation_array.g_cell[1].u_cell.u_bank.u_write_gate.u_icg/CLK slew 69.88 ps above the target of 65.0 ps
   func tt u_rotation_array.g_cell[1].u_cell.u_bank.u_write_gate.u_icg/CLK slew 69.76 ps above the target of 60.0 ps

The gates of factor bank 0 read 58.3 ps at SS and 56.8 ps at TT. The
BUFx24 of each 64x64 now stays and drives its two gates, so that the long
net carries what it carried in release 1.1.

Everything else of run 23 passed that was not hit by the open nets: the
sign-off command's equiv (with ``scan_en`` at 0), frozen (8 cells added, 6
removed, none moved, 39 nets rerouted), gatesim (24 of 24), bench, coverage,
mutants, crossings, clocks, slack, drc and ir checks, and the macro clock
test at RTL and on run 23's netlist. The frozen ECO step found 9 endpoints
under its 10 ps hold margin (worst 7.1 ps at FF) and added 8 hold buffers.
Each gate's enable had at least 463.7 ps of setup slack at SS.

The macro clock test refused its two bad inputs, made from run 23's
netlist, and a third.

.. code-block:: text

   mutation enable_high: u_capture.g_buffer[0].u_basis.u_gate.u_icg ENA net2541 -> 1'b1
   FAIL netlist_0a6252885f12_enable_high full_load: 33256 macro clock edges without enable
   mutation read_by_write: u_rotation_array.g_cell[0].u_cell.u_bank.u_read_gate.u_icg ENA net3359 -> net3284
   FAIL netlist_0a6252885f12_read_by_write full_load: the bench did not pass
   FAIL netlist_0a6252885f12_read_by_write full_load: read log differs from release 1.1 RTL,
        43395 accesses missing and 10485 extra of 45537
   FAIL netlist_0a6252885f12_read_by_write full_load: 1822 macro clock edges without enable

   mutation read_address_by_write: u_rotation_array.g_cell[0].u_cell.u_bank.u_macro raddr_in -> ...
   FAIL netlist_0a6252885f12_read_address_by_write full_load: 1516 cycles read and write one
        64x64 word, first at 1986875 ps u_rotation_array.g_cell[0].u_cell.u_bank.u_macro address 6

A gate whose enable is tied high changes no read data and passes the locked
testbench, so only the pulse check sees it, as finding E3 expected. The
third bad input, a factor bank that reads at its write address, shows the
check of a read and a write of one 64x64 word in one cycle, which no run of
the workloads meets otherwise.

3. Release runs
===============

Run 24 is ``make signoff SIGNOFF_FLAGS=--record`` at 4 threads (8 for
detailed routing) in a clone with an empty home folder, whose build folder
was seeded with run 22's frozen stages. make's content sums kept those, and
everything of ECO 1 ran: the patched copy, the synthesis of the patched
RTL, the gates, the frozen ECO step, finishing, the views, the sign-off
command and the own scripts. Its first attempt, at ``8681560``, stopped in
the release step on a removed buffer that the list of locked cells still
named. The run was repeated at ``f02f10c``, from the gate step on, and took
82 minutes.

Run 25 is the same ``make signoff`` from a clean clone with an empty build
and home folder. It was cloned at ``7e04172`` and brought to ``f02f10c``
while its frozen stages ran, before any ECO stage, and that change touches
only ``flow/eco1.tcl``. Its routing stage was ended by the kernel for memory
while run 24 routed beside it, and make went on from that stage. Its
frozen netlist equals run 22's and its ECO netlist run 24's byte for byte
(SHA-256 ``2705bbe7`` and ``3e3817a6``), and its sign-off command gave
SIGNOFF PASS for ``pimc_eco1`` as well, with the same recorded figures. Its
own scripts gave run 24's results but one: the disk filled while the
power step traced the full-load workload, the trace stopped, and the step
failed on it (``FAIL full_load: the bench did not pass``). Space was freed
and the power step alone was run again in run 25's build folder.

The frozen ECO step of run 24 began with the following lines, after which
detailed routing left no violation.

.. code-block:: text

   eco: {setup WNS before (SS)} 33.6 {hold WNS before} -3.0 {slew and cap before} 0
   [INFO RSZ-0046] Found 70 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 54 hold buffers.
   eco: 77 instances new, resized or moved, 153 nets to route again

The 77 new cells are HB4xp67 delay cells, of which the resizer's count
gives 54 insertions. The sign-off command gave
``SIGNOFF PASS pimc_eco1: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record`` and renewed ``runs/signoff.csv``. Of the own
scripts every one passed but the clock report, which missed only the six
skew and latency targets that release 1.1 missed too (``signoff/pending``).

.. code-block:: text

   func ss clk: skew 130.26 ps above the target of 100.0 ps
   func ss clk: latency 500.64 ps above the target of 450.0 ps
   func tt clk: skew 106.95 ps above the target of 76.0 ps
   func tt clk: latency 384.23 ps above the target of 342.0 ps
   shift ss clk: latency 472.61 ps above the target of 450.0 ps
   shift tt clk: latency 352.59 ps above the target of 342.0 ps

The power report of run 24 gave the following lines.

.. code-block:: text

   block idle     / full_load   12.9 %   limit   15 %   PASS
   block partial  / full_load   36.7 %   recorded
   macros idle               0.773 mW  limit   1.000 mW   PASS
   macros full               3.321 mW  below  15.640 mW   PASS

The two bad inputs of the macro clock test, made from run 24's netlist
(SHA-256 ``3e3817a6``), failed with the same lines as on run 23's. The test
passed at RTL and on run 24's netlist in all three workloads: 24,814 reads and 20,723 writes at full load, no macro clock edge
without its enable, read and write logs equal to those of release 1.1's
RTL. The mutant check of the sign-off command drew five survivors in
``pimc_sequencer``, ``pimc_filter``, ``pimc_rotation_cell`` and
``pimc_capture``, which are release 1.1's survivors by place and change;
none lies in the patched wrappers. The unit benches that catch the three
survivors of release 1.1 that are not equivalent were run against them on
release 1.1's RTL only (``own_checks.rst``), not on the patched copy.

4. Release 1.1 against release 1.2
==================================

The figures of release 1.1 (run 21) and release 1.2 (run 24) are given in
the following table. Power is at TT with gate-level activity of the
power windows, from the power report of each run. Macro power, and so
whole-block power, is an estimate. Slack is the sign-off command's.

===============================================  =====================  =====================
Figure                                           Release 1.1 (run 21)   Release 1.2 (run 24)
===============================================  =====================  =====================
Macros, full load / partial / idle (mW)          15.640 / 0.773 /       3.321 / 0.773 /
                                                 9.381                  0.773
Standard cells, full / partial / idle (mW)       17.404 / 6.809 /       17.363 / 6.809 /
                                                 1.944                  1.898
Clock network part of it (mW)                    3.397 / 1.641 / 1.096  3.351 / 1.641 / 1.050
Standard cells, idle and partial / full          11.2%, 39.1%           10.9%, 39.2%
Whole block, full / partial / idle (mW)          33.043 / 7.582 /       20.684 / 7.583 /
                                                 11.326                 2.672
Whole block, idle and partial / full             34.3%, 22.9%           12.9%, 36.7%
Frozen check: cells added, removed, resized,                            85, 4, 0, 0, 199
moved, nets rerouted
Cells, finished                                  98,558                 98,639
Setup slack SS / TT / FF (ps)                    +33.7 / +375.2 /       +33.6 / +375.2 /
                                                 +494.3                 +494.8
Hold slack SS / TT / FF (ps)                     +20.2 / +15.0 / +9.3   +20.4 / +15.2 / +9.7
Clock report skew SS / TT, functional (ps)       133.3 / 100.3          130.3 / 107.0
Clock report latency SS / TT, functional (ps)    500.6 / 375.4          500.6 / 384.2
Clock report latency SS / TT, shift (ps)         472.6 / 352.6          472.6 / 352.6
Clock report worst tree pin slew SS / TT (ps)    45.6 / 42.5            54.1 / 42.5
Port register window, SS (ps)                    26.7                   26.7
Sign-off power at full load, macros (mW)         45.3, 29.0             32.8, 16.5
Static IR drop, worst rail                       1.69%                  1.06%
===============================================  =====================  =====================

The sign-off command's power adds the specification's fixed figures of 13.0
mW for the six macros to their Liberty power, which the power report does
not. The worst tree pin slew of release 1.2 at SS is the output of the gate
of received buffer 0, which stands 28 um from the buffer that it replaces.
Each SRAM clock pin's arrival at SS and FF is given in section 12.6 of the
specification.
