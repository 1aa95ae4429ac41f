Run 27: the current RTL from synthesis
======================================

The build folder of runs 25 and 26 was lost with its machine, so no routed database was left.
The RTL had also changed: a third word in each lane's write queue with a point port that holds
near a patch end (5c73582), the register bridge's hold-off on the cfg reset (13d49bd), and the
flow reads the repair variant of the functional SDC. Run 27 builds that RTL from synthesis at
13d49bd (``make flow-grt PCU_THREADS=8`` in an empty build folder). The testbench commits that
followed change no input of the flow. Beside the run, on the same 15 cores, ran the sign-off
command's mutant groups twice at 5 cores, the mutant proofs, several testbench runs at 2 or 3
cores, and a CI trial on a clean clone (37 min), so the stage times below are longer than the
flow needs alone.

Synthesis and placement
-----------------------

====================================  ==========================  ==========
Figure (SS)                           Run 25 (RTL of runs 13-26)  Run 27
====================================  ==========================  ==========
Synthesized cells                     149,177                     153,059
Synthesized area                      not read                    34,522 um2
Placed cells (no taps)                not read                    153,974
Scan flops                            not read                    19,205
Setup WNS at placement, ideal clocks  not read                    -2.9 ps
Setup WNS, global-route parasitics    not read                    -46.9 ps
Overflow, 5 rounds of global route    not read                    466
SLVT share at placement               not read                    8.6%
====================================  ==========================  ==========

The placement figures come from ``flow/reports.tcl`` on ``3_place.odb``. Run 07 read -2.6 ps,
-87.3 ps and 343 there. The flow checks pass on ``3_3_place_gp.odb`` with each of the three
SDCs:

.. code-block:: text

   flow checks: clean on 3_3_place_gp with func.sdc
   flow checks: clean on 3_3_place_gp with func_repair.sdc
   flow checks: clean on 3_3_place_gp with shift.sdc

The same report gives the accumulator as the flow now counts it: its 2,632 registers and 20
clock gates, the fan-in of their data and enable pins back to the nearest registers, and the
verdict read port, 20,692 cells in 3,096 um2. With placement wires and ideal clocks the update
loop over slots, early reads and lane results has +191.0 ps, the worst path into those
registers +49.8 ps and the worst path out of them +63.6 ps. The figure that the specification
asks for comes from ``make accumulator`` on the extracted layout, which does not exist yet.

Clock tree
----------

.. code-block:: text

   [INFO FLW-9066] clock trim: 794 buffers added, register groups from -24.9 to +30.8 ps of 585.3 ps, port groups from -19.3 to +19.3 ps of 580.6 ps, SRAMs from -45.5 to +27.9 ps of the register mean
   [WARNING FLW-9068] 17 groups outside their window of 25 ps after the trim
       final |      12 |    1741 |      153 |     13 |    71 |    +0.0% |  -45.011 |    -1682.9 |    -1069.1 |    128 | front.cone_test.out_cone_cull$_SDFF_PP0_/D
   [INFO RSZ-0032] Inserted 5703 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

=====================================  ======================  ======================
Figure                                 Run 25                  Run 27
=====================================  ======================  ======================
Trim buffers after the tree            481                     794
Register groups of the register mean   -24.8 to +24.0 ps       -24.9 to +30.8 ps
Groups outside the 25 ps window        0                       17
Setup after the tree, before repair    not read                -427.3 ps
Setup after the tree's repair          not read                -45.0 ps, 128 endpoints
Hold buffers after the tree            4,876                   5,703
Worst hold left, FF                    not read                -33.0 ps at a scan input
=====================================  ======================  ======================

The trim could not move 17 late groups, for want of an earlier ungated net near them
(FLW-9061), where run 25's netlist left none outside the window. The hold left is at
``front.cone_test.s4_tag[0]`` on its scan input, and the repair after global routing takes
hold again.

Global routing
--------------

Global routing did not converge. After pin access (14.7 min) and all 30 extra iterations it
ended with 4 overflow on M4, and the stage stopped before its repair, so no ``5_1_grt.odb``
was written:

.. code-block:: text

   M4             1783360        543677           30.49%             2 /  0 /  4
   Total         10151371       3313027           32.64%             2 /  0 /  4
   [INFO GRT-0018] Total wirelength: 2238270 um
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 12%
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The violations by iteration, from the router's congestion reports, were 1,245 after 5, 154
after 10, 83 after 15, 91 after 20 and 83 after 25 (GCells over capacity in some layer), so
the last iterations made no progress. Run 25 converged after 18 iterations on the RTL before
the third write-queue word, with the same settings. The last report holds one GCell at
(49.0, 168.2) um, on the pin edge of the west SRAM column, where the read data of banks 4, 6
and 7 leaves on M4 (capacity 6, usage 7). In the earlier reports the violations lay in two
bands, x = 40 to 50 um and x = 90 to 95 um, between y = 90 and 210 um, which are the two pin
edges of the columns beside the channel. The channel holds the lanes, the slot file and the
lane write queues, and the third queue word put 1,073 more flops there.

.. figure:: 27_congestion.jpg

   Run 27's global-route usage (``flow/congestion_picture.tcl`` on ``5_1_grt-failed.odb``).
   Against run 17's map the channel between the columns is fuller from the second to the fourth
   bank row, and so is the strip west of the west column.

The next run gives M4 an adjustment of 0.20 instead of 0.25 (``flow/config.mk``, ROUTING),
which leaves the pin edges more M4 tracks and changes no other layer. Its stamp covers only
the routing stages, so make starts again at global routing from ``4_cts.odb`` while the build
folder lasts.

Stage times
-----------

==================================  ==========  ==========
Stage                               Run 25      Run 27
==================================  ==========  ==========
Synthesis                           7.1 min     11.0 min
Floorplan                           1.4 min     2.1 min
Global placement                    23.7 min    20.5 min
Resizing, detailed placement,       5.4 min     10.4 min
repair
Clock tree and its repair           22.4 min    62.4 min
Global routing and its repair       118.5 min   133.9 min, stopped
==================================  ==========  ==========

The clock tree's repair took longer because it started from -427.3 ps and 869 endpoints and
left 128, and its hold pass inserted 5,703 buffers and stopped at -33.0 ps.

Not run or not settled
----------------------

- The repair after global routing, detailed routing, the ECO's two rounds, the routing check,
  the final database, sign-off, the hand-off views and ``make accumulator``: not run.
- The M4 adjustment of 0.20 has not been tried.
- The 17 register groups outside the trim's window and the hold left after the tree are not
  yet traced.
