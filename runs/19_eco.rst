Run 19: the ECO on the routed block
===================================

Run 18 left the routed, filled block with a setup miss of 11.3 ps at one endpoint, hold misses
of 4 to 25 ps from input ports (``scan_in[0]`` in both modes, ``core_rst_n`` into its
synchronizer in shift mode), 121 pins over the slew limit at SS and 21 clock pins over 60 ps of
slew at TT. Run 19 runs the ECO on run 18's routed database (``5_3_fillcell.odb`` in run 17's
build folder): repair with the routed wires' own extraction, place only the new and resized
cells, and route only the nets that changed, keeping every other wire.

The ECO is two stages, each with its saved database (``make -f flow/flow.mk flow-final
PCU_ECO=1 PCU_THREADS=12``): ``flow/eco.tcl`` repairs and places (``5_4_eco_placed.odb``), and
``flow/eco_route.tcl`` routes (``5_route.odb``). Both stages were rewritten during the run, as
the trials below show; the records of each trial are the tool's own lines.

Repair
------

``flow/eco.tcl`` ran at c09e623 after two trials that stopped at their first repair step:

- The repair stopped with ``EST-0104 inconsistent parasitics state``: the clock drivers had been
  resized outside the repair, which leaves the estimator with nets to update. The parasitics
  are now set again after that step (99b6c96).
- ``repair_timing`` stopped with ``GRT-0703 No segment was found in the routing that connects
  to the pin position``. On a routed database the command switches its parasitics source to
  the routing, and then has the global router re-estimate every net that it changes, which
  fails once a pin leaves its net's guides. The ECO runs its own copy of the command, made at
  run time from the installed one with only that switch replaced, so that changed nets keep
  placement estimates and are routed once at the end; the copy stops (FLW-9100) if the
  installed command no longer reads as expected (c09e623).

The repair read the routed block with its own extraction, both corners in one session, with
the reset pins' hold path into their synchronizers timed as scan shift times it:

.. code-block:: text

   [INFO FLW-9090] ECO before: setup  slow  worst     -11.3 ps  endpoints     1  total      -11.3 ps
   [INFO FLW-9090] ECO before: hold   slow  worst     -19.3 ps  endpoints     2  total      -27.3 ps
   [INFO FLW-9090] ECO before: hold   fast  worst     -24.3 ps  endpoints     5  total      -32.2 ps
   [INFO FLW-9097] ECO: 45 clock pins over 64 ps at SS, 8 of 8 drivers resized
   [INFO FLW-9099] ECO: after resizing, 9 clock pins over 64 ps at SS (worst 67.9 ps)
   [INFO RSZ-0034] Found 59 slew violations.
   [INFO RSZ-0038] Inserted 63 buffers in 59 nets.
   [INFO RSZ-0043] Swapped pins on 3 instances.
   [INFO RSZ-0046] Found 606 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 105 hold buffers.
   [INFO FLW-9090] ECO repaired: setup  slow  worst       5.0 ps  endpoints     0  total        0.0 ps
   [INFO FLW-9090] ECO repaired: hold   slow  worst      12.1 ps  endpoints     0  total        0.0 ps
   [INFO FLW-9090] ECO repaired: hold   fast  worst      10.0 ps  endpoints     0  total        0.0 ps
   [INFO FLW-9091] ECO: 1293 nets changed, the wires of 650 removed

The ECO reads the same setup figure as sign-off did on run 18 (-11.3 ps at the same endpoint),
and its hold figure at the fast corner (-24.3 ps) is within 0.3 ps of sign-off's shift-mode
figure at FF. The flow's extraction of run 18's final database, set against sign-off's with
``scripts/correlation.py``, put the worst 200 setup endpoints at SS at most 4.9 ps apart (median
0.0) and the worst 200 hold endpoints at FF at most 2.6 ps apart, which sets the setup margin of
5 ps; the hold margin is the flow's 10 ps.

