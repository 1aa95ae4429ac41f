Run 18: detailed routing round after round, and what sets its memory
====================================================================

Run 17 stopped its detailed routing in the second round, so no round after the first had been
seen to its end. Run 18 routes run 17's database again, with the same schedule (workers of at
most 5 GCells, the router's own rounds one at a time from ``flow/drt_rounds.tcl``, 14 threads
under jemalloc), and lets the rounds go on. It also tries one more lever on the memory: jemalloc
then kept a freed page for 10 seconds and purged it only when its arena was busy again, so the
search graphs that finished workers free might count in the resident set for a while. Run 18
ran with a background purge thread and a decay of one second
(``MALLOC_CONF=background_thread:true,dirty_decay_ms:1000,muzzy_decay_ms:0``, fe3cb74).

The run used run 17's build folder, whose stages up to global routing are those of 585101c
(``make -f flow/flow.mk flow-final PCU_THREADS=8`` in a checkout of fe3cb74). The stages compare
their scripts and settings by content, so it started at detailed routing. The rounds are the
router's, logged by the hook (FLW-9081); the resident set was also sampled every 30 seconds
with ``ps``.

Rounds
------

=====  ============================  ========  ==========  ============  ===============
Round  Size, offset, rip-up          Minutes   Violations  Peak so far   Highest sample
                                                           (GiB)         in round (GiB)
=====  ============================  ========  ==========  ============  ===============
0      5, 0, all nets                57.8      81,436      40.5          40.0
1      5, -1, all nets               99.1      11,516      42.2          42.0
2      5, -4, all nets               54.3      7,217       42.2          24.6
3      5, 0, near markers            25.4      393         42.2          18.4
4      5, -1, near markers           7.3       16          42.2          15.3 (rounds
5      5, -1, guide tiles            2.6       7           42.2          4 to 7)
6      5, -2, guide tiles            0.8       7           42.2
7      5, -3, stubborn tiles         5.3       0           42.2
=====  ============================  ========  ==========  ============  ===============

The router reached no violation after eight rounds and 252.6 minutes of rounds (4 h 16 min for
the stage with pin access, track assignment and the checks after routing), and the stage ended
with no antenna violation and no unrouted net:

.. code-block:: text

   [INFO FLW-9081] round 7 (size 5, offset -3, rip-up 0): 5.3 min, 0 violations, peak 42.2 GiB
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Elapsed time: 4:16:32[h:]min:sec. CPU time: user 189439.25 sys 4040.54 (1256%). Peak memory: 44263992KB.

Rounds 0 to 4 use the rip-up of the schedule's rows; the router itself chose the guide-tile and
stubborn-tile forms of rounds 5 to 7, which it picks when few violations are left (its log names
them). The hook's peak is the process's highest so far, so the last column, sampled every 30
seconds, gives each round's own height.

The first round repeated run 17a's exactly (81,436 violations, the same table by layer and
rule), so the allocator setting changed nothing in the routing. The second round, which rips
up every net again with the workers shifted by one GCell, took 81,436 violations to 11,516 (run
10, at workers of 7, went from 72,855 to 13,152):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11516.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      2      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    157      0    152      0    214      0    266      0
   EOL                  0    884      0    161      0     81      0     18      0     23      0      7
   Metal Spacing      352    197      0   1023      0    185      0    116      0    254      0    162
   Recheck             24    575      0    348      0     28      0      0      0      0      0      0
   Short                0    544      7    269      1     95      0     37      0     70      3     53
   eolKeepOut           0   4089      0    575      0    336      0     90      0     96      0     21
   [INFO DRT-0267] cpu time = 21:57:29, elapsed time = 01:39:03, memory = 5140.70 (MB), peak = 43226.55 (MB)
   [INFO FLW-9081] round 1 (size 5, offset -1, rip-up 1): 99.1 min, 11516 violations, peak 42.2 GiB

Memory
------

The background purge did not lower the peak. It lowered the resident set between batches (4.7
to 9 GiB against 6 to 10 GiB in run 17a), but the first round's peak was 41,459 MB against
41,442 MB, and the round took 57.8 minutes against 50.0. The memory at the peak is therefore the
finished workers' own, which the router keeps until their batch ends, and not pages that the
allocator holds. The setting was taken out again (62b35f0).

The samples show the shape of a round. The router forms four sets of workers (even and odd
columns and rows), runs them one after the other, and each set in batches of 1,024 workers, from
west to east. Each set gave three rises of the resident set; the highest sample of each rise
was:

========  =========================  =========================
Set       Round 0 (GiB)              Round 1 (GiB)
========  =========================  =========================
1         23.3, 28.0, 17.3           34.9, 40.4, 22.2
2         27.5, 31.9, 15.4           35.3, 40.7, 20.9
3         29.7, 35.6, 20.0           35.2, 41.7, 21.4
4         32.7, 40.0, 19.2           35.9, 42.0, 19.5
========  =========================  =========================

