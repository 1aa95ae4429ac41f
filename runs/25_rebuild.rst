Run 25: the block rebuilt from the repository on a new machine
==============================================================

The machine that held runs 22 to 24 was replaced, and the build folder went with it: no routed
database of the current flow is left, so neither sign-off nor the hand-off views can be run
again until the block is routed anew. Run 25 rebuilds the block from the committed files at
cfb0b3e in an empty build folder (``make .../5_3_fillcell.odb PCU_THREADS=8``, the router at 14
threads), to show that the repository alone gives the same block and to give the next routing
its start.

Up to global routing
--------------------

Every figure up to the repair after global routing repeats run 17's exactly. The RTL, the
constraints, the scripts of those stages and the sections of ``flow/config.mk`` that they read
are the same at 585101c (run 17) and cfb0b3e (``git diff``), and so is the thread count:

==========================================  ====================  ====================
Figure                                      Run 17                Run 25
==========================================  ====================  ====================
Synthesized cells                           149,177               149,177
Trim buffers after the tree                 481                   481
Register groups of the register mean        -24.8 to +24.0 ps     -24.8 to +24.0 ps
Hold buffers after the tree                 4,876                 4,876
Global routing wire, extra iterations       2,295,053 um, 18      2,295,053 um, 18
Overflow                                    0                     0
Long wires buffered after global routing    530 (937 buffers)     530 (937 buffers)
Setup WNS after the repair, SS              +4.2 ps               +4.2 ps
Hold buffers of the repair                  1,048                 1,048
Worst hold after the repair                 -0.755 ps             -0.755 ps
==========================================  ====================  ====================

The tool's own lines of run 25:

.. code-block:: text

   [INFO FLW-9066] clock trim: 481 buffers added, register groups from -24.8 to +24.0 ps of 587.2 ps, port groups from -17.6 to +17.4 ps of 583.7 ps, SRAMs from -51.3 to +30.1 ps of the register mean
   [INFO RSZ-0032] Inserted 4876 hold buffers.
   [INFO GRT-0018] Total wirelength: 2295053 um
       final |       0 |    1002 |      296 |      8 |    51 |    +0.1% |    4.188 |        0.0 |        0.0 |      2 | front.point_in.lane_start_hold\[1\]$_SDFF_PP0_/D
       final |       0 |    1048 |            0 |    +0.2% |  -0.755 |  -0.755 | front.patch_table.nan[5]$_DFFE_PP_/SI

The flow's clock report on this database (``flow/clock_report.tcl`` with global-route
parasitics, one session a corner), which run 17's record did not have:

===============  ================  ================
Group            Spread, SS (ps)   Spread, FF (ps)
===============  ================  ================
Port registers   47.9              31.1
SRAMs            96.9              50.2
Gated flops      65.1              40.2
Ungated flops    60.4              34.0
===============  ================  ================

The worst clock slew is 97.5 ps at SS (89 pins over 60 ps) and 73.6 ps at FF (10 pins), both at
``front.cone_test.s7_tag[2]``; the limit is at TT, which this report does not time. On run 18's
extracted final database the same report read 79.4 ps at SS.

Stage times on this machine, with nothing heavy beside the run but a ``make mutants`` at 5
cores during synthesis and placement:

==============================  ============
Stage                           Minutes
==============================  ============
Synthesis                       7.1
Floorplan                       1.4
Global placement                23.7
Resizing, detailed placement,   5.4
repair
Clock tree and its repair       22.4
Global routing and its repair   118.5
==============================  ============

.. figure:: 25_grt.png

   Run 25 after global routing and its repair (``flow/picture.py`` on its DEF). The congestion
   picture matches run 17's.

Detailed routing
----------------

The first round repeats run 17a's count exactly, with the same peak to within 5 MB:

.. code-block:: text

   [INFO FLW-9070] detailed routing on the global router's GCells: 563 x 552
   [INFO DRT-0199]   Number of violations = 81436.
   [INFO DRT-0267] cpu time = 15:34:36, elapsed time = 01:11:11, memory = 5312.51 (MB), peak = 41436.79 (MB)
   [INFO FLW-9081] round 0 (size 5, offset 0, rip-up 1): 71.2 min, 81436 violations, peak 40.5 GiB

==============================  ============  ============
First round                     Run 17a       Run 25
==============================  ============  ============
Violations                      81,436        81,436
Peak resident set               41,441.7 MB   41,436.8 MB
Minutes                         50.0          71.2
Processor time                  10 h 58 min   15 h 35 min
==============================  ============  ============

This machine's cores are slower: the round took 42% more processor time for the same work,
with 13.1 of the 14 threads busy on average in both runs. The global routing stage was slower
in the same way (118.5 minutes against 94.5 for run 17's two stages). At this speed the
router's whole schedule would take about 6 hours, against run 18's 4 h 13 min. The routing was
stopped after the first round, to leave the machine to a CI trial, and detailed routing starts
again from ``5_1_grt.odb``.

Not run or not settled
----------------------

- Detailed routing to its end, the ECO's two rounds, the routing check, the final database,
  sign-off and the hand-off views: not run. The next routing can start from ``5_1_grt.odb`` if
  the build folder is kept.
