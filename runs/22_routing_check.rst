Runs 22 and 23: a second ECO round, the routing check and its clean-up
======================================================================

Run 21 left sign-off's routing check with 183 markers and its DRC with 2, between nets that the
ECO held and nets that it routed again, where the router had counted none; 12 pins over the slew
limit at SS; and 3 clock pins over 60 ps at TT. Run 22 routed the second ECO round that had
stopped before its routing in the last trials, found why the router misses those markers, and
checked and cleaned its result. Run 23 tried the third round's repair stage with the slew fixes
that run 22 called for.

Run 22: the second round's routing
----------------------------------

The fifth trial's repair stage (at 9d696e3, see `run 21's record <21_eco_rounds.rst>`_) was
routed as it stood, with ``flow/eco_route.tcl`` of 9d696e3 (``logs/run22d.sh`` in the cache,
8 threads, the router at 14):

.. code-block:: text

   [INFO FLW-9102] ECO routing: 352 nets to route, and 1940 neighbours of the 183 added, moved or resized cells to route again (1009 of them without guides, given 71293 from their wires); 164027 nets held (4200879 shapes, 338094 of them patches)
   [INFO FLW-9081] round 0 (size 5, offset 0, rip-up 1): 12.7 min, 9821 violations, peak 39.3 GiB
   [INFO FLW-9081] round 1 (size 5, offset -1, rip-up 1): 13.8 min, 1732 violations, peak 39.4 GiB
   [INFO FLW-9081] round 2 (size 5, offset -4, rip-up 1): 1.6 min, 1042 violations, peak 39.4 GiB
   [INFO FLW-9081] round 3 (size 5, offset 0, rip-up 0): 1.6 min, 141 violations, peak 39.4 GiB
   [INFO FLW-9081] round 8 (size 5, offset -4, rip-up 0): 2.4 min, 5 violations, peak 39.4 GiB
   [INFO FLW-9081] round 21 (size 5, offset -2, rip-up 0): 0.2 min, 0 violations, peak 39.4 GiB
   [INFO ANT-0002] Found 0 net violations.

The stage took 41 minutes. Its peak, 39.4 GiB (42.3 GB), is over the 40 GB limit, as in every
routing of this block: the first two rounds set it whatever the number of nets routed (2,292
here, 9,837 in run 21's round at 41.3 GiB).

Sign-off's timing groups on this result (``signoff run --only
corners,parasitics,slack,electrical,sdc,constrained,exceptions,clocks``, in a worktree of
fb76a06 with this build folder):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 892 s
           fail slew/func/SS: 9 pins over; worst front.g_lane[3].bound_lane.pair_gate.gate/SE 0.3791 ns (at most 0.32), front.g_lane[3].bound_lane.pair_gate.gate_split1/SE 0.3716 ns (at most 0.32)
           fail slew/func/TT: 9 pins over; worst front.g_lane[3].bound_lane.pair_gate.gate/SE 0.37 ns (at most 0.32)
           fail slew/func/FF: 3 pins over; worst front.g_lane[3].bound_lane.pair_gate.gate/SE 0.3668 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 896 s
   FAIL  slack        36 of 37 items passed, 898 s
           fail pending/*: nothing fails under the pending row cascavel_pcu:slack: remove the row
   PASS  corners      11 of 11 items passed, 898 s
           fail slew/func/TT: 77.463 ps (at most 60), front.verdict.carried[14]$_DFF_P_/CLK; 10 of 18131 pins over
   PASS  sdc          23 of 23 items passed, 4107 s
   figures: period_ns=1.111 setup_slack_ns=0.009977 hold_slack_ns=0.002962 ...

Every setup and hold check passes in both modes at SS, TT and FF (the slack group fails only on
its pending row, which has nothing under it). From sign-off's path table:

============  ==============  ==============  ==============
Least slack   SS              TT              FF
============  ==============  ==============  ==============
Setup         +10.0 ps        +130.2 ps       +192.6 ps
Hold          +5.9 ps         +4.7 ps         +3.0 ps
============  ==============  ==============  ==============

Against run 21, setup gained 7.8 ps and hold at FF lost 1.4 ps. Two misses remain and one grew:

- **Slew, 9 pins at SS.** Three are the scan enables of the ``front.g_lane[3]`` pair gates on
  ``net48487``, the net of a wire buffer (BUFx12f) to four clock gates: 20.7 ps at the buffer,
  381.7 ps at the far gate on the flow's extraction. Both rounds repaired it with 30 percent
  off the limit and changed nothing, because the repair's estimate of the net reads 163.5 ps,
  under half of its extraction. The other six are the loads of ``net37132``: 228 ps on the
  flow's extraction before the round, 334.6 ps after it, since it was routed again as a
  neighbour.
- **Clock slew at TT, 10 pins (worst 77.5 ps; run 21: 3 pins, 62.4 ps).** The round gave four
  leaf drivers the next size (BUFx12 to BUFx16f), and their nets were routed again. The net of
  ``clkbuf_2_3_0_front.verdict.g_carry.g_stage[2].gate.gated_clk_split2`` (11 flops, among them
  ``front.verdict.carried[14]``) had 49.6 um on M7, 54.5 um on M6 and under 7 um on M2 to M5 in
  run 21; routed again it has 37.0 um on M3, 28.5 um on M2, 15.4 um on M4, 55.0 um on M5 and
  15.8 um on M6, and its worst clock pin went from 58.4 ps to 81.4 ps at SS on the flow's
  extraction, with the larger driver. Clock nets routed again by the ECO lose the upper layers
  that their first routing gave them: the incremental global router gave this net 42 guides on
  M2, 19 on M3 and 10 on M1 against 12 on M4 to M6 (read from the round's placed database),
  although the clock nets' layers start at M4. Not fixed (see below).

Why the router misses markers beside held nets
----------------------------------------------

The router's own rule check, ``drt::check_drc``, had been stopped by the kernel past 46 GB on
run 21's database. On the same database (``6_final.odb``, every net regular):

=========================================================  ==========================================
Trial                                                      Result
=========================================================  ==========================================
Boxes of 6 um around three of sign-off's markers           each marker listed, 6 to 11 s a box, 3.9 GiB
Whole block, guides set aside in memory                    28.9 GiB after 3 minutes, still rising;
                                                           stopped
Boxes of 1, 20 and 40 um                                   8.6 s, 5.3 s and 46.8 s; 40 um held 9.8 GiB
Whole die in 40 um tiles, the global router's GCells       449 markers between nets in 1,045 s: the
                                                           183 of sign-off (95 net pairs, every one
                                                           found) and 266 more, all on the edges of
                                                           the check's 7-GCell workers (3.99 um);
                                                           2,484 markers within one net
Two 40 um tiles, checked on 0.57 um and on 0.85 um GCells  26 markers that both grids find, exactly
and kept where both find them                              sign-off's 26 there; 270 found on one grid
                                                           only dropped, and no marker within one net
                                                           left
=========================================================  ==========================================

The guides had held the memory: with them the check's guide reader passed 46 GB; without them
the whole block loads in 3.9 GiB, and a 40 um tile adds its rule workers. Run 18's routed block,
which had no ECO and no marker at sign-off, shows the same markers within one net in a 20 um
tile as run 21 does, so those were the check's own, at the workers' edges. So the router does
see a rule break between a held and a routed wire when it checks every net as regular; during
the ECO's routing it reported none of them. That the cause is the held nets' being special
wires during routing stands as before: it is the one difference between the two checks, and
was not taken further.

The routing check (b2cde21)
---------------------------

``flow/eco_check.tcl`` runs that check on the last round's result, in 40 um tiles on both GCell
grids, and ``flow/flow.mk`` routes the nets of its markers again with every other net held
(``flow/eco_cleanup.tcl``), then checks the tiles around them, for at most two passes. On run
22's result:

.. code-block:: text

   [INFO FLW-9112] routing check of 5_7_eco_route.odb: 220 markers in 72 tiles of 40 um (the whole die), found on GCells of 0.57 um and of 0.85 um (3613 markers found on one only), 1552 s, guides of 11137 nets set aside: 46 Corner Spacing/M2, 10 Corner Spacing/M3, 14 Corner Spacing/M4, 4 Corner Spacing/M5, 93 Lef58EolKeepOut/M3, 15 Lef58EolKeepOut/M4, 3 Lef58EolKeepOut/M6, 30 Lef58SpacingEndOfLine/M3, 2 Lef58SpacingEndOfLine/M4, 3 Metal Spacing/M3
   [INFO FLW-9108] ECO clean-up pass 1: 220 violations; _000320_, _002573_, ... routed again with every other net held
   [INFO FLW-9081] round 0 (size 5, offset 0, rip-up 1): 8.9 min, 2721 violations, peak 33.3 GiB
   [INFO FLW-9081] round 1 (size 5, offset -1, rip-up 1): 10.1 min, 433 violations, peak 33.7 GiB
   [INFO FLW-9081] round 3 (size 5, offset 0, rip-up 0): 0.5 min, 35 violations, peak 33.7 GiB
   [INFO FLW-9081] round 64 (size 5, offset -4, rip-up 0): 0.0 min, 5 violations, peak 33.7 GiB
   [ERROR FLW-9109] 5 routing violations left after 1 clean-up passes (5_eco_clean1_violations.odb kept)

The first pass routed the 216 nets that the markers name (101 of them given guides from their
wires). The router left 5 violations that it could not move: an end-of-line and spacing break
between ``net41191`` and ``net41190`` on M2, and a spacing break on M7 between ``net37374``,
held, and the clock trunk ``clknet_0_front.accumulator.g_slot[9].slot_clk_split2``, routed again
with its double-spacing rule. The stage stopped on them (FLW-9109), although the next check
would find them and the next pass route both nets of each. The clean-up stage now hands them on
when a check follows (``PCU_CLEANUP_CHECKED=1``, FLW-9116); the rest of the loop ran by hand with
that code (``logs/run22f.sh``): the kept database finished as the stage now finishes it, then

.. code-block:: text

   [INFO FLW-9112] routing check of 5_eco_clean1.odb: 23 markers in 55 tiles of 40 um (55 tiles around the 216 nets of 5_eco_check0.rpt), found on GCells of 0.57 um and of 0.85 um (3597 markers found on one only), 1420 s, guides of 11238 nets set aside: 8 Corner Spacing/M2, 1 Corner Spacing/M3, 1 Corner Spacing/M4, 1 Corner Spacing/M5, 3 Lef58EolKeepOut/M2, 3 Lef58EolKeepOut/M3, 3 Lef58EolKeepOut/M5, 1 Lef58SpacingEndOfLine/M3, 1 Lef58SpacingEndOfLine/M5, 1 Metal Spacing/M2
   [INFO FLW-9108] ECO clean-up pass 1: 23 violations; _005606_, _012468_, ... routed again with every other net held
   [INFO FLW-9081] round 5 (size 5, offset -1, rip-up 0): 0.7 min, 0 violations, peak 16.9 GiB
   [INFO FLW-9112] routing check of 5_eco_clean2.odb: 1 markers in 29 tiles of 40 um (29 tiles around the 27 nets of 5_eco_check1.rpt), found on GCells of 0.57 um and of 0.85 um (2131 markers found on one only), 822 s, guides of 11248 nets set aside: 1 Corner Spacing/M2
   [ERROR FLW-9113] 1 markers left after 2 passes

The second pass routed the 27 nets of the 23 markers, and its router converged; the check then
found one corner spacing on M2 between ``net46046`` and ``net43346``, and the loop, at two passes,
stopped. A third pass ran by hand (``logs/run22g.sh``):

.. code-block:: text

   [INFO FLW-9081] round 1 (size 5, offset -1, rip-up 1): 0.4 min, 0 violations, peak 10.4 GiB
   [INFO FLW-9112] routing check of 5_eco_clean3.odb: 0 markers in 6 tiles of 40 um (6 tiles around the 2 nets of 5_eco_check2.rpt), found on GCells of 0.57 um and of 0.85 um (540 markers found on one only), 168 s, guides of 11248 nets set aside

The flow now allows three passes (138a33b). The clean result went on as ``5_route.odb`` to the
final stages and the GDS. The loop took about two hours (17:12 to 19:14, with the by-hand restarts): the whole-die check
26 minutes, the three passes 37, 11 and 4 minutes of routing, and the checks around them 24, 14
and 3 minutes, at 8 threads.
The check was seen to fail on a bad input: on run 21's database, whose markers sign-off had
listed, it listed them (above); its other stops (FLW-9111, a report it cannot read) have not
been seen.

Sign-off on run 22
------------------

The whole sign-off run and the project's checks ran on the final database (``make signoff-run
PCU_THREADS=10`` at d2a8b5a, in a checkout with the locked limits' folder beside it, its build
folder linked to run 22's):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 1600 s
   OPEN  electrical   7 of 13 items passed, 1683 s
           fail slew/func/SS: 9 pins over; worst front.g_lane[3].bound_lane.pair_gate.gate/SE 0.3791 ns (at most 0.32), front.g_lane[3].bound_lane.pair_gate.gate_split1/SE 0.3715 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1686 s
   PASS  drc          3 of 3 items passed, 1958 s
   OPEN  mutants      1 of 2 items passed, 2092 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   OPEN  clocks       14 of 16 items passed, 4541 s
           fail slew/func/TT: 77.462 ps (at most 60), front.verdict.carried[14]$_DFF_P_/CLK; 10 of 18131 pins over
   PASS  routing      6 of 6 items passed, 5649 s
   figures: ... cell_area_um2=22485 wire_length_um=1.9456e+06 power_mw=109.57 period_ns=1.111 setup_slack_ns=0.01009 hold_slack_ns=0.002722 ...
   SIGNOFF OPEN cascavel_pcu (not signed off): 25 passed; open: mutants, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   reset_sim: pass, every control output is known after both resets of 8 cycles
   slvt_share: pass, 11.9 % SLVT (19,394 of 163,384 cells), limit 32 %
   scan_shift: pass, 8 chains of 2579, 2578, 2579, 2578, 2579, 2578, 2579, 81 flops shift 64 bits each
   utilization  47.1 % of the L (22770 um2 cells, 15561 um2 SRAMs, 81398 um2 core)
   check_floorplan: pass
   failed: signoff-verdict

The whole target took 1 h 40 min and failed only on the verdict line, as it must on ``SIGNOFF
OPEN``; the project's checks pass. The routing check and the DRC pass, where run 21 had 183 and
2 markers, and so does the layout comparison. Every other group that passed on run 21 passes again (placement, macros, grid,
power, ir, sdc, constrained, exceptions, corners, parasitics, size, design, bench, coverage,
equiv, rtl, structure, crossings, gatesim, goals). Least slacks from sign-off's path table:

============  ==============  ==============  ==============
Least slack   SS              TT              FF
============  ==============  ==============  ==============
Setup         +10.1 ps        +131.2 ps       +192.4 ps
Hold          +5.9 ps         +5.6 ps         +2.7 ps
============  ==============  ==============  ==============

The clean-up passes moved hold at FF from +3.0 to +2.7 ps and left the slew and clock misses as
they were before the check. The run wrote its figures to ``runs/signoff.csv`` (power 109.57 mW,
cell area 22,485 um2).

``make handoff`` and ``make handoff-check`` on the same database (at d2a8b5a, 10 min 33 s): the
view check passes, and the boundary check passes at FF and fails at SS, where six ``pt_data``
inputs miss hold by up to 4.8 ps against their budget (run 21: five, 4.2 ps); the integration
notes give the figures.

.. figure:: 22_final.png
   :width: 600

   Run 22's block after the routing check and its three clean-up passes (``flow/picture.py`` on
   the final DEF).

Run 23: the third round's repair stage (trial)
----------------------------------------------

Run 23 ran the third round's repair stage only, at b2cde21, on run 22's routed result before
its check (``5_7_eco_route.odb``, as ``PCU_ECO_ROUNDS=3`` would), in a copy of run 22's build
folder (``logs/run23a.sh``), to judge the slew repair by net before paying for a routing:

.. code-block:: text

   [INFO FLW-9090] ECO before: setup  slow  worst       8.4 ps  endpoints     0  total        0.0 ps
   [INFO FLW-9090] ECO before: hold   fast  worst       4.6 ps  endpoints     0  total        0.0 ps
   [INFO FLW-9097] ECO: 12 clock pins over 64 ps at SS, 2 of 2 drivers resized
   [INFO FLW-9099] ECO: after resizing, 9 clock pins over 64 ps at SS (worst 79.3 ps)
   [INFO FLW-9105] ECO: 22 nets with a load pin over 280 ps at SS, 1105 more over 200 ps
   [INFO FLW-9114] ECO: slew of net37132: 334.6 ps extracted, 163.4 ps estimated, repaired with 56% off the limit
   [INFO FLW-9114] ECO: slew of net48487: 379.1 ps extracted, 163.5 ps estimated, repaired with 61% off the limit
   [INFO RSZ-0032] Inserted 49 hold buffers.
   [INFO FLW-9090] ECO repaired: setup  slow  worst       8.4 ps  endpoints     0  total        0.0 ps
   [INFO FLW-9090] ECO repaired: hold   fast  worst      10.0 ps  endpoints     0  total        0.0 ps
   [INFO FLW-9091] ECO: 152 nets changed, the wires of 77 removed (1941 guides made from the wires of nets that had none)

The flow's extraction reads run 22's result within 1.6 ps of sign-off (setup +8.4 ps against
+10.0 ps at SS, hold +4.6 ps against +3.0 ps at FF). Every one of the 22 slew nets reads under
its extraction in the repair's estimate, by a factor of 1.25 to 5.5, so 21 of them were
repaired with 46 to 84 percent off the limit where 30 had been taken (the last, at 1.25, kept
30); the repair put a buffer on
``net48487`` and on ``net37132``, which two rounds at 30 percent had left alone. 1,105 nets
over 200 ps go to the routing stage as nets to hold rather than route again as neighbours.
The round was not routed: its routing needs the machine to itself (about 40 GiB), and sign-off
on run 22's cleaned result came first. The clock drivers' resizing is in it unchanged, and it
would route two clock nets again, which run 22 showed can lose their upper layers.

A second trial of the same stage kept each changed clock net's guides, with only the global
router's guides near its changed pins added (not committed). Its four clock nets kept 37 to 83
guides each, but the net of ``clknet_2_3_0_front.verdict.g_carry.g_stage[2].gate.gated_clk_split2``
kept 43 guides on M2, 20 on M3 and 11 on M1: a held net keeps its guides, and these were the
ones that run 22's round gave it. Keeping guides cannot bring back the upper layers once a round
has taken them, so the change was dropped; the guides of a clock net routed again have to be
held to the clock layers away from its pins.

Not run or not settled
----------------------

- **Clock slew at TT** (10 pins, worst 77.5 ps, run 22 before its check): the ECO's incremental
  global router puts the clock nets that it routes again on M1 to M3. Next: hold those nets'
  guides to the clock layers away from their pins (keeping their guides was tried and does not
  help, above), or no clock resizing in a later round; the third round's repair stage (run 23)
  still resizes two drivers.
- **Slew** (9 pins at SS on two nets, run 22 before its check): the third round's repair stage
  buffers both nets, but the round has not been routed, and the holding of nets near the limit
  in ``flow/eco_route.tcl`` has not run.
- **Routing memory**: the ECO's routing peaked at 39.4 GiB (42.3 GB) and the first clean-up pass
  at 33.7 GiB, over the 40 GB limit.
- A whole ``make signoff`` from a clean checkout with ``PCU_ECO_ROUNDS=2`` has not run; run 22
  was built stage by stage in copies of earlier build folders, its loop partly by hand.
- The routing check's stops FLW-9111 (a report it cannot read) and FLW-9115 (no list of nets
  near the slew limit) have not been seen to stop a run, nor FLW-9116 to hand on violations.
