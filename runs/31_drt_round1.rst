Run 31: second round of detailed routing, resumed from run 30's first round
===========================================================================

Run 31 goes on from run 30's ``5_2_route.odb`` (the current RTL's first round of detailed
routing) in a new router process and runs the schedule's round 1, which rips up every net:
``make .../5_3_fillcell.odb PCU_THREADS=8 PCU_DRT_STOP_BY=22:05`` at b942697, with ``-o`` for
the stamps of the stages up to global routing, the router at 14 threads under jemalloc, workers
of at most 5 GCells. The resident set and the router's processor use were sampled every 30 and
60 seconds. Beside it ran, one at a time and each on one core: the side-by-side runs of the
reset profile (a few minutes each), a synthesis of the RTL in a scratch build folder (10
minutes), and sign-off's lock, design, bench, coverage and mutants groups at one job (72
minutes).

Start
-----

The first ``make`` found that the detailed-routing input stamp, written at 09:30 UTC before
3581156 (10:25 UTC) last changed the scripts, no longer held the scripts' hashes. That change
touches only what a resumed stage does. The make therefore removed
``5_2_route.state`` and started round 0 again from ``5_1_grt.odb``. It was stopped during pin
access, about a minute in; the router writes nothing until its process ends, so round 0's
database (dated 08:32 UTC) was untouched. That make had brought the stamp to the scripts'
content, and the state file was written again with its five lines as run 30 had left them
(next round 1, 90,085 violations, 150.6 minutes, not complete, no deadline), dated after the
stamps. The second ``make`` went on from round 1:

.. code-block:: text

   [INFO FLW-9086] round 1 rips up every net, so no marker is recovered (0 after a markers-only step)

Pin access took 5.2 minutes, and the round began about 8 minutes after the make started.

Round 1
-------

======================  ==========  ==========  =====================
Workers done            Minutes     Violations  Router's memory (MB)
======================  ==========  ==========  =====================
10%                     39.7        588         11,634
20%                     62.8        1,270       12,631
30%                     79.8        1,485       24,647
40%                     116.8       1,990       37,230
50%                     123.1       2,775       9,388
60%                     161.7       3,537       10,403
70%                     185.9       4,334       11,934
80%                     204.7       4,570       25,205
90%                     244.4       4,851       37,694
100%                    250.5       4,829       9,144
======================  ==========  ==========  =====================

The hook's lines at the round's end:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6014.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      2      0      1      0      2      0      1      0      0      0      0
   CutSpcTbl            0      0      0      0     89      0     63      0     94      0    150      0
   EOL                  0    341      0     39      0     23      0      3      0     10      0      1
   Metal Spacing       51     88      0    457      0    125      0     59      0    189      0    155
   Recheck             15    760      0    364      0     46      0      0      0      0      0      0
   Short                0    347      6    120      0     72      0     59      1    118      1    105
   eolKeepOut           0   1773      0    127      0     85      0     21      0     48      0      3
   [INFO DRT-0267] cpu time = 56:10:51, elapsed time = 04:10:39, memory = 5700.52 (MB), peak = 42028.52 (MB)
   [INFO FLW-9081] round 1 (size 5, offset -1, rip-up 1): 250.7 min, 6014 violations, peak 41.0 GiB
   [INFO FLW-9087] detailed routing stops before round 2 with 6014 violations: round 2 could take 251 minutes and the deadline is 22:05 UTC

Round 1 took 250.7 minutes and left 6,014 violations. Run 26's round 1, on the RTL before the
third write-queue word and in the same process as its round 0, took 144.1 minutes and left
11,516; the two differ in RTL and in whether the router kept round 0's costs, so the counts
say nothing about either change alone. The wire after the round is 1,812,746 um with 2,217,624
vias (round 0: 1,815,195 um, 2,232,564 vias); the antenna check found no violation.

The router's own peak was 42,028.52 MB (41.0 GiB), and the highest sample 42,740,936 kB (40.8
GiB) at 18:05 UTC, between the round's 30% and 40% marks; at its 40% and 90% marks the router
reported 37,230 and 37,694 MB. Run 26's first two rounds peaked at 40.5 and 42.2 GiB. The router kept 13.3 of its 14 threads busy on average over 257 sampled minutes, and
under 10 in 14 of them.

The stage then stopped before round 2, whose time the hook takes as round 1's, and the make
ended with FLW-9088. ``5_2_route.odb`` (20:42 UTC) and ``5_2_route.state`` hold round 1's
result:

.. code-block:: text

   next_round 2
   violations 6014
   minutes {150.6 250.7}
   complete 0
   deadline 1798495500

Where the violations are
~~~~~~~~~~~~~~~~~~~~~~~~

The router's report of the round (``5_route_drc.rpt``, 6,014 markers) by the markers' x, in the
bands of run 30's record (the same script on run 30's report gives that record's counts):

=====================  ==============  ===============  ================  ===============
Band                   x (um)          Markers          Share of width    Round 0 (run 30)
=====================  ==============  ===============  ================  ===============
Input strip            0 to 15         484 (8.0%)       4.7%              7.0%
West SRAM column       15 to 48.25     395 (6.6%)       10.4%             6.2%
Channel                48.25 to 88.25  1,448 (24.1%)    12.5%             39.4%
East SRAM column       88.25 to 121.5  441 (7.3%)       10.4%             10.0%
East of the cluster    121.5 to 321    3,246 (54.0%)    62.1%             37.5%
=====================  ==============  ===============  ================  ===============

The channel still holds about twice its share of the width, but less than after round 0; 48%
of its markers are on M2 (698), against 64% of those east of the cluster (2,064).

.. figure:: 31_markers.png

   The router's 6,014 markers after round 1 over the cells and SRAMs of run 31's
   ``5_2_route.odb`` (``flow/marker_picture.tcl``, generated). Each marker is drawn as a cross
   of fixed size, so the picture shows where markers lie, not how many: they cover the logic
   around and between the SRAM columns and a cloud in the south arm of the L, and leave the
   northeast notch and most of the SRAMs' interiors clear.

Not run or not settled
----------------------

- Rounds 2 to 7 have not run. In run 26 they took 119.7 minutes, 54% of its first two rounds;
  at that share they would take about 3.6 hours here. Run in one process from round 2, they
  need no recovery pass; a stop before round 3 or later would need it, and it has not finished
  on the block. The next ``make`` is therefore best run without ``PCU_DRT_STOP_BY``, with about
  four hours kept free for it.
- The ECO's two rounds, the routing check, the final database, sign-off and the hand-off views
  are not run on the current RTL.
- Whether the channel causes the slow rounds is not tested.
- The schedule of this build stopped twice and went on, so its routed result will not repeat a
  build that runs in one process.
- The layout was synthesized at 13d49bd. The RTL's verdict assertion changed after it (not
  synthesized); synthesis of the current RTL in a scratch build folder gives a netlist of the
  same function with other names and mapping (153,052 cells against 153,059), so the
  synthesis stamp of this build folder no longer matches the sources, and the stages up to
  global routing are kept with ``-o``.
