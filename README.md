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

**Not signed off, and no layout of the current RTL has finished.** The current RTL has no
detailed-routed database, no sign-off run and no hand-off views, so none of the three mends
below is yet in a routed or signed-off layout.

The last layout that finished is run 22's, on the RTL of runs 13 to 26: run 18's detailed
routing (fe3cb74), the ECO's two rounds (the second's repair at 9d696e3, its routing at fb76a06
with 9d696e3's fixes) and the routing check with its clean-up passes (b2cde21, 51ce8b7 and
138a33b). Its whole sign-off run, at d2a8b5a, ended `SIGNOFF OPEN`: 25 groups passed, routing,
DRC, the layout comparison and every setup and hold check among them, and 9 pins over the slew
limit at SS, 10 clock pins over 60 ps at TT and the mutant figure were open. That RTL has
neither of the first two mends below, and that run timed the functional SDC from before the
third. Its database was lost with its machine.

The current RTL and constraints differ from run 22's in three mends, each with a test in the
project's testbench that fails before it:
- Verdict bound (5c73582): a third word in each lane's write queue, and a point port that holds
  near a patch end, so that a last point never waits for its queue. `make verdict-misses` and
  `make liveness-misses` fail before it and pass on the current RTL.
- Register bridge after both resets (13d49bd): the core side starts no access while a core_clk
  copy of `cfg_rst_n` is low. The `both_resets` run releases the core first from a pending
  write, reads every register, and fails on the bridge before it.
- Functional SDC (b4e308e): `constraints/func.sdc` holds `test_mode` and `scan_en` at 0 in every
  environment. The flow reads a repair variant that frees `scan_en`
  (`constraints/func_repair.sdc`), which is not handed off.

The RTL's verdict assertion, which is not synthesized, checks the verdicts made while the count
error status is clear (4f1a815), since the interface's Latency rule bounds no other.

Layout of the current RTL:
- Synthesis to global routing and its repair, with the cells padded in placement (e3f32ef):
  no overflow after 12 extra iterations, setup -23.3 ps, TNS -0.46 ns and hold -20.1 ps with
  global-route parasitics (run 35, repeated exactly from an empty build folder at 8b3de72 by
  run 36). Without the padding: -10.4 ps, -0.054 ns and -3.4 ps (run 33, repeated exactly by
  run 34).
- Detailed routing has not ended in any run on record here. Run 35's first two rounds took
  54.8 and 108.9 minutes at 14 threads and left 74,698 and 10,889 violations (on the unpadded
  netlist, runs 30 and 31: 150.6 and 250.7 minutes, 90,085 and 6,014 violations). The stage
  then stopped before round 2 at its deadline and wrote its database. A process that goes on
  from such a database has stopped the router in round 3, the first round that rips up only at
  markers, with DRT-1231 (a pin without an access point; run 32). Run 36's round 0 took 140.7
  minutes on a slower machine, left 74,698 violations as run 35's did, and the stage stopped
  before round 1 at its deadline.
- A `make signoff` from a clean checkout of cdcc1b4 ran detailed routing to its end and the
  first ECO round's repair and routing, and stopped in that routing's clean-up pass with
  DRT-0053, the router's second call in one process; none of its figures is on record here.
  Each clean-up pass now runs in a process of its own (71a6b6b), which `make eco-route-check`
  checks on ORFS's gcd example (8 of 8 cases pass at 71a6b6b) and which has not run on the
  block.
- Not run on the current RTL in any run on record here: the ECO's two rounds, the routing
  check, the final database and GDS, the whole sign-off run, `make accumulator` and
  `make handoff`.

