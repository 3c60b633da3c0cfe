====================================
Scan shift and four-state reset runs
====================================

Two checks of the block are not made by the sign-off command and are kept as
project scripts. ``scripts/scan_shift.py`` shifts a pattern through every scan
chain of the placed netlist, and ``scripts/four_state.py`` runs the RTL from an
all-X start through both resets. Each script prints one summary line ending
in PASS or FAIL and exits non-zero on a failure, a missing tool or file, a
crash or a time-out.

1. Scan shift
=============

1.1 Method
----------

The script copies ``build/pimc/place.v`` into its own folder and reads the
chains from the netlist. Each chain is followed from ``scan_in[k]`` through
port buffers, inverters and the SI and QN pins of the flops to
``scan_out[k]``. Every ``SDFHx*`` flop must be reached exactly once, and
every chain must end on its own output port. The chain polarity follows from
the number of flops and inverters on the path.

The whole netlist is then simulated in Verilator 5.046 (``--binary
--timing``). The kit ships Verilog for RVT cells only, so the script writes
models of the LVT cells at run time from the ``function`` attributes of the
TT Liberty files. The scan flop is modelled as QN = not(SE ? SI : D) after the
rising edge, the clock gate is ``sim/ICGx1_ASAP7_75t_L.sv`` and the SRAMs are
the models in ``sim/``. In the bench ``scan_en`` is 1, both resets are held
inactive and the functional inputs are 0. Both clocks have a 10 ns period.
Chains 0 to 6 are shifted on ``clk`` while ``reg_clk`` is stopped, and then
chain 7 is shifted on ``reg_clk`` while ``clk`` is stopped, so that a flop on
the wrong clock breaks its chain.

The pattern is 0011 repeated, with the 16-bit marker 1110100101100001 in
bits 16 to 31, and runs for 64 cycles beyond the longest chain of its clock.
Every output bit after the chain is full must equal the input bit exactly
one chain length earlier, inverted for an odd length. The marker rules out a
match at a lag that differs by a multiple of four. The output of the stopped
chains must not change.

1.2 Results
-----------

The placed netlist holds 10,777 scan flops, and all of them were found in
the 8 chains. The comparison is given in the following table.

=====  =========  ======  ==========  ==============  ============
Chain  Clock      Flops   Polarity    Bits compared   Bits differ
=====  =========  ======  ==========  ==============  ============
0      clk        1,529   inverting   65              0
1      clk        1,529   inverting   65              0
2      clk        1,529   inverting   65              0
3      clk        1,530   direct      64              0
4      clk        1,529   inverting   65              0
5      clk        1,529   inverting   65              0
6      clk        1,530   direct      64              0
7      reg_clk    72      direct      64              0
=====  =========  ======  ==========  ==============  ============

.. code-block:: text

   scan_shift: 10777 scan flops in 8 chains of 1529, 1529, 1529, 1530, 1529, 1529, 1530, 72
   scan_shift: 8 chains shifted, 0 failing: PASS

The run takes about 70 s, almost all of it in the Verilator build (4 jobs).
The simulation of 1,730 cycles takes 0.02 s.

1.3 Bad inputs
--------------

The check was run on two damaged copies of the netlist, made in the build
folder. The results are given in the following table.

=========================================================  ========================================
Damage                                                     Result
=========================================================  ========================================
SI pins of the flops at positions 500 and 900 of chain 0   400 scan flops in no chain, FAIL
swapped
SE pin of the flop at position 700 of chain 3 tied to 0    chain 3, 32 of 64 bits differ, FAIL
=========================================================  ========================================

The swap closes a loop of 400 flops that no port reaches, which the trace
finds before the simulation. The tied scan enable leaves the structure
intact, and only the simulation finds it.

1.4 Limits
----------

The same netlist was also simulated in Icarus 13 (``--simulator icarus``),
which took 3 min 22 s and gave the same table. There every flop starts at X,
and no X reached a scan output once its chain was full. Both simulations have
zero delay, so they show the connectivity, clocking and polarity of the
chains but not the shift timing, which is left to the shift mode in
sign-off. The capture cycle is not simulated.

2. Four-state reset
===================

2.1 Method
----------

Icarus 13 cannot read the RTL as written. It rejects the named struct
assignment patterns of ``pimc_schedule_pkg`` and the concurrent assertions.
The script therefore elaborates the RTL of ``design.json`` with ``read_slang``
in Yosys, keeps the hierarchy, runs ``proc`` only and writes Verilog, with
the clock gate and the SRAMs left as black boxes. Icarus (``-g2012``)
simulates that netlist with the models in ``sim/``. No register receives an
initial value, so every flop and SRAM word starts at X. An ``if`` or ``case``
becomes a multiplexer, which gives X for an unknown select where an RTL
simulator would take one branch, so the run is pessimistic rather than
optimistic.

``rst_n`` and ``reg_rst_n`` are held low together for 100 ns, the minimum of
the specification, and released. The inputs stay idle for 400 ``clk``
cycles. On every falling edge of ``clk`` after the release, ``out_valid``,
``reg_ack`` and ``scan_out`` must be 0 or 1, and ``out_i`` and ``out_q``
must be known whenever ``out_valid`` is high. ``out_valid`` and ``reg_ack``
must be unknown 1 ns after the start, which shows that the start is all X.
Icarus 13 returns a wrong ``$isunknown`` for a concatenation, so the bench
tests a reduction XOR against X instead.

2.2 Results
-----------

The results are given in the following table.

=================================================  ============  =========================
RTL                                                Unknown       Result
=================================================  ============  =========================
As committed                                       0 of 400      PASS
``out_valid`` without its reset (filter copy)      3 of 400      FAIL
=================================================  ============  =========================

.. code-block:: text

   four_state: UNKNOWN 100.000 ns out_valid=x reg_ack=0 scan_out=00000000
   four_state: reset 100 ns, 400 clk cycles checked, 3 with an unknown control output, 0 with unknown out_i/out_q while out_valid: FAIL

With idle inputs ``out_valid`` never rises, so the rule on ``out_i`` and
``out_q`` is in place but was not exercised. ``reg_rdata`` is not checked,
because ``reg_ack`` stays low. The run takes about 3 s.