In every set the middle rise is the highest and the last the lowest. The middle batch covers
the middle third of the die from west to east (about x = 103 to 205 um), and the last one the
eastern third, half of which is the empty notch. In the first round each set is also heavier
than the one before, by 2 to 4 GiB, as its violations grow. The second round starts with all
of the first round's violations and stays level, so its
middle batches hold 40.4 to 42.0 GiB and its peak (43,226 MB, 42.2 GiB) is over the 40 GB
limit by more than the first round's. The machine's free memory fell to 4 GiB at that peak.
Neither the worker size (run 17b), the thread count (run 14b against run 16) nor the allocator's
purge changes the height of a batch, and the router offers no setting for the batch size.

What does go with it is the count of violations. The third round rips up every net as the
first two do, with workers of the same size, yet it started from 11,516 violations and its highest sample
was 24.6 GiB; the second started from 81,436 and reached 42.0 GiB, and the first rose from 23 to
40 GiB as its violations grew from 7,759 at a tenth to 59,416 at the end. The rounds that mend
markers held 15 to 18 GiB. A first round with fewer violations, mostly fewer end-of-line
keep-outs on M2 (23,418 of 81,436), is the lever that these figures point to; three rounds
show the relation, and no run has tested it. The process also holds the flow's Liberty files
(0.56 GiB, measured by reading them alone into an empty session), which detailed routing does
not use and could leave out.

Final database
--------------

Fill, the final report and the GDS followed in about 11 minutes (the report 9.6 minutes, 7.0 GB).
The final database holds 162,382 standard cells besides 9,782 taps and 286,108 fill cells
(22,387 um2, and 285 um2 of taps), 22,993 of them repair buffers, next to the ten SRAMs:

.. code-block:: text

   Cell type report:                       Count       Area
     Macro                                    10   15561.00
     Fill cell                            286108   41720.41
     Tap cell                               9782     285.24
     Timing Repair Buffer                  22993    2261.07
     Sequential cell                       18131    6608.92
     Multi-Input combinational cell       106722   12062.79

The flow's final report skips its timing figures (``SKIP_REPORT_METRICS = 1``). The clock report
on the final database with its own extraction, one corner a session (``make -f flow/flow.mk
flow-clock-report PCU_REPORT_STAGE=6_final PCU_CLOCK_PARASITICS=extraction``), gives:

=================  =============  =============  =============  =============
Group              SS spread      SS, run 17     FF spread      FF, run 17
                   (ps)           global routes  (ps)           global routes
=================  =============  =============  =============  =============
Port registers     47.0           47.9           31.7           31.1
SRAM clock pins    86.1           96.9           42.2           50.2
Gated flops        72.1           65.1           48.5           40.2
Ungated flops      58.1           60.4           37.0           34.0
All core_clk       90.0           96.9           48.5           50.7
=================  =============  =============  =============  =============

The port registers spread over 47.0 ps at SS, inside the specification's 55.6 ps. The worst
clock pin slew is 79.4 ps at SS (``front.cone_test.s7_tag[2]``, 68 pins over 60 ps) and 60.3 ps
at FF (2 pins over 60 ps). The limit of 60 ps is at TT, which the flow does not time.

Sign-off, in parts
------------------

