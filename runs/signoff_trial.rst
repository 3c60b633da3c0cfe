==========================================
Sign-off groups on the back-end trial
==========================================

The sign-off command was run in parts on the finished database of the
back-end trial (run 8, ``runs/backend_first.rst``), while the floorplan fix
was taken through the flow. The trial has one router marker and an older
netlist than the synthesized one, so equivalence and the RTL proof were
left out. Each group ran with ``-D build=`` pointing at the trial's files.
The results decided the changes of runs 10 and 11.

1. Timing
=========

The timing group took 16 minutes (six sessions, four at a time). Setup met
at every corner, and ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``corners`` and ``parasitics`` passed. Hold failed on one endpoint in both
modes and at all three corners.

.. code-block:: text

   fail hold/func/SS: -0.008624 ns (at least 0), tx1_valid to u_input.tx1_valid_reg_reg/D
   fail slew/func/FF: 3 pins over; worst _110663_/A1 0.3203 ns (at most 0.32)
   figures: setup_slack_ns=0.022364 hold_slack_ns=-0.008624 clock_slew_ps=57.587 port_skew_ns=0.03996

The input budget counts from the mean register arrival, 498.5 ps at SS.
The register behind ``tx1_valid`` hangs on the free-running branch of
``clk``, which the tree builder had padded with 20 delay buffers to meet
the cascaded gates of the rotation array, so it is clocked at 591.7 ps.
The flow repaired hold at global route with a 10 ps margin, and the
extraction read the port path 18 ps shorter at SS. An ECO stage
(``flow/eco.tcl``) now repairs hold and slew on an extraction of the routed
database, at SS and FF together, before finishing.

The clock slew that sign-off judges is the slew at register clock pins at
TT, which read 57.6 ps against the limit of 60 ps. The project's own
report of every tree pin (run 8 record) read up to 81.6 ps, at buffer and
gate inputs that the limit does not cover.

2. Gate-level simulation
========================

All 24 items passed in 6 minutes, with the synthesized netlist of run 7 and
the trial's final netlist, each from three random starts and from all
ones.

3. Layout and decks
===================

The layout groups took 18 minutes. The results are given in the following
table.

===========  ======  ===========================================================
Check        Result  Figure or finding
===========  ======  ===========================================================
size         pass    97,448 synthesized cells
structure    fail    8 unread inputs: write data bits 23 and 25 to 31
placement    pass
crossings    pass    8 of 8
grid         pass
macros       pass
routing      fail    the one marker between the abutting 256x32 SRAMs
antenna      n/a     the kit has no antenna rules
power        pass    45.5 mW, of which 29.0 mW in macros (estimate)
ir           fail    3.34% on VDD, 3.17% on VSS, at the east factor bank
drc          pass    72 of 360 windows, 22,758 markers of stock rules
lvs          pass    metal and vias traced to every pin
===========  ======  ===========================================================

No writable register field lies in write data bits 23 or 25 to 31, so
synthesis drops their hold flops. They are listed under ``[[allow]]`` with
that reason.

The static drop peaks at the two factor banks (23.4 mV and 21.7 mV), while
no other 20 um tile of the core drops more than 13.2 mV. The current map
shows each bank's current leaving over the core grid's M6 straps, 10 um to
the nearest M7 strap, because the 8.36 um wide macro lay between two M7
straps at the 21.6 um pitch. Run 11 places M7 straps every 5.4 um, so that
every macro has M7 straps across it.

4. Not run
==========

Equivalence, the RTL proof, the bench, mutants and coverage were not run on
the trial, because its netlist is not the current one.
