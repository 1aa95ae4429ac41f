# Cascavel-PCU

Cascavel-PCU is the pre-tessellation patch culler of the geometry engine. It takes one header
and up to sixteen control points per patch from the position-only hull pass, folds the points
into a conservative BF16 clip-space bound, runs a frustum test on the bound widened by the
displacement bound, a back-face cone test and the zero-factor rule, and passes the surviving
patches to the tessellator in arrival order. Every rounding favours survival. The block is
hardened flat in ASAP7 at 900 MHz, with ten 64x256 SRAMs holding 1,024 control points and 64
headers, and an L-shaped outline whose northeast notch takes the tessellator's factor buffer.

![The frozen RTL after the clock tree (run 09)](runs/09_frozen_rtl.png)

## Status

**Not signed off.** RTL freeze was declared on the RTL of run 09, and the outline is fixed from
its synthesis. Run 10 took the frozen RTL to a routed, filled GDS, and its whole `signoff run`
ended with `SIGNOFF FAIL`. The flow was then reworked class by class of miss (runs 13 to 17:
routing of the critical nets first, a trim of every register group after the tree, clock
trunks at the layers' own width, detailed routing one round at a time), and an ECO on the
routed block (runs 19 to 22: repair with the block's own extraction, threshold swaps, net-by-net
slew repair, routing of only the changed nets and their neighbours, and a routing check that
routes the nets of each marker again). The best result is run 22's: its whole sign-off run (at
d2a8b5a) ended `SIGNOFF OPEN` with 25 groups passing, routing, DRC, the layout comparison and
every setup and hold check among them, and left 9 pins over the slew limit at SS, 10 clock pins
over 60 ps at TT, the mutant figure, the router's peak memory and the verdict latency open. Its
database was lost with its machine, and so was the build folder of runs 25 and 26, which
rebuilt and routed the same RTL on the next machine (the router repeated run 18 exactly).

The RTL has three changes after freeze, each for a fault that a check or a probe found:
- The throttle lets the point port go on alone when it would otherwise hold both ports for good
  (`make liveness`).
- A third word in each lane's write queue and a point port that holds near a patch end, so that
  a last point never waits for its queue (5c73582). The verdict bound now holds in every run of
  valid traffic, `make verdict-misses` and `make liveness-misses` included.
- The register bridge starts no core-side access while a core_clk copy of `cfg_rst_n` is low
  (13d49bd). Before it, both resets at their minimum length, the core released first, could
  perform a pending write, or one from flops that powered up at random, after the core reset
  (the `both_resets` run now covers it and fails on the old bridge).

The RTL's verdict assertion, which is not synthesized, checks only the verdicts made while the
count error status is clear, since the interface's Latency rule bounds no other. The layout of
runs 27 to 32 was synthesized at 13d49bd, whose RTL and constraints differ from the current ones
only in that assertion. Synthesis of the current
RTL gives a netlist of the same function with other names and mapping (153,052 cells against
153,059; a synthesis in a scratch build folder at the commit of the change), so a build from
the repository lays out that netlist.

