==========================================
ABC script without dc2 (runs 6 and 7)
==========================================

Run 6 missed the clock by 522.5 ps at placement. Of the 153 violating
endpoints, 95 were in the shared reciprocal square root unit, 51 in the
estimate filter and 7 in the product array, and the rotation cells met. The
worst path is the 56-bit sum that forms D in the shared unit. ABC had mapped
its carry as a ripple chain of majority gates:

.. code-block:: text

   35.40  303.54 v _171078_/Y (MAJx2_ASAP7_75t_L)
   36.24  339.78 v _171079_/Y (MAJx2_ASAP7_75t_L)
   ...   (41 majority cells in series)
   23.89 1746.93 v _171157_/Y (XNOR2x1_ASAP7_75t_L)
  -560.10   slack (VIOLATED)

Yosys maps the adder's carry as a parallel-prefix tree, and the script
that ``abc -D`` runs starts with ``dc2``, which rebuilds that tree for area
as a ripple chain. On the shared unit alone the 56-bit sum took 1,540 ps
with ``dc2`` and 441 ps without it. The filter's final product adder and the
product array's narrowing adders failed the same way.

The flow now runs ABC from ``flow/abc_delay.script``, which is the same
script without ``dc2``. The RTL was not changed. The results are given in
the following table.

=====  ==============  ========  =========  ============  ========  ==========
Run    ABC script      Cells     WNS (ps)   TNS (ps)      Hold      Area (um²)
=====  ==============  ========  =========  ============  ========  ==========
6      default (dc2)   96,905    -522.5     -17,008.5     +19.9     13,771
7      without dc2     97,480    +47.5      0.0           +20.0     13,699
=====  ==============  ========  =========  ============  ========  ==========

Run 7 was repeated from a clean clone of commit ``12d28c6`` by
``.ci/run``, with an empty home folder, in 23 minutes including the
function checks. Its placement figures were identical. Hold is with ideal
clocks and shows only that no path is broken.