There was no time in this run for a whole sign-off run. Its groups were run side by side on the
final database, each with its own output folder (``signoff run signoff/cascavel_pcu.toml --only
GROUP -j N --out DIR``), at the checkout of 63ed36e, whose sign-off configuration is the one
that the whole run would read:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 683 s
           fail slew/func/SS: 121 pins over; worst place39296/A 0.4114 ns (at most 0.32), input893/A 0.4058 ns (at most 0.32)
           fail slew/func/FF: 7 pins over; worst _177546_/A1 0.3355 ns (at most 0.32), _177555_/A1 0.3348 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 686 s
   OPEN  slack        29 of 36 items passed, 687 s
           fail setup/func/SS: -0.011304 ns (at least 0), store.reissue.data_select[15]$_DFF_P_/QN to store.output_queue.srv_data[187]$_DFF_P_/D; 1 of 39486 endpoints miss
           fail hold/func/SS: -0.01108 ns (at least 0), scan_in[0] to front.cone_test.s2_m_significand[53]$_SDFF_PP0_/SI; 1 of 39480 endpoints miss
           fail hold/func/FF: -0.004101 ns (at least 0), scan_in[0] to front.cone_test.s2_m_significand[53]$_SDFF_PP0_/SI; 10 of 39480 endpoints miss
           fail hold/shift/SS: -0.022326 ns (at least 0), core_rst_n to core_reset_sync.first_stage$_DFF_P_/D; 2 of 58301 endpoints miss
           fail hold/shift/FF: -0.024623 ns (at least 0), core_rst_n to core_reset_sync.first_stage$_DFF_P_/D; 11 of 58301 endpoints miss
   PASS  corners      11 of 11 items passed, 687 s
   OPEN  clocks       14 of 16 items passed, 3433 s
           fail slew/func/TT: 65.883 ps (at most 60), front.cone_test.s7_tag[2]$_DFF_P_/CLK; 21 of 18131 pins over
   FAIL  lvs          7 of 8 items passed, 264 s
           fail pending/*: nothing fails under the pending row cascavel_pcu:lvs: remove the row
   PASS  placement    4 of 4 items passed, 52 s
   PASS  grid         7 of 7 items passed, 181 s
   PASS  macros       7 of 7 items passed, 319 s
   N/A   antenna      the kit has no antenna rules

(The TT lines, and the shift lines that repeat the func ones, are left out above.) The
comparison of layout and netlist passes, so its pending row was taken out; it failed only on
that row. Setup misses by 11.3 ps at one endpoint, and hold by 4 to 25 ps at a few endpoints
that all start at an input port (``scan_in[0]``, and ``core_rst_n`` into its synchronizer in
shift mode). The clocks check passes port skew (the port registers within their limit at SS)
and misses only the clock pin slew at TT, 65.9 ps at the pin that the flow's report also names,
with 21 pins over 60 ps. 121 pins exceed the slew limit at SS, against 1,648 in run 10. These are the size of
misses that the ECO on the routed database is for; it has not been run.

The layout and deck groups, and the logic checks, ran beside them:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 1404 s
           fail pending/*: nothing fails under the pending row cascavel_pcu:routing: remove the row
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: die_area_um2=1.0105e+05 core_area_um2=99681 cell_area_um2=22387 wire_length_um=1.9404e+06
   FAIL  drc          3 of 4 items passed, 1537 s
           fail pending/*: nothing fails under the pending row cascavel_pcu:drc: remove the row
           note: the deck ran on 212 of the die's 1056 windows; --seed draws others
           note: 105539 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  crossings    8 of 8 items passed, 158 s
   FAIL  rtl          7 of 8 items passed, 668 s
           fail pending/*: nothing fails under the pending row cascavel_pcu:rtl: remove the row
           note: not a full proof: 16 of 57986 compare points rest on 20000 random cycles (front.patch_table.disp[0][31], ...)

The routing, DRC and RTL comparison checks pass on their items and failed only on their
pending rows, which were taken out. The final netlist's registers now pair with the RTL's, so
the RTL change after freeze did what it was made for. For routing and DRC: run 10's 69 routing markers, its seven shorts and both M7.AUX.3 markers at the
notch edge are gone. The deck ran on the 212 windows that it draws, not on the whole die.
The memory miss of detailed routing, which the routing row carried, is the project's own row
``routing_memory`` now, since no sign-off check measures it.

Flow against sign-off
---------------------

The flow's timing with global-route parasitics, from run 17's clock report on the same
netlist (``5_1_grt.odb``; detailed routing and fill change no cell), set against sign-off's
extraction of run 18's final database with ``scripts/correlation.py``:

==============================================  =====================  =====================
Sign-off minus flow                             Run 10 (before)        Run 18 (after)
==============================================  =====================  =====================
Worst 200 setup endpoints at SS, median         +11.3 ps               +0.8 ps
Same, mean; smallest and largest                not kept; -98.1 to     -3.5 ps; -118.7 to
                                                +95.1 ps (5th to       +26.9 ps
                                                95th pct.)
Worst 200 hold endpoints at FF, median          -29.4 ps               -6.0 ps
Same, mean; smallest and largest                not kept; -34.1 to     -6.4 ps; -38.2 to
                                                -6.3 ps (5th to 95th)  +5.8 ps
Clock arrival at SS, port registers, mean       not kept               -66.1 ps (-81.5 to
                                                                       -56.0)
Clock arrival at FF, port registers, mean       not kept               -35.4 ps
==============================================  =====================  =====================

Sign-off's worst setup paths read within a picosecond of the flow's in the median, and hold
6 ps worse, where run 10 read 30 ps worse. Every clock pin arrives 52 to 83 ps earlier at SS
with extracted wires than the flow's global-route estimate gives, nearly evenly (correlation
0.87 to 0.88 by group), so the estimate is pessimistic for the tree's insertion and not for its
skew. The largest single setup difference (-118.7 ps) was not traced.

.. figure:: 18_final.png

   The routed, filled block of run 18 (``make -f flow/flow.mk flow-picture
   PCU_REPORT_STAGE=6_final``).

Not run or not settled
----------------------

- No whole sign-off run has read this database; its groups ran one by one, and ``gatesim``, ``sdc``, ``constrained``, ``exceptions``, ``power``, ``ir``, ``frozen`` and the project groups are not in this
  record unless listed above. The project's own checks on the final database (scan shift,
  four-state reset, SLVT share, floorplan and chains) were not run.
- The ECO on the routed database (``flow/eco.tcl``) has not been run, so the setup, hold and
  slew misses above stand.
- Detailed routing's peak memory is over the 40 GB limit in its first two rounds.
- The hand-off views were not built from this database.
- The single setup difference of -118.7 ps between the flow and sign-off was not traced.
