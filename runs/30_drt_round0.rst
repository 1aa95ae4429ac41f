Run 30: first round of detailed routing on run 28's global routes, and the first resume
=======================================================================================

Run 30 routes run 28's ``5_1_grt.odb`` in detail for one round, writes the result, and then
goes on from it in a new router process with the stage that can stop between rounds
(b6940db). No other job ran beside the router, apart from ``make drt-resume-check`` at one
thread during the first round. The resident set and the router's processor use were sampled
every 30 and 60 seconds.

First round
-----------

``make .../5_3_fillcell.odb PCU_THREADS=8 PCU_DRT_END_ROUND=0`` at 404d30e (the hook before
b6940db, whose first round is the same code), the router at 14 threads under jemalloc, workers
of at most 5 GCells. Pin access took 5.3 minutes and track assignment 1.4; the stage's call
took 423 seconds in all.

======================  ==========  ==========  ==================
Workers done            Minutes     Violations  Run 29 (minutes)
======================  ==========  ==========  ==================
10%                     5.7         11,727      7.9
20%                     9.6         19,746      13.5
30%                     16.6        21,416      22.4
40%                     31.8        30,367      42.6
50%                     35.5        39,185      47.1
60%                     61.4        47,436      76.7
70%                     79.6        53,255
80%                     99.5        54,703
90%                     143.9       59,736
100%                    150.4       65,789
======================  ==========  ==========  ==================

The counts at each tenth equal run 29's, so the round repeats at this thread count; run 29 ran
slower beside other work. The hook's line for the round:

.. code-block:: text

   [INFO FLW-9081] round 0 (size 5, offset 0, rip-up 1): 150.6 min, 90085 violations, peak 38.9 GiB
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    807      0    824      0    809      0   1216      0
   EOL                  0      0   4347      0    868      0    522      0    213      0    240      0     49
   Metal Spacing      628      0   1599      0   3328      0   2002      0   1156      0   2308      0   1284
   Recheck             38      0  11409      0   7068      0   2740      0   1812      0   1031      0    198
   Short                0      2   4823    186   1421     34   1281    160    991    175   2151    102   1040
   eolKeepOut           0      0  23625      0   2759      0   2644      0    990      0   1028      0    177
   Elapsed time: 2:39:01[h:]min:sec. CPU time: user 125151.06 sys 1691.16 (1329%). Peak memory: 40787228KB.

The router kept 13.4 of its 14 threads busy on average over the 131 sampled minutes (13.9 in
most), and under 10 only in six minutes where a batch was ending (2.1 at least), so the slow
tenths are work, not threads waiting for a batch's last worker. Against run 26's first round
on the RTL before the third write-queue word (77.1 minutes, 81,436 violations, 40.5 GiB on the
machine of that run), this one took 1.95 times as long and left 11% more violations; its
highest sample was 40,490,280 kB (38.6 GiB), at 07:56 UTC. The wire after the round is
1,815,195 um with 2,232,564 vias. The antenna check found no violation and no net unrouted.

Where the violations are
~~~~~~~~~~~~~~~~~~~~~~~~

The router's report of the round (``5_route_drc.rpt``, 50,554 markers) by the markers' x, in
the bands of the floorplan's SRAM cluster (doc/plan.rst, Strip and channel):

=====================  ==============  ===============  ================
Band                   x (um)          Markers          Share of width
=====================  ==============  ===============  ================
Input strip            0 to 15         3,521 (7.0%)     4.7%
West SRAM column       15 to 48.25     3,117 (6.2%)     10.4%
Channel                48.25 to 88.25  19,937 (39.4%)   12.5%
East SRAM column       88.25 to 121.5  5,039 (10.0%)    10.4%
East of the cluster    121.5 to 321    18,940 (37.5%)   62.1%
=====================  ==============  ===============  ================

.. figure:: 30_markers.png

   The router's 50,554 markers after round 0 over the cells and SRAMs of run 30's
   ``5_2_route.odb`` (``flow/marker_picture.tcl``, generated). At this scale the markers merge
   into solid white; they leave the SRAM columns' interiors and the northeast notch clear, and
   they cover the channel between the columns from top to bottom.

The channel, an eighth of the width, holds two fifths of the markers (38% of them on M2). It
holds the four lanes, the slot file and the lanes' write queues, whose third words are the
1,073 flops that the RTL gained after run 26. That it makes the router slower is likely but not
shown: no run has routed the current RTL with a wider channel or the queues elsewhere.

Going on in a new process
-------------------------

Run 30 was started before b6940db, so its stage wrote no state file. Its stamps were brought
to b6940db's content (``make`` of the three detailed-routing stamps) and
``5_2_route.state`` was written from the hook's line above (next round 1, 90,085 violations,
150.6 minutes, not complete, no deadline). The filled copy of the round's database was set
aside.

First try, b6940db (``make .../5_3_fillcell.odb PCU_THREADS=8 PCU_DRT_STOP_BY=11:10``): the
router read the round's wires without pin access (its call took 131 seconds) and began the
recovery pass in incremental mode at workers of 3 GCells. After 44 minutes it had not reported
a tenth of its workers, its highest sample was 41,941,608 kB (40.0 GiB), and it stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin front.accumulator.g_slot\[4\].bound_q\[96\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin store.point_store.lanes\[2\].queue.g_third.third_data\[122\]$_DFF_P_/D does not have access point

The database and the state file were left as they were. Two changes followed: the resumed stage
runs pin access again, and a resume before round 1 or 2, which rip up every net, skips the
recovery pass and takes one markers-only step, which returns at once, to get the router past
its first iteration (``make drt-resume-check`` now also resumes at round 3 through the
recovery pass; 11 of 11 cases pass). The stamps were brought to the new scripts' content again
and the state file kept.

Second try, at the commit of this record, without a deadline, to see round 1 start on the
block: pin access and track assignment took 430 seconds, then

.. code-block:: text

   [INFO FLW-9086] round 1 rips up every net, so no marker is recovered (0 after a markers-only step)

Round 1 then ran for 41 minutes without reporting its first tenth of workers (round 0 reported
its first tenth after 5.7), with the resident set climbing to 41,253,076 kB (39.3 GiB) at
10:20 UTC. It was stopped there by hand so that the work could land; the router writes nothing
until its process ends, so ``5_2_route.odb`` and ``5_2_route.state`` are still round 0's, and
the next ``make`` goes on from round 1 again.

Not run or not settled
----------------------

- Rounds 1 onwards have not run to their end. At the first round's pace, the second round (1.9
  times the first in run 26) takes about five hours, so a working session can run that round and
  little more, with ``PCU_DRT_STOP_BY`` set so that it stops before round 2. Rounds 2 to 7
  took 119.7 minutes in run 26; run after round 2 in one process, they need no recovery pass.
- The recovery pass has not finished on the block (it stopped at DRT-1231 in the first try,
  without pin access), so a resume before a round that rips up only at markers (round 3 on)
  costs at least as much as a round and has only been run on ORFS's gcd example.
- The markers-only step that gets a resumed router past its first iteration was seen on the
  block (FLW-9086), and round 1 after it ran for 41 minutes without error; its result is not
  known.
- Whether the channel causes the slow rounds is not tested.
- The schedule of this build now stops and goes on, so its routed result will not repeat one
  that ran in one process.