Figures name their run, and each run has a record in `runs/`: run 36 (synthesis to detailed
routing at 8b3de72, repeating run 35), run 35 (placement to the second
round of detailed routing with the padding of e3f32ef, from run 34's synthesis), run 34
(synthesis to global routing and its repair at 1b0e729), run 33 (synthesis to
global routing and its repair at b1980bb, the clock tree on with the trim of 1b0e729; side
runs 33b and 33c), runs 30 to 32 (detailed routing of the netlist of 13d49bd at 404d30e,
b942697 and 052b588), run 26 (detailed routing of the RTL of runs 13 to 26 at 86f9fca), runs
23 and 24 (the third ECO round's repair stage at b2cde21 and cfb0b3e), run 22 (the last
finished layout: run 18's detailed routing at fe3cb74, the ECO's second round with its repair
at 9d696e3 and its routing at fb76a06, the routing check and clean-up passes at b2cde21,
51ce8b7 and 138a33b, and sign-off's whole run at d2a8b5a), runs 16 to 18 (flow of 513b78e,
585101c and fe3cb74), run 10 (flow of aa89e44), run 09 (the frozen RTL's synthesis), the
CI trials at 71a6b6b and cdcc1b4, and `make eco-route-check` at 71a6b6b. Every open item is listed in `signoff/pending`, and `doc/release.rst`
gives the state of release 1.0, which has not been cut.

Closed on the current RTL:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table, reference model with
  exact-arithmetic checks, and generated test cases.
- Planned size of 150,000 cells (size bar 225,000), and the die area held to the frozen outline
  by the specification's limits.
- Outline at freeze, at 46% utilization of the L (run 09's synthesis, 149,405 cells): bounding
  box 320.976 x 314.820 um (101,050 um2), notch x >= 192.240 um and y >= 172.800 um.
- RTL comparison: the RTL packs the arrays that synthesis would turn into memories, and the
  sign-off command's rtl check passes on the synthesized netlist (no register differs).
- Throttle liveness: `make liveness` (random runs with a stall watchdog) passes at SLOTS 12 and
  24.
- Verdict bound in simulation: seeds 1 to 1000 of the side-by-side search with `srv_ready`
  high pass at SLOTS 12. `make count-error` (in CI) runs the two seeds of the `resets` profile
  whose verdicts after a count error take 11 to 13 cycles, which the Latency rule does not
  bound; they pass, and fail on an assertion that checks every verdict.
- Rates at SLOTS 12, 16 and 24 (`make rates` at 5c73582): 4.0 and 5.0 cycles per patch and a
  verdict latency of 6 in the workload at all three, and 9 in `short` and `late_headers`.
- Readiness rule for `hdr_ready` and `pt_ready` in `doc/interface.rst`, checked every cycle by
  the testbench.
- Mutants (`make mutants` at 78652cb, and the same groups at one job at 4f1a815): 26 of 30 in
  all modules (bar 26) and 18 of 20 in control logic (bar 14), lines 99.6%, branches 98.6%.
  Survivors 14, 16, 17 and 25 are proved to change no output under the interface's reset and
  clock rules, and control survivor 97 with `scan_en` at 0 and one lane to a slot, the latter
  read from the RTL and not proved (`make proofs`, each proof failing on a copy whose change
  reaches an output).
- Scan: every flop is a scan flop, stitched by location into eight chains before the tree and
  relinked by clock leaf after it. The floorplan check follows every chain.
- Review rows 13 and 15 have directed runs (`make directed`, in CI) that reach their cases,
  a survivor held behind a queued pair word of its entry and a lane refused a slot beside a
  completing last point, and pass. Each fails when its case is not reached.
- The project's own checks, each seen to fail on a damaged input: four-state reset simulation,
  floorplan with scan chains and pin-to-strap spacing, SLVT share, scan shift simulation, rates,
  liveness, the directed runs, the unit check with the cone test's early enable, and the views.
  The simulations outside the sign-off bench use a clock gate model that is a latch, as in the
  cell.
- CI time: `make ci` runs its steps in three lanes side by side (testbench checks with the ECO
  routing check, sign-off groups, flow) within the machine's 15 cores; the flow lane sets the
  time. The trial of 71a6b6b on a clean clone with an empty HOME took 33 min 0 s with nothing
  beside it (13 passed, 0 failed; the ECO routing check 457 s, the flow's placement step
  1,651 s). On the same machine that day a trial of cdcc1b4, without the ECO routing check, took
  36 min 57 s (12 passed, 0 failed; placement step 1,790 s), and a trial of e3f32ef on an
  earlier machine 21 min 1 s beside detailed routing at 14 threads.

Closed on the last finished layout only (run 22, RTL of runs 13 to 26), not yet on the current
RTL:
- Routing and layout: sign-off's whole run at d2a8b5a passes its routing check (6 of 6 items),
  DRC (3 of 3, on the windows that the deck draws) and the layout comparison (no short, no open,
  every wire of the database in the GDS), as do its placement, grid, macro, size, structure,
  equivalence and crossing checks. The routing check of the ECO's result (`flow/eco_check.tcl`)
  and its clean-up passes took the block's 220 markers to none.
- Setup and hold in both modes: every setup, hold and pulse-width check of sign-off passes at
  SS, TT and FF in `func` and `shift` (least setup +10.1 ps at SS, least hold +2.7 ps at FF and
  +5.9 ps at SS); the gate-level simulation, the RTL comparison, power and IR drop pass there
  too.
- The project's own checks on the routed block: SLVT share 11.9% (19,394 of 163,384 cells),
  scan shift of all eight chains, the four-state reset simulation, and the floorplan and chains
  check (utilization 47.1%).
- Hand-off views (`make handoff`) and their two checks (`make handoff-check`), each seen to fail
  on a damaged copy, with `doc/integration.rst`: the view check passes, and the boundary check
  passes at FF (it fails at SS, see Open).
- Review row 1: the congestion maps after global routing (run 16 and run 17 records).

Open:
- Layout and sign-off of the current RTL: no detailed routing of it has ended, so it has no
  final database, no whole sign-off run and no hand-off views (Status above). Not yet tried for
  the split schedule's DRT-1231: the access points that the resumed process's own pin access
  gives the failing pin on the block, and destroying the wires of the nets on pins without one
  before a round that rips up only at markers. On ORFS's gcd example, pin access computed again
  in a new process gave every signal pin the access point that the global routing stage stored,
  with the routed wires and without them (run 36). Setup and hold after global routing are worse with the
  cell padding (run 35) than without it (run 33), and the ECO has not yet repaired either on
  extracted wires.
- **Missed: accumulator area and worst update-loop slack at SS** on an extracted layout of the
  current RTL. `make accumulator` gives both on the whole sign-off run's netlist and slow-corner
  extraction, and no such run exists. Measured only on the placed database, with placement
  wires and ideal clocks, by `make flow-reports` (`flow/reports.tcl`): 3,102 um2 (20,743 cells,
  2,632 registers), update loop +216.4 ps, into it +35.8 ps, out of it +66.6 ps with the cell
  padding (run 35); 3,073 um2, +186.3 ps, +51.1 ps and +68.9 ps without it (runs 33 and 34).
- Slew on the last finished layout (run 22): 9 pins over the 320 ps limit at SS (worst 379.1
  ps), 9 at TT and 3 at FF, on two nets that the repair's estimate read far below their
  extraction. The ECO now sets each net's margin from its estimate-to-extraction ratio and
  holds nets over 200 ps rather than routing them again as neighbours; its repair stage buffers
  both nets (run 23), and no round with it has been routed.
- Clock pin slew at TT on the last finished layout (run 22): 10 of 18,131 pins over 60 ps
  (worst 77.5 ps at `front.verdict.carried[14]`), on clock nets that the ECO routed again below
  the clock layers. The ECO now routes a changed clock net from the guides of its first
  detailed routing (`flow/clock_guides.tcl`); the routing of the one round with it (run 24)
  was cut off, so its effect is not measured.
- Clock tree of the current RTL: 11 register groups outside the trim's 25 ps window after the
  tree, one of them 64.1 ps late (run 35; 7 without the padding, run 33), not traced.
- Boundary hold at SS in run 22's views: six `pt_data` inputs miss their budget by up to 4.8 ps
  (integration notes).
- Detailed routing memory: the router's peak is over the 40 GB limit, 42.2 GiB in the second
  round on the RTL of runs 13 to 26 (runs 18 and 26) and 41.0 GiB on the current RTL (run 31),
  at 14 threads under jemalloc with no swap file. Not tried: a first round with fewer M2
  end-of-line keep-outs, and a routing stage without the Liberty files.
- Build time: a whole `make signoff` from a clean checkout has not run to its end in one go.
  On the RTL of runs 13 to 26 it needed 13 to 15 hours (about 3 h to global routing and its
  repair, about 6 h of detailed routing, 1 h 15 min for each ECO round, 2 h for the routing
  check, 20 minutes to GDS and 1 h 35 min of sign-off). On the current RTL with the padding,
  synthesis to global routing and its repair took about 2 h 25 min at 8 threads (run 34, without
  the padding, beside run 35 and a CI trial), and detailed routing's first two rounds 54.8 and
  108.9 minutes (run 35). On the machine of run 36 (15 cores at 2.00 GHz) the same stages took
  about twice as long: 4 h 24 min from synthesis to the repaired global routes at 7 threads, the
  clock tree 61.1 minutes against 32.1, and round 0's first tenth of workers 5.2 minutes
  against 2.1.
- ECO stops not yet seen in a run: FLW-9098, FLW-9100, FLW-9103, FLW-9106, FLW-9111, FLW-9115,
  FLW-9116, FLW-9119 and FLW-9121.
- Control mutant survivor 103, a later retirement of a culled patch's entry, has neither a
  test nor a proof.
- Review row 4: on run 10, 17 of 84 `srv_ready` paths miss the 445 ps budget at SS (worst
  -47.6 ps, at an output-queue gate enable); not timed since.

## Targets and measured results

Current RTL: no layout has finished, so its figures below stop at global routing and its repair,
with the cell padding (run 35) and without it (run 33). Last finished layout: run 22, on the RTL
of runs 13 to 26, with sign-off's whole run at d2a8b5a.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 900 MHz (1111 ps) at SS with 5% OCV | current RTL: setup -23.3 ps, TNS -0.46 ns with global routes after their repair (-10.4 ps, -0.054 ns without the padding), not routed in detail; last finished layout: least setup slack +10.1 ps at SS in both modes | run 35; run 33; run 22 (sign-off's whole run) |
| Hold at SS and FF | no violation | current RTL: -20.1 ps, worst of SS and FF, with global routes after their repair (-3.4 ps without the padding); last finished layout: least +5.9 ps at SS and +2.7 ps at FF in both modes | run 35; run 33; run 22 (sign-off's whole run) |
| Placed cells | about 150,000 (planned size, corrected from 50,000 after the first synthesis) | current RTL: 156,953 standard cells besides taps at placement with the padding; 168,329 after the repair with global routes without it; last finished layout: 163,384 | run 35; run 33; run 22 |
| Synthesized cells | size bar 225,000 | 153,052 (current RTL, 34,519 um2) | runs 33 and 34 |
| SRAMs | ten 64x256 | ten | RTL |
| Accumulator slots | 12 to 24 | 12 | RTL |
| Utilization of the L | 46% | 47.1% in the last finished layout (floorplan check) | run 22 |
| Accumulator area, update-loop slack at SS | given in the run records: area, and worst update-loop slack at SS | **missed**: no sign-off run of the current RTL exists for `make accumulator`. At placement, with placement wires and ideal clocks (`make flow-reports`): 3,102 um2 (20,743 cells, 2,632 registers), update loop +216.4 ps with the padding; 3,073 um2, +186.3 ps without it | run 35; run 33 |
| Global route overflow | none | none after 12 extra iterations (2,321,002 um; 2,242,722 um without the padding) | run 35; run 33 |
| Cycles per 16-point patch, 80% survivors | at most 4.0 | 4.0 at SLOTS 12, 16 and 24 | `make rates` at 5c73582 |
| Cycles per 16-point patch, all survive | at most 5.0 | 5.0 at SLOTS 12, 16 and 24 | `make rates` at 5c73582 |
| Verdict latency | at most 9 cycles | 6 in the workload; at most 9 in every testbench run, in `make liveness`, `make liveness-misses`, `make verdict-misses` and 1,000 side-by-side runs at SLOTS 12 with `srv_ready` high | runs of 5c73582 (verification notes, Liveness) |
| SLVT share | at most 32% of cells | current RTL: 8.2% at placement with the padding; 11.1% (18,763 cells) after the repair with global routes without it; last finished layout: 11.9% (19,394 of 163,384) | run 35; run 33; run 22 |
| Static IR drop | within 3% per rail | passes sign-off at the supplies' source points on the last finished layout | run 22 |
| Signal layers | M1 to M7 | M2 to M7 in global and detailed routing (`flow/config.mk`) | run 22 |
| Mutants caught | 26 of 30 | 26 of 30 (control 18 of 20) on the current RTL, survivors 14, 16, 17 and 25 proved to change no output under the interface's rules (`make proofs`) | `make mutants` at 78652cb and 4f1a815 |
| Coverage, lines and branches | 90% | 99.6%, 98.6% on the current RTL | `make mutants` at 78652cb and 4f1a815 |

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
| `make ci` | The test command: model checks, case check, unit check, rates, liveness, directed runs, count-error runs, the ECO routing check on ORFS's gcd example, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement in its CI variant with the constraint and supply checks, detailed placement, the floorplan check and `signoff run --early` on the placed database |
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
| `make eco-route-check` | The first ECO round's routing target of the flow on ORFS's gcd example with every fourth signal net unrouted: the routing leaves violations, and its clean-up passes, each in a process of its own, clear them; with the cases that the stage must refuse (violations left after the last pass, a count that the report does not hold, a routing stage that writes no count, a second routing in one process) and the router's own stop on a second call in one process |
| `make flow-place` | Synthesis, floorplan, placement and timing repair at ideal clocks |
| `make flow-final` | The flow on to the clock tree, routing, fill and GDS; with `PCU_DRT_STOP_BY=TIME` (any time that `date -d` reads) detailed routing stops before a round that would not end by then, and the next `make` goes on from its database |
| `make signoff` | `make flow-final`, then the whole `signoff run` and the project's own checks (reset simulation, SLVT share, scan shift, floorplan and chains, and the accumulator's area and update-loop slack); it fails unless the run ends `SIGNOFF PASS` and every project check passes |
| `make accumulator` | Accumulator area and update-loop slack at SS on the netlist and slow-corner extraction of the whole sign-off run |
| `make handoff` | The hand-off views from the final database: GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC |
| `make handoff-check` | The views against the database, and every port's budget timed from the views alone |
| `make flow-clock-report` | Clock arrival and slew by group (port registers, SRAMs, gated and ungated flops), one session a corner |

`build/` is where everything is built. It may be a link to a cache folder.
