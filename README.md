# Cascavel-PCU

Cascavel-PCU is the pre-tessellation patch culler of the geometry engine. It takes one header
and up to sixteen control points per patch from the position-only hull pass, folds the points
into a conservative BF16 clip-space bound, runs a frustum test on the bound widened by the
displacement bound, a back-face cone test and the zero-factor rule, and passes the surviving
patches to the tessellator in arrival order. Every rounding favours survival. The block is
hardened flat in ASAP7 at 900 MHz, with ten 64x256 SRAMs holding 1,024 control points and 64
headers, and an L-shaped outline whose northeast notch takes the tessellator's factor buffer.

![Placement of the current RTL after timing repair (run 07)](runs/07_final_rtl.png)

## Status

**Not signed off.** The RTL, testbench, reference model and the flow through placement, clock
tree and global routing are in. Detailed routing runs out of the machine's 47 GB of memory, so
there is no routed database, no GDS, and no whole `signoff` run on a final layout yet. Figures
below come from the runs in `runs/`: run 05 (commit 48424ac, RTL of 0449afa, through global
route, with a sign-off trial on its database), run 06 (RTL of 70873b0, placement with repair),
run 07 (the current RTL of eafd73a, placement with repair and clock tree) and the CI trial at
commit 9ab1d56 (bench, coverage and mutants on the current RTL). Every open item is listed in `signoff/pending`.

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table, reference model with
  exact-arithmetic checks, and generated test cases.
- Full-size RTL at SLOTS 12: ten SRAMs, four lanes, the cone test at eight stages and the
  frustum test at three. All twelve testbench runs pass, among them the workload with its three
  figures. Coverage is 99.9% of lines and 98.7% of branches, and runs in CI.
- Placed timing at SS: -2.6 ps after the flow's repair at ideal clocks (run 07), within 5% of
  the 1111 ps period. The slot update loop has 163.1 ps of slack.
- Scan: every flop is a scan flop, stitched by location into eight chains before the clock
  tree. The floorplan check follows every chain from `scan_in` to `scan_out`.
- In the sign-off trial on the globally routed run 05 database, gate-level simulation,
  equivalence of the final and the synthesized netlist, structure, crossings, size, placement
  and macros pass.
- The project's own checks: four-state reset simulation in Icarus (passes), SLVT share (12.9%,
  run 07), floorplan and scan check, scan shift simulation (passed on a stitched placed netlist;
  needs the final netlist for the record).

Open:
- Detailed routing: the router was killed at 40 GB, 40% into its first round (run 05). Its
  memory follows the amount of wire, not the thread count, so the cell count (about three times
  the plan's 50,000) has to come down, or the wire with it, before the block can be routed here.
- Timing after the clock tree, before repair: WNS -1,021.8 ps and TNS -93.5 ns in run 07 (from
  -338.7 ns in run 05). The worst endpoints are clock-gate enables decided in the same cycle by
  the slot allocation, whose gates see the clock about 150 to 200 ps before their flops.
- Hold repair after the tree did not converge (15,454 buffers in 30 minutes) while setup was
  missed that far.
- Mutants: 22 of 30 over all modules on the current RTL against 26 needed. The survivors and
  the reasons argued for them are in `doc/verification.rst`; one (a node of lane 3's slot
  compare) is not understood yet.
- The RTL comparison of the sign-off trial leaves 7,031 registers unmatched by name.
- Fill, GDS, extraction, timing at both corners on extracted wires, power, IR drop, DRC and LVS
  wait on a routed database. The SRAM view is typical only, so every figure through an SRAM is
  an estimate. The outline is not frozen, and RTL freeze has not been declared.

## Targets and measured results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 900 MHz (1111 ps) at SS with 5% OCV | -2.6 ps at placement, ideal clocks; -1,021.8 ps after the tree, no repair | run 07 |
| Placed cells | about 50,000 | 146,987 (no taps) | run 07 |
| Synthesized cells | at most 150,000 (size bar) | 145,532 | run 07 |
| SRAMs | ten 64x256 | ten | RTL |
| Accumulator slots | 12 to 24 | 12 | RTL |
| Utilization of the L | 46% | 46.6% | run 05 |
| Slot file area, update-loop slack at SS | reported | 564 um2 (1,548 flops), +163.1 ps | run 07 |
| Global route overflow | none | 0 after 21 rounds | run 05 |
| Cycles per 16-point patch, 80% survivors | at most 4.0 | 4.0 | CI trial, 9ab1d56 |
| Cycles per 16-point patch, all survive | at most 5.0 | 5.0 | CI trial, 9ab1d56 |
| Verdict latency | at most 9 cycles | 6 in the workload; at most 9 in every run | CI trial, 9ab1d56 |
| Hold at SS and FF | no violation | 0.0 ps at FF, ideal clocks; not repaired after the tree | runs 07, 05 |
| SLVT share | at most 32% of cells | 12.9% | run 07 |
| Static IR drop | within 3% per rail | not measured (no routed database) | |
| Signal layers | M1 to M7 | global route on M2 to M7 | run 05 |
| Mutants caught | 26 of 30 | 22 of 30 | mutant run on the testbench of c87171c |
| Coverage, lines and branches | 90% | 99.9%, 98.7% | CI trial, 9ab1d56 |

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
