Run 26: detailed routing of run 25's global routes
==================================================

Run 25 rebuilt the block from the repository up to global routing and its repair and stopped its
detailed routing after the first round. Run 26 routes that database in detail with the same
settings (``make .../5_3_fillcell.odb PCU_THREADS=8`` at 86f9fca, the router at 14 threads
under jemalloc, workers of at most 5 GCells, the router's own rounds one at a time from
``flow/drt_rounds.tcl``). The scripts and settings of every stage before it are the same as run
25's by content, so make started at detailed routing. The resident set was sampled every 30
seconds with ``ps``. An RTL study ran beside it on one core.

Rounds
------

=====  ============================  ========  ==========  ============  ===============  ==========
Round  Size, offset, rip-up          Minutes   Violations  Peak so far   Highest sample   Run 18
                                                           (GiB)         in round (GiB)   (minutes)
=====  ============================  ========  ==========  ============  ===============  ==========
0      5, 0, all nets                77.1      81,436      40.5          39.7             57.8
1      5, -1, all nets               144.1     11,516      42.2          41.9             99.1
2      5, -4, all nets               66.1      7,217       42.2          24.3             54.3
3      5, 0, near markers            33.4      393         42.2          18.8             25.4
4      5, -1, near markers           9.8       16          42.2          14.8 (4 to 7)    7.3
5      5, -1, guide tiles            3.9       7           42.2                           2.6
6      5, -2, guide tiles            1.1       7           42.2                           0.8
7      5, -3, stubborn tiles         5.4       0           42.2                           5.3
=====  ============================  ========  ==========  ============  ===============  ==========

The router reached no violation after the same eight rounds as run 18, in 340.8 minutes of
rounds, and the stage ended with no antenna violation and no unrouted net:

.. code-block:: text

   [INFO FLW-9081] round 7 (size 5, offset -3, rip-up 0): 5.4 min, 0 violations, peak 42.2 GiB
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Elapsed time: 5:45:51[h:]min:sec. CPU time: user 258021.00 sys 5679.31 (1270%). Peak memory: 44274760KB.

The first two rounds repeat run 18's exactly, with the same violations by layer and rule:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 81436.
   [INFO DRT-0267] cpu time = 16:44:28, elapsed time = 01:17:04, memory = 5440.05 (MB), peak = 41441.52 (MB)
   [INFO DRT-0199]   Number of violations = 11516.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   eolKeepOut           0   4089      0    575      0    336      0     90      0     96      0     21
   [INFO DRT-0267] cpu time = 31:55:39, elapsed time = 02:24:02, memory = 5649.87 (MB), peak = 43237.07 (MB)

Run 18 started from the same global routes (run 17's, which run 25 repeats figure for figure),
so the router is deterministic at this thread count and run 26's routed block is run 18's. The
ECO rounds of the current flow therefore start from the database that runs 19 to 24 started
from.

.. figure:: 18_final.png

   Run 26's filled block (``flow/picture.py`` on its DEF). The picture is byte for byte the one of
   run 18, so the file is not stored twice.

Memory and time
---------------

The peak is the same as run 18's to within 11 MB: 43,237 MB (42.2 GiB) in the second round,
over the 40 GB limit, and 41,442 MB (40.5 GiB) in the first. The highest sample of the second
round was 43,911,772 kB at 07:57 UTC, with 4.5 GiB of the machine left. Nothing about the
router's memory changed, so the row in ``signoff/pending`` stands as it was.

This machine needed 45% more processor time than run 18's for the second round (31 h 56 min
against 21 h 57 min) and 53% more for the first (16 h 44 min against 10 h 58 min for run 17a);
the first round took 77.1 minutes here against 71.2 in run 25, with the RTL study on one core
beside it. The whole stage took 5 h 46 min against run 18's 4 h 16 min, and the
fill cells 28 seconds after it. A routing that starts with a session's work therefore ends about
six hours later, which leaves the ECO rounds and sign-off to the next run from
``5_3_fillcell.odb``.

Not run or not settled
----------------------

- The final report, the ECO's two rounds, the routing check, sign-off and the hand-off views
  were not run. ``make signoff`` goes on from ``5_3_fillcell.odb`` while the build folder is
  kept.
- The routed block was not compared with run 18's shape by shape. That the two are the same
  rests on equal violation tables in the rounds compared, equal round counts and an equal
  layout picture.
