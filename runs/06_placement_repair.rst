Run 06: placement of the retimed RTL, with timing repair
========================================================

Run 06 places the RTL of commit 70873b0, which retimes the paths that runs 04 and 05 showed
(frustum test within its three stages, header input pointers, a third output queue word so that
``srv_ready`` reaches no issue decision, a tree-shaped slot compare). The flow is that of commit
b9e20f4, which ends placement with timing repair at ideal clocks. The run was made in a build
folder of its own, with the same settings as the base variant.

Legalized placement missed by 122.7 ps on 560 endpoints, almost all in cone test stage 1 behind
the header input's take pointer. Repair sized 259 cells (185 of them to a faster threshold),
added 23 buffers and 346 hold buffers, and met setup in 106 seconds:

.. code-block:: text

   [INFO RSZ-0099] Repairing 560 out of 560 (100.00%) violating endpoints...
       0* |  ... |   -122.706 |    -7599.0 |   -12474.2 |    560 | front.cone_test.s1_near_leading\[
    final |  ... |      0.033 |    -6385.0 |        0.0 |      0 | front.verdict.frustum.s1_near_difference\[145\]
   [INFO RSZ-0032] Inserted 346 hold buffers.

==================================  ====================  ====================
Figure (SS, placement parasitics)   Run 05                Run 06
==================================  ====================  ====================
Synthesized cells                   149,281               144,887
Scan flops                          17,442                17,984
Placed cells (no taps)              154,621               149,292
Setup WNS, ideal clocks             -209.1 ps             -6.8 ps
Setup TNS                           -99.7 ns              -0.06 ns
Update loop                         +74.1 ps              +158.5 ps
Hold WNS at FF, ideal clocks        -16.2 ps              +0.1 ps
Setup WNS, global-route parasitics  -252.0 ps             -88.3 ps
Overflow, 5 rounds of global route  690                   592
SLVT share                          10.3%                 10.4%
Slot registers                      1,548 flops, 564 um2  1,548 flops, 564 um2
==================================  ====================  ====================

The run 06 figures are from ``flow/reports.tcl`` on the repaired database, which estimates the
parasitics afresh and reads -6.8 ps where repair ended at +0.03 ps. That is within the 5% of the
period (-56 ps) that the trial netlist needed. The worst paths still run from the header
input's take pointer copies into cone test stage 1. Global-route parasitics take 82 ps more.

The update loop (slot or lane result, through the fold, back into a lane result) has 158.5 ps
of slack, and the slot file is 1,548 flops in 564 um2 at SLOTS 12.

.. image:: 06_placement_repair.png
   :width: 600

Not done in this run: the clock tree and everything after it. Run 05 showed that the clock-gate
enables and the reset fan-out miss most once the tree is built, and this RTL does not change
those yet. The SRAM view is typical only, so the SRAM arcs carry the 10% derate and their
figures are estimates.
