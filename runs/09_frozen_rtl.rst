Run 09: the frozen RTL through the clock tree
=============================================

Run 09 takes the RTL that is frozen (commit d029d30, merged as 110ceba) through synthesis,
placement with repair and the clock tree, with the chains relinked by clock leaf after the
tree (``PCU_SCAN_REORDER=1``) and no repair after it (``PCU_CTS_REPAIR=none``), to judge the
RTL's gate enables against run 07. The flow is that of commit d530be5, in the merge 110ceba, run with
``make -f flow/flow.mk flow-cts PCU_THREADS=4 PCU_CTS_REPAIR=none PCU_SCAN_REORDER=1``.

The RTL moves the header and pair writes one cycle after their handshakes, opens the first
cone test stage, the lane update stages and the accumulator's early reads on registered
supersets of their enables, computes the point banks' grants a cycle ahead, and gives the
header queue's head gate a register of its own. The plan describes each change.

Results
-------

Timing is at SS with propagated clocks and placement parasitics, hold at FF, both before any
repair after the tree:

==================================  ===========  ===========
Figure                              Run 07       Run 09
==================================  ===========  ===========
Synthesized cells                   145,532      149,405
Flops                               18,056       18,167
Setup WNS after the tree            -1,021.8 ps  -227.1 ps
Setup TNS after the tree            -93.5 ns     -39.4 ns
Failing setup endpoints             1,338        856
Gate enable endpoints that fail     234          13
Hold misses at FF                   4,851        2,746
Scan inputs among them              2,562        676
Hold TNS at FF                      -78.8 ns     -51.8 ns
==================================  ===========  ===========

The 13 enables that still fail are the copies of the header queue's head gate, fed from the
queue's own copy of ``second_valid`` (-227.1 ps). The worst flop inputs are cone test stage 1
from the header input's take-pointer copies (-226.5 ps, 105 endpoints), and the cone test's
own stages 2 and 4 (to -125.6 ps). An intermediate RTL (de24ecd) had given -507.6 ps after the
tree, at the same head gate.

.. code-block:: text

   [INFO FLW-9044] scan chains relinked by clock leaf: 16246 scan inputs moved
   [INFO FLW-9045] removed 588 buffers left without loads
   tns max -39374.07
   wns max -227.12

The tree was then built again with the flow's new defaults (setup and hold repair after the
tree). The setup pass, over all 856 failing endpoints, had reached -80.4 ps (TNS -10.3 ns) at
iteration 1,290 when it was stopped to leave the machine to run 08's detailed routing, so its
final figure and its run time are not known.

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -227.125 |   -16045.2 |   -39374.1 |    856 | store.header_queue.head_gate...
    1290* |      19 |     561 |      124 |      4 |   105 |    +0.0% |  -80.390 |   -10291.2 |   -19932.5 |    856 | front.cone_test.s4_s_significand...

.. image:: 09_frozen_rtl.png
   :width: 600

The picture is the tree database before repair. Not run: a finished repair after the tree,
routing and sign-off. The run was made to judge the RTL before
freeze, and its outline (320.976 x 314.820 um) is the one now fixed in the flow.
