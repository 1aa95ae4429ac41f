Run 35: cell padding for pin access
===================================

Why
---

Round 0 of detailed routing on the current RTL left 90,085 violations and took 150.6 minutes
(run 30), against 81,436 and 77.1 minutes on the RTL before the third write-queue word (run 26).
Half of run 30's violations are on M2 (23,625 end-of-line keep-outs, 11,409 to recheck, 4,823
shorts, 4,347 end-of-line and 1,599 spacing), where the router reaches the pins of abutted
cells, and two fifths of its markers lie in the channel between the SRAM columns. The router's
rounds and its peak memory both follow the count of violations (routing memory row of
``signoff/pending``). Cells placed with room between them give each pin more access points on
M2 that do not face a neighbour's.

What changed
------------

In a worktree of its own, from run 34's synthesis and floorplan (copied, so that only the
placement stamp changed by content), at 7 threads beside run 34:

- ``flow/config.mk``, PLACEMENT: ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2`` and
  ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1`` (two sites each side in global placement, one in
  detailed placement and in the clock-tree stage's legalization);
- ``flow/grt_post.tcl``: the same one-site padding for the legalization after the repair with
  global routes, whose process does not otherwise set it.

``make .../5_2_route.state PCU_THREADS=7 PCU_DRT_STOP_BY=06:00``.

Placement to global routing
---------------------------

=====================================  ==========================  ==========================
Figure                                 Run 34 (no padding)         Run 35 (padding)
=====================================  ==========================  ==========================
Movable area in global placement       19,762 um2 (34.4%)          27,911 um2 (47.8%), padded
Global placement                       18.4 min                    16.0 min
Placement (``make flow-reports``)      155,498 cells, -5.6 ps,     156,953 cells, -5.2 ps,
                                       TNS -52.6 ps                TNS -42.5 ps
Cell area at placement                 21,578 um2                  21,706 um2
Accumulator at placement               3,073 um2, loop +186.3 ps   3,102 um2, loop +216.4 ps
Register mean after the tree           584.5 ps                    675.9 ps
Clock trim                             753 buffers, groups -24.4   552 buffers, groups -24.5
                                       to +27.1 ps, 7 outside      to +64.1 ps, 11 outside
Setup after the tree and its repair    -53.6 ps, TNS -1.49 ns      -64.9 ps, TNS -2.63 ns
Hold buffers after the tree            4,915                       2,368
GCells over capacity after 5, 10       680, 95                     136, 8
extra iterations of global routing
Global routing                         no overflow after 12,       no overflow after 12,
                                       2,242,722 um                2,321,002 um
M2, M3 usage                           44.02%, 42.95%              47.70%, 45.55%
Clock-tree stage                       35.8 min                    32.1 min
Global routing stage                   77.3 min                    80.8 min
After the repair with global routes    -10.40 ps, TNS -54.45 ps,   -23.28 ps, TNS -459.55 ps,
                                       hold -3.44 ps               hold -20.08 ps
=====================================  ==========================  ==========================

The padded placement spreads the cells over the whole L, where run 34 left the L's southeast
corner empty and packed them against the SRAM cluster; the channel stays the fullest part.
Global routing needed as many extra iterations, with far fewer GCells over capacity on the
way, and 3.5% more wire. Setup and hold after the repair are worse than run 34's: the tree's
register mean rose by 91.4 ps and the trim, which moves a register only to a net within 40 um,
left four more groups outside its window, one of them 64.1 ps late. The ECO's repair on the
extracted wires is where the flow meets those figures.

.. figure:: 35_congestion.jpg

   Run 35's global-route usage after the repair (``make flow-congestion`` on ``5_1_grt.odb``).

Detailed routing, round 0
-------------------------

The detailed routing stage began at 02:40 UTC, the router at 14 threads under jemalloc, workers
of at most 5 GCells, as in run 30:

======================  ======================  ======================
Workers done            Run 30: minutes, count  Run 35: minutes, count
======================  ======================  ======================
10%                     5.7, 11,727             2.1, 6,737
20%                     9.6, 19,746             4.3, 13,699
30%                     16.6, 21,416            6.5, 17,913
40%                     31.8, 30,367            11.9, 22,462
50%                     35.5, 39,185            15.3, 33,134
60%                     61.4, 47,436            21.5, 36,807
70%                     79.6, 53,255            29.6, 41,808
80%                     99.5, 54,703            35.5, 45,136
90%                     143.9, 59,736           47.1, 47,443
100%                    150.4, 65,789           54.7, 54,461
======================  ======================  ======================

.. code-block:: text

   [INFO FLW-9081] round 0 (size 5, offset 0, rip-up 1): 54.8 min, 74698 violations, peak 39.2 GiB
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    574      0    530      0    825      0   1109      0
   EOL                  0   4175      0    529      0    280      0    115      0    188      0     49
   Metal Spacing      584   1337      0   2639      0   1207      0    643      0   1885      0   1066
   Recheck             50   9414      0   6061      0   2279      0   1455      0    835      0    143
   Short                0   4123    127    946     25    788    119    612    187   1940    102    720
   eolKeepOut           0  22491      0   1734      0   1399      0    498      0    736      0    177

Round 0 took 54.8 minutes against run 30's 150.6 (0.36 times) and left 74,698 violations
against 90,085 (17% fewer), with 1,969,056 um of wire and 2,170,880 vias (run 30: 1,815,195 um,
2,232,564 vias). The M2 end-of-line keep-outs, the largest class, fell only from 23,625 to
22,491, so the padding did not remove the conflicts at abutted pins that the change aimed at;
what fell most is the time, in every tenth, and the violations on the upper layers (M3 to M7
shorts 5,006 against 6,884 in run 30; eolKeepOut on M3 to M7 4,544 against 7,598). Taken
together with the congestion reports, this suggests that the rounds were slow where the cells
were packed rather than where pins abut; no run has separated the two. The peak, 39.2 GiB (40,178.74 MB), is as high as run 30's 38.9 GiB.

Detailed routing, round 1
-------------------------

Round 1 ran in the same process, from 03:42 UTC:

======================  ======================  ==================================
Workers done            Run 35: minutes, count  Run 31 (resumed process): minutes
======================  ======================  ==================================
10%                     10.6, 67,949            39.7
20%                     24.4, 60,006            62.8
30%                     30.4, 53,843            79.8
40%                     44.6, 48,835            116.8
50%                     57.4, 38,242            123.1
60%                     67.8, 33,015            161.7
70%                     81.5, 27,029            185.9
80%                     88.8, 23,037            204.7
90%                     101.9, 18,805           244.4
100%                    108.8, 9,813            250.5
======================  ======================  ==================================

(A process that starts a round counts the violations that it carries over, so run 31's
counts, which started from none, are not comparable and are left out.)

.. code-block:: text

   [INFO FLW-9081] round 1 (size 5, offset -1, rip-up 1): 108.9 min, 10889 violations, peak 40.9 GiB
   [INFO FLW-9087] detailed routing stops before round 2 with 10889 violations: round 2 could take 109 minutes and the deadline is 06:00 UTC
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    161      0    120      0    150      0    288      0
   EOL                  0    913      0    114      0     67      0     12      0      8      0      1
   Metal Spacing      290    196      0    957      0    175      0     77      0    219      0    138
   Recheck             21    580      0    428      0     58      0      2      0      0      0      0
   Short                0    548      7    248      1     89      0     23      1     44      0     36
   eolKeepOut           0   4119      0    399      0    296      0     57      0     42      0      3

Round 1 took 108.9 minutes against run 31's 250.7 (0.43 times) and left 10,889 violations
against 6,014, with 1,965,864 um of wire. The router's peak was 41,836.31 MB (40.9 GiB), and
the stage's process 42,840,384 kB (40.9 GiB), over the 40 GB limit as in run 31 (41.0 GiB). The
stage then stopped before round 2 at its deadline, 06:00 UTC, and wrote
``5_2_route.odb`` and ``5_2_route.state`` (next round 2, minutes 54.8 and 108.9), 2 h 45 min
after it began. Rounds 0 and 1 took 163.7 minutes together, against 401.3 in runs 30 and 31.

Not run or not settled
----------------------

- Rounds 2 to the end of the schedule, the ECO's two rounds, the routing check, the final
  database, the whole sign-off run, ``make accumulator`` and ``make handoff``: not run.
  ``5_2_route.odb`` and ``5_2_route.state`` after round 1 are in this run's build folder,
  outside the repository, while it lasts. A process that goes on from them rips up every net
  in round 2, as run 32's did, and run 32's process then stopped in round 3 with DRT-1231.
- Why the padded placement routes faster is not settled: the M2 end-of-line keep-outs that it
  aimed at hardly fell, and the cells also spread into the L's southeast corner.
- Setup and hold after the repair with global routes are worse than without the padding
  (-23.3 ps and -20.1 ps against -10.4 ps and -3.4 ps); the worst paths were not read.
- The cell count, area and SLVT share after the repair with global routes were not read: a
  report session beside detailed routing would have shared its memory.
- The 11 register groups outside the trim's window are not traced.