The eight resized clock drivers are leaf buffers of gate copies (seven BUFx8 to BUFx12, one
BUFx12 to BUFx16f), whose leaves the tree builder had loaded with a balancing cell. The limit is
60 ps at TT, and on run 18 a clock pin's slew at TT was about 0.83 of its slew at SS, so the
ECO aims at 64 ps at SS. Detailed placement then moved 652 cells, at most 17.6 um, with every
unchanged cell locked.

Routing the changed nets
------------------------

The detailed router's incremental mode reroutes only the nets without wires, but each of its
workers copies every net within its reach, and the workers of a batch stay in memory until the
batch ends. On this block that does not fit in the machine:

=====================================  ===============================================================
Trial                                  What it did
=====================================  ===============================================================
Incremental rounds, workers of 5       44.4 GiB sampled three minutes into the first round, still
GCells (in the repair's session)       rising with 2 GiB free; stopped
Incremental rounds, workers of 48      Peak sample 43.4 GiB; 2,624,441 violations at 30% of the first
GCells (``flow/eco_route.tcl``)        round after 24 minutes; stopped
Every net with wires held as special   164,664 nets held (3,918,400 shapes), 1,296 routed; rounds left
wires, the rest routed                 1,641, 239, 103, 55, 54 and 54 violations, peak 32.2 GiB; the
                                       stubborn-tile round then grew past 45 GiB in a minute and was
                                       stopped; the 54 were mostly shorts on M2 beside moved cells
Neighbours of moved cells kept as      137,394 violations at 10% of the first round (rip-up of all),
regular nets with their wires          284,295 at 10% with the first round incremental, 279,148 with
                                       clock nets held too; stopped each time
Neighbours routed again from their     see below
guides
=====================================  ===============================================================

Holding a net means making it a special net for the router, with its shapes as special wires
of the same rectangles, its regular wire set aside, and its guides cleared; after routing the
special wires are removed and the regular wire is attached again, unchanged. A trial on a
routed test block (the platform's small example design, six nets routed again among 425 held)
reached no violation and kept every held wire. The router computes pin access again for every
cell, since its writer stops on the stored access points beside cells that the ECO added.

The cause of the violations with neighbours kept as regular nets was not found; routed again
from their guides they behave as the changed nets do. Neighbours are the signal nets with a
shape on M1 to M3, or a via from M1 or M2, within 0.2 um of a cell whose every signal pin is on
a changed net (664 cells).

With the neighbours routed again, 7,257 nets were routed among 158,703 held ones, on detailed
routing's own schedule (``flow/drt_rounds.tcl``, workers of 5 GCells, 14 threads, jemalloc),
and the rounds reached no violation in the nineteenth:

.. code-block:: text

   [INFO FLW-9102] ECO routing: 1296 nets to route, and 5961 neighbours of the 664 added, moved or resized cells to route again; 158703 nets held (3456148 shapes)
   [INFO FLW-9081] round 0 (size 5, offset 0, rip-up 1): 21.8 min, 24889 violations, peak 40.8 GiB
   [INFO FLW-9081] round 1 (size 5, offset -1, rip-up 1): 24.0 min, 4104 violations, peak 41.0 GiB
   [INFO FLW-9081] round 2 (size 5, offset -4, rip-up 1): 3.8 min, 2418 violations, peak 41.0 GiB
   [INFO FLW-9081] round 3 (size 5, offset 0, rip-up 0): 1.9 min, 270 violations, peak 41.0 GiB
   [INFO FLW-9081] round 4 (size 5, offset -1, rip-up 0): 0.8 min, 48 violations, peak 41.0 GiB
   [INFO FLW-9081] round 7 (size 5, offset -3, rip-up 0): 0.2 min, 31 violations, peak 41.0 GiB
   [INFO FLW-9081] round 8 (size 5, offset -4, rip-up 0): 2.9 min, 3 violations, peak 41.0 GiB
   [INFO FLW-9081] round 16 (size 5, offset -4, rip-up 0): 0.2 min, 3 violations, peak 41.0 GiB
   [INFO FLW-9081] round 17 (size 5, offset -2, rip-up 1): 0.1 min, 7 violations, peak 41.0 GiB
   [INFO FLW-9081] round 18 (size 5, offset 0, rip-up 0): 0.0 min, 0 violations, peak 41.0 GiB
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The rounds took 57 minutes, and the stage about 62 with the holding and pin access. No held net
came back with other wires (the stage stops otherwise, FLW-9103), and no net is left unrouted.
The peak, 41.0 GiB in the first two rounds, is again over the 40 GB limit: every round still
reaches every worker of the block, and a worker holds the held nets' shapes for its checks. Fill,
the final report and the GDS followed in about 10 minutes.

Clocks with the flow's extraction
---------------------------------

The flow's clock report on the final database, with its own extraction and one corner a session
(``make -f flow/flow.mk flow-clock-report PCU_REPORT_STAGE=6_final
PCU_CLOCK_PARASITICS=extraction``):

=================  ==========  ==========  ==========  ==========
Group              SS spread   SS, run 18  FF spread   FF, run 18
                   (ps)        (ps)        (ps)        (ps)
=================  ==========  ==========  ==========  ==========
Port registers     50.6        47.0        33.9        31.7
SRAM clock pins    84.9        86.1        41.3        42.2
Gated flops        74.4        72.1        47.6        48.5
Ungated flops      61.5        58.1        38.8        37.0
All core_clk       90.9        90.0        47.6        48.5
=================  ==========  ==========  ==========  ==========

The worst clock pin slew fell from 79.4 ps to 69.5 ps at SS (44 pins over 60 ps, against 68),
at ``front.verdict.g_carry.g_stage[0].stage_q[109]``, and from 60.3 ps to 58.6 ps at FF. The
port registers spread 3.6 ps more than in run 18, still inside the specification's 55.6 ps.

Sign-off, in parts
------------------

The sign-off groups ran side by side on the final database, each with its own output folder
(``signoff run signoff/cascavel_pcu.toml --only GROUPS -j N --out DIR``, at f656d97, whose
sign-off configuration is that of the ECO run):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1672 s
           fail slew/func/SS: 48 pins over; worst _149841_/B2 0.4517 ns (at most 0.32), _147897_/B2 0.4516 ns (at most 0.32)
           fail slew/func/TT: 23 pins over; worst _149841_/B2 0.4206 ns (at most 0.32), _147897_/B2 0.4205 ns (at most 0.32)
           fail slew/func/FF: 21 pins over; worst _149841_/B2 0.4082 ns (at most 0.32), _147897_/B2 0.4082 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 1678 s
   OPEN  slack        35 of 36 items passed, 1680 s
           fail setup/func/SS: -0.008807 ns (at least 0), front.cone_test.s3_s_carry[99]$_DFF_P_/QN to front.cone_test.s4_s_significand[64]$_SDFF_PP0_/D; 1 of 39486 endpoints miss, by 0.008807 ns in all
   PASS  corners      11 of 11 items passed, 1680 s
   FAIL  lvs          6 of 7 items passed, 409 s
           fail gds/wires: 22 wires, vias or pins of the database are missing from the GDS: on M2 at 50.736 19.557 um, on M2 at 125.976 20.943 um, on M2 at 111.714 25.803 um, on M2 at 194.376 27.963 um, on M2 at 136.236 31.437 um and 17 more
   FAIL  routing      5 of 23 items passed, 3038 s
           fail rules/Corner_Spacing/M2: 1891 in .../routing/violations.txt: _000009_ and _076163_ at 291.699 76.005 um, ...
           fail rules/Corner_Spacing/M3: 10367 in .../routing/violations.txt: _000004_ and _092349_ at 282.699 138.411 um, ...
           fail rules/Corner_Spacing/M4: 3046 in .../routing/violations.txt
   N/A   antenna      the kit has no antenna rules
   PASS  size, structure, placement, equiv, gatesim, rtl, grid, crossings, macros
   N/A   frozen       the configuration freezes nothing

(The shift lines repeat the func ones, and the routing group lists further rules with fewer
markers; both are left out above.) Every hold check now passes in both modes at SS, TT and FF,
least +0.9 ps at SS (``front.point_in.g_entry[0].data_q[121]``) and +7.3 ps at FF. Setup misses
by 8.8 ps at one endpoint, the one that the repair had brought to +5.0 ps with three pin swaps;
the neighbours routed again after the repair were not timed by it. 48 pins exceed the slew
limit at SS (121 in run 18), the worst on a control net whose pins the neighbour routing
reached. The gate-level simulation passes on this netlist. The clocks, drc, power, ir, sdc,
constrained and exceptions groups were started and then stopped, to free the machine's memory
for run 20 (below); they have no result on this database.

The layout checks fail, and not on the ECO's own wires. The nets named in the routing markers
(``_000009_``, ``_000004_``, ``_092349_``) were held, yet their shapes as the database gives
them differ from run 18's: the same metal is cut into other segments, which overlap at new
points. Their wires had been reordered: the extraction at the start of the ECO reorders every
wire that it reads, and ``flow/eco.tcl`` saved the database from that session. Decoded, the
wire of ``front.cone_test.g_tree[2].m_tree.sum[26]`` (the first LVS marker) holds 15 entries
with a patch rectangle in run 18 and 3 entries without it in the ECO's database. The GDS
writer reads the reordered paths differently again, and says so 23 times:

.. code-block:: text

   Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (14/0), first point 191061,103257)

There were no such warnings in run 18's GDS. The extraction now runs in a session of its own
that writes only the SPEF (``flow/eco_extract.tcl``, 2570bcd).

Project checks
--------------

On the final database (``make slvt-share scan-shift final-floorplan reset-sim`` in the run's
checkout):

.. code-block:: text

   slvt_share: pass, 11.9 % SLVT (19,335 of 163,025 cells), limit 32 %
   scan_shift: pass, 8 chains of 2579, 2578, 2579, 2578, 2579, 2578, 2579, 81 flops shift 64 bits each
   FAIL scan: chain 0 does not run from scan_in[0] to scan_out[0] (broken after 2579 flops)
   reset_sim: pass, every control output is known after both resets of 8 cycles

The floorplan check followed a chain through at most 8 buffers between two flops or to its
port, and the wire from the last flop of chain 0 to ``scan_out[0]`` passes 8 repeaters and the
port buffer (run 18's had 10). The limit is now 32 buffers (201bbaa): the check then passes on
this database (utilization 47.0% of the L, least pin-to-strap margin +0.001 um on M7, 18,131
scan flops on 8 chains), and still fails on a copy with one SI pin disconnected (``chain 3 does
not run from scan_in[3] to scan_out[3] (broken after 1058 flops)``).

Final database
--------------

163,025 standard cells besides 9,782 taps and 286,236 fill cells (22,442 um2, and 285 um2 of
taps), 23,636 of them repair buffers (643 more than run 18), next to the ten SRAMs.

.. figure:: 19_final.png

   The block after the ECO (``make -f flow/flow.mk flow-picture PCU_REPORT_STAGE=6_final``).

Run 20
------

Run 20 repeats the ECO at 2570bcd, with the extraction in its own session, in a copy of run
17's build folder (``make -f flow/flow.mk flow-final PCU_ECO=1 PCU_THREADS=12``). Its repair
read the same figures and changed the same 1,293 nets as run 19's, and its saved database keeps
the routed order of the held wires: the wire of ``front.cone_test.g_tree[2].m_tree.sum[26]``
decodes to the same 15 entries as in run 18.

Run 20's routing started again after the sign-off groups above were stopped; its first attempt
had been stopped by the kernel for memory while those groups ran beside it. The held wires now
carry their routed order, so the router saw slightly other obstacles (3,049 violations at a
tenth of the first round against 3,058) and its result is not run 19's to the wire:

.. code-block:: text

   [INFO FLW-9102] ECO routing: 1296 nets to route, and 5961 neighbours of the 664 added, moved or resized cells to route again; 158703 nets held (3388775 shapes)
   [INFO FLW-9081] round 0 (size 5, offset 0, rip-up 1): 14.7 min, 24914 violations, peak 40.5 GiB
   [INFO FLW-9081] round 1 (size 5, offset -1, rip-up 1): 15.7 min, 4106 violations, peak 40.7 GiB
   [INFO FLW-9081] round 2 (size 5, offset -4, rip-up 1): 5.5 min, 2470 violations, peak 40.7 GiB
   [INFO FLW-9081] round 8 (size 5, offset -4, rip-up 0): 3.6 min, 3 violations, peak 40.7 GiB
   [INFO FLW-9081] round 18 (size 5, offset 0, rip-up 0): 0.0 min, 0 violations, peak 40.7 GiB
   [INFO ANT-0001] Found 0 pin violations.

The GDS writer gave no "Joining path" warning on run 20's final database (23 on run 19's), and
the database and DEF are the size of run 18's again (350 MB and 245 MB, against 472 MB and
141 MB for run 19's).

Sign-off's layout comparison on run 20's database (``signoff run --only lvs``, at 2570bcd):

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 293 s
           fail shorts: 4 shorts: _011184_ to net44992, _013991_ to net46914, net42595 to store.point_store.banks[7].sram.read_data[113], net48476 to store.point_store.banks[0].sram.read_data[54]

No wire of the database is missing from the GDS any more, and no net is open, but four shorts
join nets that the ECO did not change, so that in each pair at least one net is a neighbour
routed again or a held net. The router reported no violation. A held wire's patch rectangles
are not among the shapes that the path iterator gives, which ``flow/eco_route.tcl`` copies into
the special wires, so the router may not have seen them; that is the cause to test first, and
it was not tested.

Sign-off's timing groups on run 20's database (``--only slack,electrical``, at 2570bcd) read as
run 19's did, within a picosecond:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 944 s
           fail slew/func/SS: 45 pins over; worst _149841_/B2 0.4531 ns (at most 0.32), _147897_/B2 0.4531 ns (at most 0.32)
           fail slew/func/TT: 21 pins over; worst _149841_/B2 0.4219 ns (at most 0.32), _147897_/B2 0.4219 ns (at most 0.32)
           fail slew/func/FF: 21 pins over; worst _149841_/B2 0.4095 ns (at most 0.32), _147897_/B2 0.4095 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 946 s
           fail setup/func/SS: -0.009033 ns (at least 0), front.cone_test.s3_s_carry[99]$_DFF_P_/QN to front.cone_test.s4_s_significand[64]$_SDFF_PP0_/D; 1 of 39486 endpoints miss, by 0.009033 ns in all
   figures: period_ns=1.111 setup_slack_ns=-0.009033 hold_slack_ns=0.00131

Every hold check passes (least +1.3 ps). Run 20's routing, drc and clocks checks were not run.

Not run or not settled
----------------------

- No whole sign-off run has read run 19's or run 20's database. On run 19's, the clocks, drc,
  power, ir, sdc, constrained and exceptions groups were stopped before their end; on run 20's,
  only the layout comparison and the timing groups (slack, electrical) have a result.
- The four shorts of run 20 are not explained.
- Setup (-8.8 ps) and slew (48 pins at SS) after the ECO: the neighbours routed again were not
  timed by the repair. A second ECO round on the routed result has not been run.
- The ECO's routing peaks at 40.7 to 41.0 GiB, over the 40 GB limit.
- The stopping rules that this run added (FLW-9092, FLW-9093, FLW-9098, FLW-9100, FLW-9103) have
  not been seen to stop a run.
- Why neighbours kept as regular nets with their wires among held ones gave over 500,000
  violations was not found.
- The hand-off views were built from run 19's database, whose GDS is not fit to integrate.
