Run 32: detailed routing from round 2, in one process, stopped by DRT-1231 in round 3
=====================================================================================

Run 32 goes on from run 31's ``5_2_route.odb`` (the current RTL after rounds 0 and 1 of
detailed routing) and runs the schedule from round 2 in one router process, with no deadline:
``make .../5_3_fillcell.odb PCU_THREADS=8`` at 052b588, with ``-o`` for the stamps of the
stages up to global routing, the router at 14 threads under jemalloc, workers of at most 5
GCells. The resident set and the router's processor use were sampled every 30 and 60 seconds.
Nothing else ran beside it.

Start
-----

The detailed-routing stamps were brought up to date first (``make`` on the three stamp files:
none changed, so they kept their dates, 08:39 and 16:22 UTC, before the state file's 20:41).
The make then went on from round 2 with the resume script, as the state file asked:

.. code-block:: text

   [INFO FLW-9086] round 2 rips up every net, so no marker is recovered (0 after a markers-only step)

Pin access took 5.8 minutes, and round 2 began 7.5 minutes after the make started.

Round 2
-------

======================  ==========  ==========  =====================  ================
Workers done            Minutes     Violations  Router's memory (MB)   Round 1 (run 31,
                                                                       minutes)
======================  ==========  ==========  =====================  ================
10%                     41.5        457         11,364                 39.7
20%                     67.6        1,008       13,368                 62.8
30%                     86.7        1,190       26,997                 79.8
40%                     127.5       1,556       38,945                 116.8
50%                     133.0       2,068       7,505                  123.1
60%                     179.7       2,447       12,319                 161.7
70%                     205.2       2,818       13,325                 185.9
80%                     228.2       2,928       28,218                 204.7
90%                     277.9       3,297       39,239                 244.4
100%                    285.1       3,458       6,075                  250.5
======================  ==========  ==========  =====================  ================

The hook's lines at the round's end:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4155.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      1      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0     62      0     59      0     61      0    107      0
   EOL                  0    246      0     20      0     26      0      2      0      4      0      1
   Metal Spacing       37     44      0    410      0     84      0     64      0    100      0     90
   Recheck             17    389      0    260      0     31      0      0      0      0      0      0
   Short                0    245      8     92      0     47      0     35      0     50      0     34
   eolKeepOut           0   1293      0     96      0    103      0     15      0     18      0      3
   [INFO DRT-0267] cpu time = 63:58:34, elapsed time = 04:45:16, memory = 5791.88 (MB), peak = 41837.29 (MB)
   [INFO FLW-9081] round 2 (size 5, offset -4, rip-up 1): 285.3 min, 4155 violations, peak 40.9 GiB

Round 2 took 285.3 minutes, longer than round 1 (250.7 in run 31), and left 4,155 violations
(6,014 after round 1). Run 26's round 2, on the RTL before the third write-queue word and in
one process with its rounds 0 and 1, took 66.1 minutes, 0.46 of its round 1; here the round
took 1.14 times round 1, and each of its tenths took about as long as the same tenth of round
1. The wire after the round is 1,811,404 um with 2,214,994 vias (after round 1: 1,812,746 um
and 2,217,624 vias).

The router's own peak at the round's end was 41,837.29 MB (40.9 GiB); the highest sample, 42,816,728 kB
(40.8 GiB), was at 00:58 UTC, between the round's 50% and 60% marks. The router kept 13.4 of
its 14 threads busy on average over the 293 minutes sampled to the round's end, and under 10
in 16 of them.

Round 3
-------

Round 3 rips up only where markers are. It reached its first tenth 15.7 minutes in, with 3,851
violations, and 23.4 minutes in (03:18 UTC) the router stopped with an error:

.. code-block:: text

   [ERROR DRT-1231] Pin front.accumulator.g_lane\[0\].result_q\[91\]$_DFF_P_/D does not have access point
   Error: drt_resume.tcl, 23 DRT-1231
   make: *** [flow/flow.mk:157: .../5_3_fillcell.odb] Error 2

The router writes its wires only when the process ends normally, so rounds 2 and 3 are lost:
``5_2_route.odb`` (20:42 UTC) and ``5_2_route.state`` are still run 31's, after round 1. In
run 26, which ran every round in the process that started from global routing, round 3 and
the rounds after it ran to no violation on the RTL before. Rounds 1 and 2 of runs 31 and 32,
which rip up every net, ran in processes that read routed wires and did not stop. The first
round in such a process that keeps unmarked nets as they are stopped here on a pin that the
worker finds without an access point; why that pin has none in this process is not found.
In the database that the process read (run 31's ``5_2_route.odb``), the instance, an
``SDFHx1_ASAP7_75t_L`` placed at (170.586, 46.980) um, R0, east of the SRAM cluster, has one
preferred access point on D, as on each of its other signal pins (``getPrefAccessPoints`` on
each of its terminals in ``openroad``).

Not run or not settled
----------------------

- Rounds 2 to 7 of the current RTL have not been written. A process that goes on from a routed
  database has now failed in its first round that rips up only at markers, so the stage as it
  stands cannot finish a schedule that stopped after round 1. Not yet tried: the access points that
  the resumed process's own pin access gives that pin, and destroying the wires of the nets on
  pins without one before such a round.
- The ECO's two rounds, the routing check, the final database, sign-off and the hand-off views
  are not run on the current RTL.
- Whether the channel causes the slow rounds is not tested. The band counts of run 31's record
  need the router's marker report, which it writes only when the process ends.
- The layout was synthesized at 13d49bd, as in runs 27 to 31, and the stages up to global
  routing are kept with ``-o``.
