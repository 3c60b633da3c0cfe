=====================================
First full make signoff
=====================================

``make signoff`` was run on run 11 (``backend_second.rst``), with the
scripts of commit ``b8c6d54`` and ``SIGNOFF_FLAGS=--record``. The flow
stages were up to date, so it built the hand-off views, ran the sign-off
command on the finished layout and then the own scripts. It took 29
minutes, and the sign-off run 17 of them.

1. Sign-off command
===================

The verdict was the following.

.. code-block:: text

   SIGNOFF FAIL pimc (not signed off): 25 passed; failed: rtl, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_sample_cycles=12 bench_adapt_cycles=133 bench_latency_cycles=22
   synth_cells=97448 core_area_um2=32888 cell_area_um2=14772 wire_length_um=5.0301e+05
   power_mw=45.612 setup_slack_ns=0.02919 hold_slack_ns=0.008736

Every check is given in the following table.

===========  ======  ==============================================================
Check        Result  Figure or finding
===========  ======  ==============================================================
lock         pass
design       pass    14 of 14
bench        pass    16 of 16
coverage     pass    99.8% lines, 98.2% branches
mutants      pass    five survivors, listed in the README
gatesim      pass    24 of 24
size         pass    97,448 cells
equiv        pass    6 of 6
rtl          fail    51 of 11,071 registers unmatched (section 2)
structure    pass    8 unread inputs listed
crossings    pass    8 of 8
placement    pass
macros       pass    15 of 15
grid         pass
routing      pass    no marker, no open or short
antenna      n/a     the kit has no antenna rules
power        pass    45.6 mW with macros (estimate)
ir           pass    within 3% on both rails (estimate)
drc          pass    72 of 360 windows, 40,276 markers of stock rules not judged
lvs          pass    7 of 7
corners      pass
parasitics   pass
slack        pass    setup +29.2 ps, hold +8.7 ps
clocks       fail    port skew 67.0 ps, clock pin slew 69.9 ps (section 3)
electrical   fail    6 scan enable pins over the slew limit at FF (section 4)
sdc          pass
constrained  pass
exceptions   pass
goals        pass    outline of the frozen netlist and the bench figures
record       n/a     16 figures written to ``runs/signoff.csv``
===========  ======  ==============================================================

The denser M7 straps of run 11 brought the static drop within the limit,
against 3.34% on the back-end trial.

2. RTL match
============

.. code-block:: text

   fail registers: 51 of 11071 registers' next states differ from the RTL:
        u_rotation_array.u_sequencer.issue[0], ... and 46 more
   note: 79 registers of the final netlist have no partner: _179723_, ...

The 51 registers are the sequencer's issue outputs and its buffer-read
outputs, which are computed from the schedule tables. The 79 flops with
generated names already stand in the synthesized netlist, clocked by the
rotation array's clock. The likely cause is that synthesis maps the tables
as ROMs, takes their output registers into the ROM read ports and
registers the table addresses instead.

Listing the 51 registers under ``[[retimed]]`` was tried with ``--only
rtl`` on the same layout. The check then compares what they feed over
random cycles, and it stopped with an error, because the registers never
changed: the sequencer issues steps only while a captured block is in
rotation, which random inputs from reset do not reach.

.. code-block:: text

   error run: nothing behind [[retimed]] changed in the random cycles (read_address[0], ... and 48 more)

The entry was taken out again. Keeping the registers in place needs a
synthesis change (Yosys's ``-nordff``, so that no register is merged into a
memory read port), which rebuilds the whole layout. That was not done in
this run, and the miss stays in ``signoff/pending``.

3. Clocks
=========

.. code-block:: text

   fail port_skew/func/SS/clk: 0.066952 ns (at most 0.0625), u_filter.out_valid_reg/CLK at 0.6054, mean 0.5385
   fail slew/func/TT: 69.862 ps (at most 60), u_rotation_array.u_sequencer.block_time[0]_reg/CLK; 1 of 10777 pins over

