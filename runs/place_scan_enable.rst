=====================================
Scan enable left on one driver
=====================================

The third placement of the full design met every flow check, but its
electrical report at SS listed 10,973 violations, every one of them on the
scan enable:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   u_rotation_array.g_cell[1].u_cell.product[104]_reg/SE  320.00 76425.76 -76105.76 (VIOLATED)
   u_rotation_array.g_cell[1].u_cell.product[105]_reg/SE  320.00 76425.62 -76105.62 (VIOLATED)

The functional SDC holds ``scan_en`` at 0 by case analysis. OpenROAD then
treats its net as a constant: ``buffer_ports`` leaves the port out and
``repair_design`` does not touch the net, so the scan swap left the SE pins
of all 10,777 flops and the test enables of 195 clock gates on the single
buffer that the placement script inserted by hand. The slew of 76 ns would
have broken the shift mode.

Releasing the case analysis for the whole stage was tried first, on a small
netlist with the same ports and register port. The net was then buffered, but the register port's 4 ns budget on
``scan_en`` (the SDC gives it a budget on both clocks) reached the core's
flops as a 1250 ps path, and the worst slack fell to -3180 ps. Those paths
do not exist in any signed-off mode, where the enable is constant, and they
would have steered timing-driven placement.

The placement script now releases the case analysis only around
``buffer_ports`` and ``repair_design`` and sets it again right after, so that
the enable gets a port buffer and a buffer tree while placement and the
timing report see the functional mode. The next run placed a newer RTL, so
only the electrical figure compares directly. The results are given in the
following table.

==============================  ==============  ==============
Figure                          third run       fourth run
==============================  ==============  ==============
Slew and capacitance violators  10,973          0
Setup WNS at SS                 -522.5 ps       +47.5 ps
Setup TNS at SS                 -17,008.5 ps    0.0 ps
Hold WNS (ideal clocks)         +19.9 ps        +20.0 ps
==============================  ==============  ==============

The timing change is not the fix's. The two runs synthesized different
netlists (96,905 and 97,480 cells) although the RTL files carry the same
dates, and the cause was not found. Synthesis of the current files, repeated
twice, gave the same netlist each time.

The shift mode itself is not timed by the flow, because ``OpenSTA`` passes
no clock edge through a clock gate whose test enable is held at 1. Its slew
and timing are left to sign-off.
