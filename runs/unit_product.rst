===============================
Unit bench of the product array
===============================

``pimc_product_tb`` drives ``pimc_product`` alone, through the unit clock
gate of the top level, with the slot stages, refill count and pair
registers that the input stage would give it. Every slot's t3, t5a and t5b
are compared bit for bit with a reference that the bench computes from the
formulas of the specification, section 3.2, in the cycles of section 3.4.
The run is part of ``make check-units`` as ``make unit-product``.

1. Checks
=========

The checks are given in the following table. A slot cycle is counted from
the received valid at the port (cycle 0), so ``slot_stage[k]`` is high in
cycle k and the pair registers change in cycle 4.

=============================  ==============  ===================================================
Check                          Slot cycles     Expected value
=============================  ==============  ===================================================
t3 of a live pair              9 to 13         reference t3
t5a of a live pair             12 and 13       reference t5a
t5b of a live pair             13              reference t5b
newest terms, no live pair     4 to 13         zero
taps 1 to 3 of the history     2 to 13         terms of the last three slots, zero for a slot
                                               without a live pair
history flags                  2 to 13         set exactly for a nonzero tap
``tap_live``                   2 to 13         nonzero tap and refill count above the tap number
``terms_nonzero``              13              any live tap or nonzero newest terms
whole history                  end of run      taps 1 to 4 of a following slot
rank and token gate enables    every cycle     open exactly in the slot cycles of a live pair
                                               that load the gate's registers
=============================  ==============  ===================================================

The slots come in three groups. The corner group is every combination of
-32768, -32767, -1, 0, 1 and 32767 for a, b, c and d (1,296 pairs). It
includes x2 = -32768 - 32768j, at which the pre-added c + d reaches the end
of its range, and pairs with a zero sample, which the input stage never
marks live. The zero group has 64 slots of muted carriers, alignment errors
and unnumbered samples, long enough to empty the history, and then live
pairs between them. The random group runs until 100,000 live pairs were
issued. Half of its samples are uniform and the rest lie near full scale,
below 256 in magnitude, or on a corner value. One slot in 16 has no live
pair, and one in 64 clears the refill count.

The bench fails when fewer slots or live pairs were checked than issued, or
when a group falls short of its count. The plusarg ``+spacing=regular``
starts a slot every 12 cycles. With ``+spacing=random`` half the slots are
12 cycles apart and the rest 13 to 140. ``+seed`` seeds the generator and
``+pairs`` sets the random count.

2. Runs
=======

The bench was run at ``THREADS=4``, and the results are given in the
following table. ``make unit-product`` takes 8.8 s from an empty folder,
3.5 s of it for the build.

======================  ================  ================  ==========  ===============  ====
Run                     Slots checked     Live pairs        Cycles      Wall time (s)    Exit
======================  ================  ================  ==========  ===============  ====
regular, seed 1         108,190           101,236           1,298,342   1.8              0
random, seed 2          108,162           101,236           2,506,104   3.3              0
======================  ================  ================  ==========  ===============  ====

In the regular run the reference clipped 31,223 narrowings of s, 97,401 of
p1 and p2, 17,899 of t3 and 205,105 of t5a and t5b, so saturation is
covered at every rank. ``make check-units`` passed with the new target, in
43 s from an empty folder.

3. Bad inputs
=============

Each copy was made in the build folder and built by ``make unit-product``
with ``UNIT_RTL`` (and ``UNIT_TB`` for the bench copy) pointing at it.
Every one failed both runs with exit 1. The first lines are given in the
following table.

===================================  ==========================================================================
Bad input                            First line
===================================  ==========================================================================
c + d one bit narrower (16 bits)     ``FAIL: corner slot 36, x1 80008001 x2 80008000, t3 Q is 20000 in slot
                                     cycle 9, expected 20009``
c - d one bit narrower (16 bits)     ``FAIL: corner slot 4, x1 80008000 x2 80000001, t3 I is 20000 in slot
                                     cycle 9, expected 00004``
s.re + s.im one bit narrower         ``FAIL: corner slot 36, x1 80008001 x2 80008000, t3 Q is 1ffff in slot
                                     cycle 9, expected 20009``
s.re + s.im before saturation        ``FAIL: corner slot 0, x1 80008000 x2 80008000, t3 Q is 1ffff in slot
                                     cycle 9, expected 20001``
t5b one cycle late                   ``FAIL: corner slot 0, x1 80008000 x2 80008000, t5b Q is 00000 in slot
                                     cycle 13, expected 20000``
history written in cycle 12          ``FAIL: corner slot 0, tap 1 (entry 0) in slot cycle 13 is
                                     000000000800020000800060001, expected 000000000000000000000000000``
history written in cycle 14          ``FAIL: corner slot 1, tap 1 (entry 3) in slot cycle 2 is
                                     000000000000000000000000000, expected 800020000800020000800060001``
``tap_live`` with refill >= tap      ``FAIL: random slot 1361, tap_live[1] is 1 in slot cycle 2 with refill
                                     1, expected 0``
bench without its final drain        ``FAIL: 108188 slots and 101234 live pairs checked, 108190 and 101236
                                     issued``
===================================  ==========================================================================

With t5b one cycle late the history check fails too, in the next slot:
``FAIL: corner slot 1, tap 1 (entry 0) in slot cycle 2 is
000000000800020000800060001, expected 800020000800020000800060001``.

4. Not checked
==============

The bench does not check the clock gating of the ranks or of the history
write, so a gate that opens too often passes. A missing cycle of
``active`` stops the unit and shows as a wrong term. Reset in mid-traffic
and scan shift are not driven, and a live pair with a zero sample is never
issued, because the input stage does not produce one. Only seeds 1 and 2
were run.
