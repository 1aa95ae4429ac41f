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

**Not signed off.** RTL freeze is declared on the RTL of run 09 (merged as 110ceba), and the
outline is fixed from its synthesis. The first full pass (run 08) took the previous RTL
(eafd73a) through the tree, global routing and two rounds of detailed routing, and was stopped
before routing finished, so there is no GDS and no whole `signoff` run on a final layout yet.
Figures below come from the runs in `runs/`: run 08 (commit 5ec8313, RTL of eafd73a), run 09
(the frozen RTL through the tree, with the flow of d530be5) and the CI trial at commit 97213c7
(bench, coverage and mutants on the frozen RTL). Every open item is listed in `signoff/pending`.

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table, reference model with
  exact-arithmetic checks, and generated test cases.
- RTL freeze. The frozen RTL moves the header and pair writes one cycle after their
  handshakes and takes every clock-gate enable from flops. All twelve testbench runs pass, the
  workload among them with its three figures, and coverage is 99.9% of lines and 98.8% of
  branches in CI (CI trial, 97213c7).
- Outline at freeze, at 46% utilization of the L (run 09's synthesis, 149,405 cells): bounding
  box 320.976 x 314.820 um, notch x >= 192.240 um and y >= 172.800 um. The flow takes it as
  given (`PCU_OUTLINE`); it is not in the sign-off limits yet.
- Timing after the tree on the frozen RTL, before repair: WNS -227.1 ps, TNS -39.4 ns, with 13
  gate-enable endpoints failing against 234 on the previous RTL (runs 09 and 07).
- Scan: every flop is a scan flop, stitched by location into eight chains before the tree and
  relinked by clock leaf after it, which cuts the scan inputs that miss hold before repair from
  2,562 to 676. The floorplan check follows every chain from `scan_in` to `scan_out`.
- The project's own checks, each seen to fail on a damaged input: four-state reset simulation
  in Icarus (passes), floorplan and scan check (passes on CI's placement and on the relinked
  tree), SLVT share (12.9%, run 07) and scan shift simulation (passed on a stitched placed
  netlist; the final netlist does not exist yet).

Open:
- Detailed routing of the whole block. Under glibc's allocator it was killed at 40 GB (run 05),
  so the flow routes under jemalloc. Run 08's first round took 35.6 minutes at 12 threads,
  peaked at 46.9 GB on a 47 GB machine and left 71,253 violations, mostly on M2. A 32 GB swap
  file was added during the run to keep the router alive; the flow itself does not set one up.
  The cell count (about three times the plan's 50,000) and the 14,720 hold buffers of run 08's
  tree add to both the memory and the congestion.
- Repair after the tree: on the frozen RTL the setup pass reached -80.4 ps and was stopped; no
  run has finished it, and the flow's default (setup and hold, all endpoints) is untimed. The
  repair after global routing is off, because there it stalled at -70 ps (run 08).
- Clock skew: flops in the west strip, which the tree reaches across the SRAM column, see the
  clock up to 190 ps (FF) after their neighbours, and end the worst hold misses. The SRAM
  clock pins stay on the tree builder's macro tree, not on the register tree, because hanging
  them on register-tree nets put them about 250 ps ahead of the flops (run 08 record).
- Mutants: 22 of 30 over all modules on the frozen RTL against 26 needed. The survivors and the
  reasons argued for them are in `doc/verification.rst`; one (a node of lane 3's slot compare)
  is not understood yet.
- No whole `signoff` run on a final layout: fill, GDS, extraction, timing at both corners on
  extracted wires, power, IR drop, DRC, LVS, the RTL comparison and the shift simulation on the
  final netlist all wait on a routed database. The SRAM view is typical only, so every figure
  through an SRAM is an estimate.
- Weaknesses found and not settled: no run or proof shows that the throttle cannot stop both
  ports for good (an intermediate RTL did), and the unit check runs the cone test with its
  early enable off while the block uses it on.

## Targets and measured results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 900 MHz (1111 ps) at SS with 5% OCV | -2.6 ps at placement, ideal clocks (run 07); -227.1 ps after the tree before repair on the frozen RTL | runs 07, 09 |
| Placed cells | about 50,000 | 146,987 (no taps) on the previous RTL, 14,720 hold buffers more after the tree | runs 07, 08 |
| Synthesized cells | at most 150,000 (size bar) | 149,405 | run 09 |
| SRAMs | ten 64x256 | ten | RTL |
| Accumulator slots | 12 to 24 | 12 | RTL |
| Utilization of the L | 46% | 46.0% expected at the frozen outline | run 09 |
| Slot file area, update-loop slack at SS | reported | 564 um2 (1,548 flops), +163.1 ps, previous RTL | run 07 |
| Global route overflow | none | 0 | run 08 |
| Cycles per 16-point patch, 80% survivors | at most 4.0 | 4.0 | CI trial, 97213c7 |
| Cycles per 16-point patch, all survive | at most 5.0 | 5.0 | CI trial, 97213c7 |
| Verdict latency | at most 9 cycles | 6 in the workload; at most 9 in every run | CI trial, 97213c7 |
| Hold at SS and FF | no violation | -158.4 ps after the tree's hold repair (14,720 buffers), previous RTL | run 08 |
| SLVT share | at most 32% of cells | 12.9%, previous RTL | run 07 |
| Static IR drop | within 3% per rail | not measured (no routed database) | |
| Signal layers | M1 to M7 | M2 to M7 in global and detailed routing | run 08 |
| Mutants caught | 26 of 30 | 22 of 30 | CI trial, 97213c7 |
| Coverage, lines and branches | 90% | 99.9%, 98.8% | CI trial, 97213c7 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM's simulation model |
| `tb/` | Self-checking top-level testbench (twelve runs) |
| `model/` | Python reference model, its own checks, and the generator of the test cases |
| `tests/cases/` | Test cases generated by the model |
| `tests/unit/` | Unit check of the FP32 cone and frustum units against the model |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | OpenROAD-flow-scripts configuration, Tcl hooks and the floorplan generator |
| `scripts/` | The project's own checks: floorplan and scan chains, scan shift simulation, four-state reset simulation, SLVT share |
| `signoff/` | Sign-off configuration, the specification's limits and the list of open items |
| `doc/` | Plan, interface, design review, integration notes and verification plan |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout and Python 3.
Detailed routing runs under jemalloc (Debian package `libjemalloc2`), because with the default
allocator it outgrows a 48 GB machine. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, case check, unit check, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement in its CI variant with the constraint and supply checks, detailed placement, the floorplan check and `signoff run --early` on the placed database |
| `make model` | The reference model's own checks |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make flow-place` | Synthesis, floorplan, placement and timing repair at ideal clocks |
| `make flow-final` | The flow on to the clock tree, routing, fill and GDS |
| `make signoff` | `make flow-final`, then the whole `signoff run` and the project's own checks (reset simulation, SLVT share, scan shift, floorplan and chains) |

`build/` is where everything is built. It may be a link to a cache folder.
