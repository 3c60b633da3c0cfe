=====================================
Synthesis without the kit's adder map
=====================================

The kit's Yosys flow extracts full and half adders and maps them to
``FAx1_ASAP7_75t_L`` and ``HAxp5_ASAP7_75t_L`` before ABC. The product array
was synthesized alone, both ways, to decide whether the flow keeps that step.
Both runs used the LVT SS libraries, ABC with a 1250 ps target, and were timed
in OpenROAD at SS with ideal clocks, no wire load, 40 ps setup uncertainty and
a 5% late cell derate. The RTL was the first complete version of
``pimc_product``.

With the map, ABC keeps 3,573 ``FAx1`` and 2,013 ``HAxp5`` cells as fixed
boxes and cannot restructure the carry chains through them. The worst path
runs through eleven of them in its first 500 ps:

.. code-block:: text

     32.39  213.19 ^ _47330_/CON (FAx1_ASAP7_75t_L)
     18.21  231.41 v _47330_/SN (FAx1_ASAP7_75t_L)
     ...
   -1361.81   data arrival time
    -167.63   slack (VIOLATED)

Without the map, ABC maps the same logic to majority and AND-OR cells:

.. code-block:: text

   -1151.03   data arrival time
      43.16   slack (MET)

The results are given in the following table.

============  =========  ==========  =========  =========
Adder map     Cells      Area (um²)  WNS (ps)   TNS (ps)
============  =========  ==========  =========  =========
FAx1, HAxp5   23,064     2,920       -167.6     -819.3
none          23,293     2,440       +43.2      0.0
============  =========  ==========  =========  =========

The flow therefore runs without the adder map (``flow/synth.tcl`` has no
``extract_fa`` step). The map also cost 20% more area, because ``FAx1`` is
large for its function on ASAP7.

The comparison was made on one unit only, before placement. Wire delay,
clock skew and the other units were not part of it.