The functional SDC now holds `test_mode` and `scan_en` at 0 in every environment, and the flow
reads a repair variant that frees `scan_en` (`constraints/func_repair.sdc`, not handed off). Run
27 built the block from synthesis at 13d49bd through the clock tree (setup -45.0 ps after the
tree's repair, 5,703 hold buffers), and its global routing stopped after 30 extra iterations
with 4 overflow on M4, at the SRAM pin edges beside the channel, where run 25 had converged
with the old RTL. Run 28 gave M4 an adjustment of 0.20 instead of 0.25 and routed the same
database again to no overflow after 23 extra iterations; after its repair, setup reads -36.2 ps
and hold -4.1 ps with global-route parasitics. Run 29 started detailed routing on it and was
stopped 88 minutes into the first round. Run 30 ran that round to its end: 150.6 minutes, 1.95
times run 26's first round, with 90,085 violations and a peak of 38.9 GiB. Two fifths of its
markers lie in the channel between the SRAM columns, an eighth of the block's width, where the
lanes' write queues gained their third words; whether that slows the router is not tested. At
that pace the whole schedule takes far longer than a working session of this machine, so the
detailed-routing stage now stops between two rounds at a given time (`PCU_DRT_STOP_BY`), and
the next `make` goes on from its database after a pass that gives the router back the
violation markers of the rounds before (`flow/drt_resume.tcl`, `make drt-resume-check`). Run 31
went on that way from the first round and ran round 1 in a new process: 250.7 minutes, 6,014
violations and a router peak of 41.0 GiB (42,028 MB), with a quarter of the markers in the
channel; it stopped before round 2 at its deadline. Run 32 went on from round 1's database in
one process with no deadline: round 2 took 285.3 minutes (66.1 in run 26) and left 4,155
violations, with a router peak of 40.9 GiB, and round 3, the first that rips up only at
markers, stopped the router 23 minutes in with DRT-1231 (a pin without an access point). The
router writes nothing until its process ends, so the build folder still holds round 1's
database, and a stage that goes on from a routed database does not yet finish the schedule.
No detailed routing of the current RTL has ended, so sign-off, the hand-off views and the
accumulator's figures on the extracted layout are not run. Detailed routing from its third
round, the ECO's two rounds and the whole sign-off run are still ahead.

Figures below name their run: run 32 (the third and fourth rounds of detailed routing, going on from run
31's database at 052b588, stopped by DRT-1231), run 31 (the second round of detailed routing, going on from run
30's database at b942697), run 30 (the first round of detailed routing at 404d30e, and the
stage going on from it at b6940db), run 29 (the first round of detailed routing at 42be5f4, stopped), run 28 (global routing and its repair at 398360a), run 27 (synthesis to global routing at 13d49bd), run 26 (detailed routing at 86f9fca), run 25 (cfb0b3e), run 24 (repair stage with the flow of cfb0b3e),
run 23 (repair stage at b2cde21), run 22 (second ECO round: repair at 9d696e3, routing at fb76a06 with 9d696e3's
fixes, routing check and clean-up passes at b2cde21 and 51ce8b7, whole sign-off run at d2a8b5a),
run 21 (the ECO at 4f4cdd5 with the clean-up pass of 5a637a3, sign-off groups at 4f4cdd5 and the
whole run at 9d696e3), run 20 (the ECO at 2570bcd), run 19 (the ECO on run 18's database: repair
at c09e623, routing at f656d97), run 18 (run 17's global routing, detailed routing and final
stages from fe3cb74, sign-off groups at 63ed36e), run 17 (flow of 585101c to global routing),
run 16 (flow of 513b78e), run 15 (flow of 5f46111 and 9067ea9), run 14 (07550ce to b16dbb3), run
13 (ee9daa2 to 6403571), run 10 (flow of aa89e44, whole sign-off run at afa1c00), run 09, and the
CI trials at c914c5e, 6403571, e169814, 63ed36e, ec879da, 34fe05a, c885c13, 51ce8b7,
7a2d45a, 76819b1, e3bb0a3, a673bc7, 3581156 (11 passed, 0 failed, 34 min 36 s on a clean
clone with an empty HOME and nothing else running) and 4f1a815 (12 passed, 0 failed, the
count-error step among them, 31 min 19 s, likewise). Every
open item is listed in `signoff/pending`, and `doc/release.rst` gives the state of release 1.0,
which has not been cut.

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table, reference model with
  exact-arithmetic checks, and generated test cases.
- Planned size corrected to 150,000 cells (size bar 225,000) after the first synthesis of the
  full design, and the die area held to the frozen outline by the specification's limits.
- Outline at freeze, at 46% utilization of the L (run 09's synthesis, 149,405 cells): bounding
  box 320.976 x 314.820 um (101,050 um2), notch x >= 192.240 um and y >= 172.800 um.
- RTL comparison: synthesis had turned three unpacked arrays into memories and renumbered
  their bits, which left 8,288 registers of run 10 unpaired. The RTL now packs them, and the
  sign-off command's rtl check passes on the synthesized netlist (no register differs) and on
  run 18's final database (16 of 57,986 compare points decided on random cycles).
- Throttle liveness: a random run with a stall watchdog (`make liveness`) found that the
  throttle of the frozen RTL could hold both input ports for good. The throttle now lets the
  point port go on alone in that state, and `make liveness` passes at SLOTS 12 and 24.
- Verdict bound on valid traffic (5c73582): `make verdict-misses`, `make liveness-misses` and
  seeds 1 to 1000 of the side-by-side search with `srv_ready` high pass, where 36 of those
  1,000 seeds failed before the third write-queue word.
- Verdict assertion and count errors: `make count-error` (in CI) runs the two seeds of the
  side-by-side search's `resets` profile whose verdicts after a count error took 11 to 13
  cycles. It failed on the RTL assertion that checked every verdict and passes on the current
  one, which checks the verdicts made while the count error status is clear. On the RTL before
  the third write-queue word, the current assertion still fails seeds 107 and 171, whose late
  verdicts came with the status clear.
- Both resets at their minimum length (13d49bd): the `both_resets` run releases the core first
  from a pending write and reads every register; it fails on the old bridge (EYE_X kept the cut
  write) and passes on the current one.
- Rates at SLOTS 12, 16 and 24 (`make rates` at 5c73582): 4.0 and 5.0 cycles per patch and a
  verdict latency of 6 in the workload at all three, and 9 in `short` and `late_headers`.
- Readiness rule for `hdr_ready` and `pt_ready` in `doc/interface.rst`, checked every cycle by
  the testbench. It catches one more mutant (24 of 30).
- Mutants on the current RTL (`make mutants` at 78652cb, and the same groups at one job at
  4f1a815, after the verdict assertion's change, with the same survivors and coverage): 26 of 30 in all modules (bar 26) and
  18 of 20 in control logic (bar 14), lines 99.6%, branches 98.6%. Survivors 14, 16, 17 and 25
  are proved to change no output under the interface's reset and clock rules, and control
  survivor 97 with `scan_en` at 0 and one lane to a slot, the latter read from the RTL and not
  proved (`make proofs`, each proof failing on a copy whose change reaches an output). Control
  survivor 103, a later retirement of a culled patch's entry, has neither a test nor a proof.
- Hand-off views (`make handoff`) and their two checks (`make handoff-check`), each seen to fail
  on a damaged copy, with `doc/integration.rst`. On run 22's database the view check passes, and
  the boundary check passes at FF and fails at SS on six `pt_data` inputs (hold up to -4.8 ps
  against their budget; run 21's views: five, -4.2 ps).
- Scan: every flop is a scan flop, stitched by location into eight chains before the tree and
  relinked by clock leaf after it. The floorplan check follows every chain.
- Review rows 13 and 15 have directed runs (`make directed`, in CI) that reach their cases,
  a survivor held behind a queued pair word of its entry and a lane refused a slot beside a
  completing last point, and pass. Each fails when its case is not reached. The same lane
  pattern with other point counts meets the open verdict miss below.
- Routed layout (run 18): detailed routing ends with no violation, and sign-off's routing,
  DRC (on the 212 windows that the deck draws) and layout against netlist checks pass on the
  final database, as do its placement, grid, macro, size, structure, equivalence and crossing
  checks. Run 10's markers and shorts at the notch edge are gone.
- Layout after the ECO (run 22): the routing check of the ECO's result (`flow/eco_check.tcl`,
  the router's rule check in 40 um tiles on two GCell grids with every net regular) lists exactly
  the markers that sign-off's routing check listed on run 21 in the tiles compared, and its
  clean-up passes took run 22's 220 markers to none. Sign-off's whole run on the result passes
  its routing check (6 of 6 items) and DRC (3 of 3), where run 21 had 183 and 2 markers.
- Setup and hold in both modes (run 22): every setup, hold and pulse-width check of sign-off
  passes at SS, TT and FF in `func` and `shift` (least setup +10.1 ps at SS, least hold +2.7 ps at FF and +5.9 ps at SS), in the whole sign-off run on its
  final database; the gate-level simulation, the RTL comparison, equivalence, power and IR drop
  pass there too. Run 21's whole run had +2.2 ps setup at SS and +4.4 ps hold at FF.
- Layout comparison after the ECO (runs 21 and 22): no short, no open, every wire of the
  database in the GDS; the held wires carry their patch rectangles, which cleared run 20's four
  shorts.
- The project's own checks on the routed block (run 22, after the whole sign-off run): SLVT
  share 11.9% (19,394 of 163,384 cells), scan shift of all eight chains, the four-state reset
  simulation, and the floorplan and chains check (utilization 47.1%), whose chain walk passes up
  to 32 buffers.
- Review row 1: the congestion maps after global routing (run 16 and run 17 records).
- The project's own checks, each seen to fail on a damaged input: four-state reset simulation,
  floorplan with scan chains and pin-to-strap spacing, SLVT share, scan shift simulation, rates,
  liveness, the directed runs, the unit check with the cone test's early enable, and the views.
  The simulations outside the sign-off bench use a clock gate model that is a latch, as in the
  cell. The earlier model took its enable on the falling edge and raced the testbench.
- CI time: `make ci` runs its steps in three lanes side by side (testbench checks, sign-off
  groups, flow) within the machine's 15 cores. The trial of e169814 on a clean clone with an
  empty HOME took 18 min 30 s with nothing else running (11 passed, 0 failed); the flow lane
  sets the time (882 s from synthesis to legal placement). The trial of ec879da took 18 min 48 s
  (11 passed, 0 failed) beside run 20's routing. The trial of 34fe05a took 16 min 29 s (11
  passed, 0 failed) beside the end of run 21's whole sign-off run, the trial of c885c13
  16 min 38 s (11 passed, 0 failed) with nothing else running, the trial of 51ce8b7 18 min
  23 s (11 passed, 0 failed) beside run 22's second clean-up pass, the trial of 7a2d45a
  15 min 47 s (11 passed, 0 failed) with nothing else running, the trial of 76819b1 on the
  new machine 24 min 35 s (11 passed, 0 failed) with nothing else running, since its cores are
  slower (run 25), and the trial of e3bb0a3 37 min 8 s (11 passed, 0 failed) beside run 27's
  global routing and a testbench run at 3 cores. The trial of 63ed36e took 16 min 37 s
  (11 passed, 0 failed) beside the flow's final report. The trial of a84dabc took 17 min
  42 s beside a global-routing run. Run one after another, the steps took 26 minutes (trial of
  513b78e).

Open:
- Slew after the ECO (run 22): 9 pins over the 320 ps limit at SS (worst 379.1 ps at the scan
  enable of `front.g_lane[3].bound_lane.pair_gate`), 9 at TT and 3 at FF, on two nets; run 21
  had 12 at SS, run 20 45, run 18 121, run 10 1,648. `net48487` (a wire buffer's net to four
  clock gates) kept its slew through two rounds at a 30 percent margin, because the repair's
  estimate of it reads 163.5 ps against 379.1 ps extracted; `net37132` rose from 228 to 334.6
  ps when it was routed again as a neighbour. The flow now sets each net's margin from its
  estimate-to-extraction ratio and holds nets over 200 ps rather than routing them again as
  neighbours; a third round's repair stage (run 23) buffers both nets, and it was not routed.
- Clocks. Port skew was 118.6 ps at SS in run 10 against 55.6 ps. With the trim after the tree
  (`flow/port_tree.tcl`), run 15's port registers spread over 35.7 ps at SS and 30.6 ps at FF,
  and all core_clk registers over 81.3 ps at SS (run 14: 188.4 ps), with placement wires. With
  run 16's global routes the ports spread over 53.0 ps at SS (2.6 ps inside the limit), the
  SRAM clock pins over 103.9 ps, and the worst clock slew is 82.3 ps at SS (89 pins over 60 ps;
  the limit is at TT, which the flow's report does not time). With run 17's single-width
  trunks the ports spread over 47.9 ps at SS and the SRAMs over 96.9 ps, but the worst clock
  slew rose to 97.5 ps at SS. On run 18's routed block with its own extraction, the flow's
  clock report gives a port spread of 47.0 ps at SS and 31.7 ps at FF, SRAMs 86.1 ps at SS, and
  a worst clock slew of 79.4 ps at SS (68 pins over 60 ps) and 60.3 ps at FF (2 pins).
  Sign-off's clocks check on it passes port skew and misses only the clock slew at TT: 65.9 ps
  at `front.cone_test.s7_tag[2]`, 21 of 18,131 pins over 60 ps. The ECO of run 19 gave the drivers of the
  45 clock pins over 64 ps at SS the next size; the flow's report then reads a worst clock slew
  of 69.5 ps at SS (44 pins over 60 ps) and a port spread of 50.6 ps. On run 21's database,
  after the same resizing, sign-off's clocks check passes port skew and pulse width and misses
  the clock slew at TT at 3 of 18,131 pins (worst 62.4 ps at
  `front.verdict.g_carry.g_stage[0].stage_q[109]`). Run 22's second round gave four more
  drivers the next size, and its whole sign-off run misses at 10 pins (worst 77.5 ps at
  `front.verdict.carried[14]`): the incremental global router routed those clock nets again on
  M1 to M3 (one had 104 um on M6 and M7, and got 65 um on M2 and M3), below the clock layers.
  Keeping a net's guides does not bring them back (tried in run 23's repair stage). The ECO now
  routes a changed clock net from the guides of its first detailed routing, with the global
  router's new guides kept only within 3 GCells of its pins (`flow/clock_guides.tcl`); in run
  24's repair stage the four changed clock nets all got them, but the round's routing was cut
  off by the machine's shutdown, so the effect on the clock slew is not measured.
- Detailed routing memory. The router keeps the nets of a whole batch of 1,024 workers until
  the batch ends. Run 18 ran the router's own schedule round by round (workers of 5 GCells, 14
  threads, jemalloc) on run 17's global routes to the end: eight rounds, 252.6 minutes, no
  violation, no antenna violation and no unrouted net. Its peak was 42.2 GiB (43,226 MB) in
  the second round, and 40.5 GiB in the first, over the 40 GB limit; the machine's free memory
  fell to 4 GiB. Worker size (run 17b), thread count and the allocator's purge (run 18) do not
  change a batch's height. The count of violations does: the third round, which also rips up
  every net, started from 11,516 violations and held 24.6 GiB, against 81,436 and 42.0 GiB for
  the second. The ECO's routing holds every unchanged net as special wires and still peaked at
  41.0 GiB (run 19) and 41.3 GiB (run 21, 9,837 nets routed); its second round, with 2,292 nets
  routed, reached 39.4 GiB (42.3 GB, run 22), and the routing check's clean-up passes 33.7, 16.9
  and 10.4 GiB with 216, 27 and 2 nets, so the peak follows how much of the die the routed nets
  reach; with no net held, its first batch passed 44 GiB. The next step is a first
  round with fewer M2 end-of-line keep-outs, and a stage that does not load the Liberty files
  (0.56 GiB).
- ECO stops not yet seen: FLW-9098, FLW-9100, FLW-9103, FLW-9106, FLW-9111, FLW-9115 and
  FLW-9116 have not stopped or acted in a run; FLW-9092 and FLW-9093 stopped run 22's trials,
  FLW-9109 its first clean-up stage and FLW-9113 its routing check's loop at two passes, and the
  clean-up's report reader (FLW-9107) fails on three made-up reports. FLW-9117 stopped the clock
  guides stage on a database without clock wires (run 24), and the readers behind FLW-9119 and
  FLW-9121 stop on made-up files and on a damaged copy of run 25's SDC, but not yet in a run.
- Build time: a whole `make signoff` from a clean checkout needs about 3 hours to global
  routing and its repair (run 25 on this machine: 2 h 59 min), 4 h 17 min of detailed routing
  (run 18; about 6 hours on this machine, whose first round took 71.2 minutes against 50.0 in
  run 17a), about 1 h 15 min for each of the ECO's two rounds (run 21: 10 minutes of repair, 60
  of routing), about 2 hours for the routing check and its passes (run 22, at 8 threads), about
  20 minutes to the final database and GDS, and about 1 h 35 min of sign-off (run 22's whole run
  at 10 jobs), 13 to 15 hours in all. On the current RTL the first round of detailed routing
  alone took 150.6 minutes (run 30, against 77.1 in run 26), the second 250.7 (run 31,
  against 144.1) and the third 285.3 (run 32, against 66.1, in a process that then failed), so its whole schedule may take 13 hours or more; the stage stops between rounds with `PCU_DRT_STOP_BY` and goes on in a later
  `make`. A stop is cheap only before rounds 1 and 2, which rip up every net; before a later
round the router must first find the markers again, which on run 30's block had not covered a
tenth of its workers after 44 minutes. No such build has run to its end in one go, and
  none fits in one working session of this machine: run 22 was built stage by stage, with its
  check loop partly by hand, its build folder was lost with the machine after run 24, and run
  26's routed database with the next machine.
- Review row 4: on run 10, 17 of 84 `srv_ready` paths miss the 445 ps budget at SS (worst
  -47.6 ps, at an output-queue gate enable).

## Targets and measured results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 900 MHz (1111 ps) at SS with 5% OCV | current RTL: -36.2 ps with global routes after their repair, not yet routed in detail (run 28); RTL of runs 13 to 26, met: least setup slack +10.1 ps at SS in both modes after the ECO's second round and the routing check (sign-off's whole run); +2.2 ps after the first round (run 21's whole run); -8.8 ps at one endpoint after run 19's ECO; -11.3 ps on run 18's routed block before it; +4.2 ps with global routes after their repair (-42.5 ps before it); +19.6 ps in run 16 with double-width clock trunks; -899.6 ps on run 10's routed block (2,495 endpoints) | run 28; run 22; run 21; run 19; run 18; run 17; run 16; run 10 |
| Placed cells | about 150,000 (planned size, corrected from 50,000 after the first synthesis) | 163,384 standard cells besides taps and fill after the ECO's second round (run 22); 163,209 after its first (run 21); 163,025 after run 19's ECO (23,636 repair buffers); 162,382 in run 18's final database; 162,321 standard cells besides taps and fill after global routing and its repair, 6,206 of them hold buffers; 162,569 in run 10's final database (5,903 hold buffers) | run 22; run 21; run 19; run 18; run 16; run 10 |
| Synthesized cells | size bar 225,000 | 153,059 (current RTL, 34,522 um2); 149,177 (RTL of runs 13 to 26); 149,405 (frozen RTL) | run 27; run 13; run 09 |
| SRAMs | ten 64x256 | ten | RTL |
| Accumulator slots | 12 to 24 | 12 | RTL |
| Utilization of the L | 46% | 47.1% in the final database after the ECO's second round (run 22) and its first (run 21) (floorplan check); 47.0% after run 19's; 46.9% in run 10's | run 22; run 21; run 19; run 10 |
| Accumulator area, update-loop slack at SS | reported | not yet measured on an extracted layout of the current RTL (`make accumulator`, on the whole sign-off run's netlist and slow-corner extraction); run 10's figure, 564 um2 and +105.8 ps, covered only the slot flops and the path from the lane results back to themselves | run 10 |
| Global route overflow | none | none after 23 extra iterations on the current RTL with M4 at 0.20 (2,154,349 um, run 28), one GCell one track over after the repair's incremental routes; 4 on M4 after 30 extra iterations with M4 at 0.25 (2,238,270 um, run 27, stopped); 0 on the RTL of runs 13 to 26 (2,295,053 um of wire before repair, in run 17 and again in run 25 from the repository on a new machine; 2,289,097 um with double-width trunks) | run 28; run 27; run 17 and run 25; run 15 and run 16 |
| Cycles per 16-point patch, 80% survivors | at most 4.0 | 4.0 at SLOTS 12, 16 and 24 | `make rates`, CI trial c914c5e |
| Cycles per 16-point patch, all survive | at most 5.0 | 5.0 at SLOTS 12, 16 and 24 | `make rates`, CI trial c914c5e |
| Verdict latency | at most 9 cycles | 6 in the workload; at most 9 in every testbench run, in `make liveness`, `make liveness-misses`, `make verdict-misses` and 1,000 side-by-side runs at SLOTS 12 with `srv_ready` high | runs of 5c73582 (verification notes, Liveness) |
| Hold at SS and FF | no violation | current RTL: -4.1 ps with global routes after their repair, not yet routed in detail (run 28); RTL of runs 13 to 26: met in both modes at SS, TT and FF after the ECO's second round, least +5.9 ps at SS and +2.7 ps at FF (sign-off's whole run, run 22); +7.2 ps and +4.4 ps after its first (run 21); +0.9 ps at SS and +7.3 ps at FF after run 19's ECO; before it -11.1 ps at SS and -4.1 ps at FF from `scan_in[0]`, -24.6 ps in shift mode from `core_rst_n` (run 18); -277.7 ps at FF on run 10's routed block | run 28; run 22; run 21; run 19; run 18; run 10 |
| SLVT share | at most 32% of cells | 11.9% (19,394 of 163,384 cells) after the ECO's second round; 11.9% (19,383 of 163,209) after its first; 11.9% (19,335 of 163,025) after run 19's; 12.4% (20,109 of 162,569) in run 10 | run 22; run 21; run 19; run 10 |
| Static IR drop | within 3% per rail | passes sign-off at the supplies' source points (run 22's and run 21's whole runs; run 10's too; the flow's own analysis over the top straps read 6.42% VDD, 7.02% VSS in run 10) | run 22; run 21; run 10 |
| Signal layers | M1 to M7 | M2 to M7 in global and detailed routing | run 10 |
| Mutants caught | 26 of 30 | 26 of 30 (control 18 of 20) on the current RTL, survivors 14, 16, 17 and 25 proved to change no output under the interface's rules (`make proofs`); 25 of 30 before the write-queue segments of `counts` changed case every 64 patches; 24 of 30 on the RTL of runs 13 to 26, all six survivors proved | `make mutants` at 78652cb and 4f1a815; at a088b84; at 884cfc0 and cfb0b3e, run 22's whole sign-off run at d2a8b5a |
| Coverage, lines and branches | 90% | 99.6%, 98.6% on the current RTL; 99.9%, 98.8% before | `make mutants` at 78652cb and 4f1a815; `make mutants` at 884cfc0 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM's simulation model |
| `tb/` | Self-checking top-level testbench (twelve runs) |
| `model/` | Python reference model, its own checks, and the generator of the test cases |
| `tests/cases/` | Test cases generated by the model |
| `tests/unit/` | Unit check of the FP32 cone and frustum units against the model |
| `constraints/` | SDC for the functional and scan-shift modes, and the flow's repair variant of the functional one |
| `flow/` | OpenROAD-flow-scripts configuration, Tcl hooks and the floorplan generator |
| `scripts/` | The project's own checks: floorplan and scan chains, scan shift simulation, four-state reset simulation, SLVT share |
| `signoff/` | Sign-off configuration, the specification's limits and the list of open items |
| `doc/` | Plan, interface, design review, integration notes and verification plan |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout and Python 3.
Detailed routing runs under jemalloc (Debian package `libjemalloc2`), whose memory comes back
after each batch of router workers. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, case check, unit check, rates, liveness, directed runs, count-error runs, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement in its CI variant with the constraint and supply checks, detailed placement, the floorplan check and `signoff run --early` on the placed database |
| `make model` | The reference model's own checks |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make rates` | Workload, short, late_headers and traffic at SLOTS 12, 16 and 24 against their bounds |
| `make liveness` | Long random runs with a stall watchdog at SLOTS 12 and 24 |
| `make liveness-misses` | The two random runs at SLOTS 24 that exceeded the verdict bound before the third write-queue word |
| `make directed` | Two testbench runs at SLOTS 12 with probes inside the block, each failing when its case is not reached: the reissue unit held behind a queued pair word (review row 13) and a lane waiting for a slot beside a completing last point (row 15) |
| `make verdict-misses` | Four runs at SLOTS 12 with `srv_ready` high that exceeded the verdict bound before the third write-queue word |
| `make count-error` | Two side-by-side runs of the reset profile at SLOTS 12 whose verdicts after a count error take 11 to 13 cycles; they fail on any RTL assertion, and the verdict assertion checks only verdicts made while the count error status is clear |
| `make proofs` | Proofs that surviving mutants change no output (the six of the frozen RTL's draw, and control mutant 97 of the current one), each also run on a copy that must fail |
| `make drt-resume-check` | Detailed routing of ORFS's gcd example with the project's hooks, stopped after its first round and resumed from its database, against one process, with the cases that the hooks must refuse |
| `make flow-place` | Synthesis, floorplan, placement and timing repair at ideal clocks |
| `make flow-final` | The flow on to the clock tree, routing, fill and GDS; with `PCU_DRT_STOP_BY=TIME` (any time that `date -d` reads) detailed routing stops before a round that would not end by then, and the next `make` goes on from its database |
| `make signoff` | `make flow-final`, then the whole `signoff run` and the project's own checks (reset simulation, SLVT share, scan shift, floorplan and chains, and the accumulator's area and update-loop slack); it fails unless the run ends `SIGNOFF PASS` and every project check passes |
| `make accumulator` | Accumulator area and update-loop slack at SS on the netlist and slow-corner extraction of the whole sign-off run |
| `make handoff` | The hand-off views from the final database: GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC |
| `make handoff-check` | The views against the database, and every port's budget timed from the views alone |
| `make flow-clock-report` | Clock arrival and slew by group (port registers, SRAMs, gated and ungated flops), one session a corner |

`build/` is where everything is built. It may be a link to a cache folder.