Bit 0 of the sequencer's block time shares a leaf net with four registers
130 um away, so its clock pin sees the whole leaf wire. A buffer of its own
beside the register was tried in an ECO (run 13) and broke hold, as
``backend_second.rst`` describes. The ``out_valid`` register has a clock
gate of its own, which hangs behind a latency buffer of the tree. It was
left as it is.

4. Electrical
=============

.. code-block:: text

   fail slew/func/FF: 6 pins over; worst u_rotation_array.g_cell[0].u_cell.cl[2]_reg/SE 0.3231 ns (at most 0.32)

The ECO had lifted the case analysis on ``scan_en`` for its electrical
repair, and the flow's own final extraction still shows these six pins at
323 ps. A 10% slew margin in the ECO (run 13) did not move them.

5. Own scripts
==============

Every own script passed. The figures are given in the following table.

==========================================  =============================================
Script                                      Result
==========================================  =============================================
``check_floorplan.py``, placed              53.7% utilization, 1.600:1, every rule met
``check_floorplan.py --final``              57.0% (not judged), SLVT 0.02%, keep-out clean
``check_gating.py``                         99.8% of flops behind clock gates
``clock_report.tcl``                        skew and latency below, no SDC slew limit
``scan_shift.py`` on the final netlist      8 chains shifted, 0 bits differ
``four_state.py``                           no unknown control output after reset
``power_workloads.py``, routed, RTL trace   idle 2.2%, partial load 22.2% of full load
==========================================  =============================================

The clock report on the final layout with its extraction gave the
following figures for ``clk``. The shift rows cover only the registers that
no clock gate drives, because OpenSTA passes no edge through a gate whose
test enable is held at 1.

=====  ======  ===========  ===========  ========
Mode   Corner  Min latency  Max latency  Skew
=====  ======  ===========  ===========  ========
func   SS      435.3 ps     647.0 ps     211.7 ps
func   TT      327.4 ps     483.6 ps     156.3 ps
func   FF      266.0 ps     390.3 ps     124.4 ps
shift  SS      525.4 ps     599.7 ps     74.3 ps
shift  TT      392.3 ps     447.9 ps     55.6 ps
shift  FF      317.5 ps     362.6 ps     45.1 ps
=====  ======  ===========  ===========  ========

The ``reg_clk`` tree has 31.0 ps of skew at SS. The power script annotated
14,681 of 105,983 drivers from the RTL trace and propagated the rest, and
its full-load figure (123.2 mW of standard cells) lay far above the
sign-off command's gate-level figure of 45.6 mW with 29.0 mW of macros.

6. Power from gate-level activity
=================================

The power script gained a mode that simulates the final netlist (cells as
models of their Liberty functions, no delays) over the same workload
windows and annotates every standard-cell output from that trace. It
refuses a workload with fewer than 95% of the outputs annotated, or with a
toggling scan input. It was run on run 11's finished layout after the
``make signoff`` run, in 13 minutes, and ``make signoff`` now uses it. The
results are given in the following table.

==============  ==========  ===========  ===========  ==================
Workload        Cells (mW)  Macros (mW)  Ratio        Annotated outputs
==============  ==========  ===========  ===========  ==================
full_load       17.698      15.640       100%         105,983 of 105,983
partial_load    6.887       0.773        38.9%        105,983 of 105,983
idle            1.937       9.381        10.9%        105,983 of 105,983
==============  ==========  ===========  ===========  ==================

Both ratios meet the specification's limits of 45% and 15%. The macro
figures rest on the SRAMs' typical Liberty views and are estimates. On the
trial layout the same mode failed on a netlist of another stage (``trace
activity on only 94903 of 105283 drivers``), on a window that the bench
never reached, on a missing netlist, and, through the bench, on a netlist
with one clock gate output cut.

7. Not run
==========

The run used the flow stages that ``make finish`` had built in the same
build folder. No clean checkout was built from scratch for it.
