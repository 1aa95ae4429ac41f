Run 36: the current RTL from synthesis at 8b3de72, toward the ECO rounds and sign-off
=====================================================================================

Why
---

No layout of the current RTL has finished, and the build folder of runs 33 to 35 was lost, so
the ECO's rounds (with the clean-up passes of 71a6b6b in processes of their own), the routing
check, the final database and sign-off's whole run had no routed database to start from. Run 36
builds the block again from an empty build folder with the flow of 8b3de72. That flow's stages
up to detailed routing have the inputs of run 35's (e3f32ef): the commits since then change the
ECO's routing stage, its checks and documents only.

What ran
--------

On a machine with 15 cores (Intel Xeon at 2.00 GHz) and 47 GiB, with nothing else running but
the short report sessions named below, from 05:27 UTC:

.. code-block:: text

   make .../5_2_route.state PCU_THREADS=7 PCU_DRT_STOP_BY='2026-12-31 12:50'

at 8b3de72, seven threads as in run 35's placement to global routing, and the router at 14
threads under jemalloc with workers of at most 5 GCells. A second command waits for it and then
runs ``make signoff PCU_THREADS=7`` with the same deadline, which goes on to the fill, the ECO's
rounds and sign-off only if the detailed-routing schedule is complete (otherwise the fill stage
stops with FLW-9088 and leaves ``5_2_route.odb`` and its state file as they are).

Synthesis to global routing
---------------------------

=====================================  ==========================  ==========================
Figure                                 Run 35                      Run 36
=====================================  ==========================  ==========================
Synthesis                              153,052 cells, 34,519 um2   153,052 cells, 34,519 um2
                                       (run 34's)
Placement (``make flow-reports``)      156,953 cells, -5.2 ps,     156,953 cells, -5.2 ps,
                                       TNS -42.5 ps                TNS -42.5 ps
SLVT share at placement                8.2%                        8.2%
Accumulator at placement               3,102 um2, loop +216.4 ps   3,102 um2, loop +216.4 ps
Register mean after the tree           675.9 ps                    675.9 ps
Clock trim                             552 buffers, groups -24.5   552 buffers, groups -24.5
                                       to +64.1 ps                 to +64.1 ps
Hold buffers after the tree            2,368                       2,368
Global routing                         no overflow after 12,       no overflow after 12,
                                       2,321,002 um                2,321,002 um
After the repair with global routes    -23.28 ps, TNS -459.55 ps,  -23.28 ps, TNS -459.55 ps,
                                       hold -20.08 ps              hold -20.08 ps
=====================================  ==========================  ==========================

Every figure repeats run 35's, and ``make flow-congestion`` on run 36's ``5_1_grt.odb`` wrote a
picture equal byte for byte to ``35_congestion.jpg`` (``cmp``), which therefore stands for this
run too. Run 35's synthesis was run 34's, at 8 threads; run 36 synthesized at 7, with the same
netlist.

The stages took longer on this machine than on run 35's, with nothing beside them:

=====================================  ==========================  ==========================
Stage                                  Run 35 (beside run 34)      Run 36
=====================================  ==========================  ==========================
Synthesis                              not kept (run 34's)         17.9 min
Floorplan                              not kept (run 34's)         3.8 min
Placement                              global placement 16.0 min   37.3 min (global placement
                                                                   25.1)
Clock tree                             32.1 min                    61.1 min
Global routing and its repair          80.8 min                    143.7 min (routing 43.3)
=====================================  ==========================  ==========================

Synthesis to the repaired global routes took 4 h 24 min (05:27 to 09:51 UTC), against about
2 h 25 min for run 34 on its machine.

Detailed routing
----------------

Pin access and track assignment took 117 seconds. Round 0 took 140.7 minutes (run 35: 54.8),
with the same count at each tenth of its workers as run 35 (6,737 at 10%, 54,461 at 100%),
and left 74,698 violations, as run 35, at a peak of 39.2 GiB:

.. code-block:: text

   [INFO FLW-9081] round 0 (size 5, offset 0, rip-up 1): 140.7 min, 74698 violations, peak 39.2 GiB
   [INFO FLW-9087] detailed routing stops before round 1 with 74698 violations: round 1 could take 281 minutes and the deadline is 12:50 UTC

The stage wrote ``5_2_route.odb`` and ``5_2_route.state`` (next round 1) at 12:15 UTC, in the
build folder outside the repository, and the chained ``make signoff`` stopped at the fill stage
with FLW-9088, as it should. A later ``make`` goes on from round 1, which rips up every net.

Pin access with and without wires, on ORFS's gcd example
--------------------------------------------------------

Run 32's process, which went on from a routed database, stopped with DRT-1231 on a pin that the
database gave a preferred access point. One possible cause is that pin access in a process that
has read wires gives other access points than in the process that laid them. On ORFS's gcd
example, routed with the project's hooks through rounds 0 and 1, the access points were wiped
and computed again (``pin_access``) in a new process twice, once with the wires and once with
every signal wire destroyed first: both gave every one of the 1,183 signal pins the same
preferred access point as the database that global routing wrote. On gcd, therefore, the wires
do not change pin access; on the block this has not been tried, and the cause of run 32's stop
is still not found.

Not run or not settled
----------------------

- Detailed routing's rounds after round 0, the ECO's two rounds, the routing check, the final
  database and GDS, sign-off's whole run, ``make accumulator`` and ``make handoff``: not run.
- The cell count, area and SLVT share after the repair with global routes were not read, as in
  run 35: a report session beside detailed routing would share its memory.
- Why this machine takes about twice as long per stage is not known; only its processor's
  name and clock were read.
