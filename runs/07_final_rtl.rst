Run 07: retimed gate enables and reset copies, through the clock tree
=====================================================================

Run 07 takes the RTL of commit eafd73a through placement with repair and then builds the clock
tree, with no repair after it, to compare with runs 05 and 06. The RTL gives each unit its own
registered copy of the core reset (18 copies, all loaded on the same edge), registers the gate
enables a cycle ahead where the next value is known, and keeps the port inputs to one select in
front of their flops. The flow is that of commit 9ab1d56, in a build folder of its own.

Legalized placement missed by 39.4 ps on 120 endpoints, and repair met setup after resizing 33
cells (29 of them to a faster threshold) and inserting one buffer and 288 hold buffers:

.. code-block:: text

   [INFO RSZ-0094] Found 120 endpoints with setup violations.
       0* |  ... |  -39.388 |    -6858.9 |    -1200.8 |    120 | front.cone_test.out_cone_cull$
    final |  ... |    1.007 |    -6385.0 |        0.0 |      0 | front.point_in.load_enable\[0\]$_DFF_P_/
   [INFO RSZ-0032] Inserted 288 hold buffers.

====================================  ===========  =========  ===========
Figure (SS)                           Run 05       Run 06     Run 07
====================================  ===========  =========  ===========
Synthesized cells                     149,281      144,887    145,532
Placed cells (no taps)                154,621      149,292    146,987
Scan flops                            17,442       17,984     18,056
Setup WNS at placement, ideal clocks  -209.1 ps    -6.8 ps    -2.6 ps
Setup TNS at placement                -99.7 ns     -0.06 ns   -0.008 ns
Update loop                           +74.1 ps     +158.5 ps  +163.1 ps
Setup WNS, global-route parasitics    -252.0 ps    -88.3 ps   -87.3 ps
Overflow, 5 rounds of global route    690          592        343
SLVT share                            10.3%        10.4%      12.9%
Clock gates after the split           643          682        681
Setup WNS after the tree, no repair   -1,017.7 ps  -903.5 ps  -1,021.8 ps
Setup TNS after the tree              -338.7 ns    -181.2 ns  -93.5 ns
Gate enable endpoints that miss       426          408        234
Flop inputs that miss                 1,619        1,097      1,007
SRAM inputs that miss                 1,679        982        97
====================================  ===========  =========  ===========

Run 06 was taken through the tree in the same way after its record was written, which gives
its column. The placement figures come from ``flow/reports.tcl``, the figures after the tree
from the placed clock-tree database with propagated clocks and placement parasitics.

The reset copies and the registered enables took the TNS after the tree from -338.7 ns to
-93.5 ns and the SRAM input misses from 1,679 to 97. The worst endpoints are still gate enables
decided in the same cycle, and all of the worst come from the slot allocation: the header queue
gate (-1,021.8 ps), the first cone test stage (-782.2 ps) and the lane gates (to -516.7 ps).
Those enables have to be computed a cycle earlier, or taken from a flop next to the gate, before
repair after the tree can close. The worst flop input (-208.8 ps) runs from the header input
into cone test stage 1.

.. image:: 07_final_rtl.png
   :width: 600

Not done: repair after the tree, routing and everything after it. Detailed routing ran out of
memory in run 05 and was not tried again.
