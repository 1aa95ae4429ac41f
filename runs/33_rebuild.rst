Run 33: the current RTL rebuilt to global routing on a new machine
==================================================================

The build folder of runs 27 to 32 was lost with its machine. Run 33 built the current RTL again
from the repository, from synthesis to global routing and its repair, at 8 threads
(``make flow-grt PCU_THREADS=8``). Synthesis, floorplan and placement ran at b1980bb. The
clock-tree stage first stopped there (below), and it and global routing then ran with the trim
of 1b0e729. Two side runs in worktrees of their own tried a wider channel (run 33b) and a lower
M2 adjustment (run 33c). The machine was replaced before the record was written, and its build
folders and logs went with it: the figures below were read from the stage logs and reports while
the run went on, and its pictures were not kept. Run 34 builds the same flow again and has the
pictures.

Stages
------

=====================================  ==========  ==============================================
Stage                                  Minutes     Result
=====================================  ==========  ==============================================
Synthesis                              4.6         153,052 cells, 34,519 um2
Floorplan                              1.1
Global placement                       12.8
Resize, detailed placement, repair     5.0         155,498 cells, setup -5.6 ps at SS
Clock tree, trim and hold repair       26.8        753 trim buffers, 4,915 hold buffers
Global routing and its repair          66.8        no overflow; setup -10.4 ps after the repair
=====================================  ==========  ==============================================

Synthesis to the repaired global routes took about 1 h 57 min at 8 threads, with the side runs
beside it.

Placement
---------

``make flow-reports PCU_REPORT_STAGE=3_place`` on the placed database (placement wires, ideal
clocks, SS): 155,498 cells, SLVT 8.2%, 21,578 um2, setup -5.6 ps, TNS -52.6 ps, hold +0.1 ps.
Its accumulator paragraph, which counts the whole accumulator and times every path into, out of
and around the slot, early-read and lane-result registers:

==================================  ===================================
Accumulator figure                  Run 33, placement, ideal clocks
==================================  ===================================
Cells                               20,484 (2,632 registers)
Area                                3,073 um2
Worst update-loop slack at SS       +186.3 ps
Worst slack into the loop           +51.1 ps
Worst slack out of the loop         +68.9 ps
==================================  ===================================

Run 27 read 3,096 um2 and +191.0 ps the same way on the same RTL. These are not the figures
that the requirements ask of the run records, which are ``make accumulator``'s on the sign-off
run's netlist and slow-corner extraction; no such run of the current RTL exists.

Clock tree
----------

The first try of the stage at b1980bb stopped with FLW-9060, no clock arrival at
``front.cone_test.stage_enable[2]$_DFF_P_/CLK``. The trim after the tree
(``flow/port_tree.tcl``) had swept an unused tap net in one round and then moved nine registers
onto it, under a name that no longer belonged to a net. Since 1b0e729 a sweep returns the nets
that it destroyed, and the round drops them from its taps (FLW-9069). The second try passed:

- 27 tap nets swept, 753 trim buffers;
- register groups from -24.4 to +27.1 ps around the register mean of 584.5 ps, port groups from
  -18.3 to +16.4 ps, SRAM clock pins from -54.1 to +25.8 ps; 7 groups outside the trim's 25 ps
  window, not traced;
- hold repair from -268.3 ps to -53.6 ps with placement wires, 4,915 hold buffers.

Global routing and its repair
-----------------------------

Pin access took 4.4 minutes. The router needed 12 extra iterations (680 GCells over capacity
after 5, 95 after 10) and ended with no overflow, 2,242,722 um of wire: M2 44.02%, M3 42.95%,
M4 30.19%, 33.04% in all. Routing took 17.6 minutes of the stage's 66.8.

``flow/grt_post.tcl`` repaired the design with global-route parasitics, both corners in one
session:

=====================================  ====================  ====================
Figure (global-route parasitics)       Before the repair     After the repair
=====================================  ====================  ====================
Setup WNS at SS                        -67.3 ps              -10.4 ps
Setup TNS                              -12.77 ns             -0.054 ns
Hold, worst of SS and FF               -27.3 ps              -3.4 ps
Buffers inserted                                             480 (setup), 1,047 (hold)
Instances resized                                            3,209 (2,956 of them VT)
Standard cells (no taps)               not read              168,329
Taps                                                         9,782
Cell area (taps included)              not read              23,364 um2
SLVT share                             not read              11.1% (18,763 cells)
=====================================  ====================  ====================

Run 28 read -36.2 ps, -0.533 ns and -4.1 ps at this point on the netlist of 13d49bd, with
17 groups outside the trim's window.

Run 33b: a wider channel
------------------------

Run 33b widened the channel between the SRAM columns from 40.18 to 44.94 um (``CHANNEL`` in
``flow/floorplan.py``, in a worktree of its own), from synthesis on. At placement it read setup
-48.1 ps and an accumulator of 3,083 um2 with +163.5 ps on the update loop. Global routing
reported 670, 115, 149, 55, 79 and 2 GCells over capacity after 5 to 30 extra iterations, and
stopped with GRT-0116 and 8 overflow (3 on M4, 5 on M6) after 50.5 minutes, 2,368,982 um of
wire. The overflow lay on the east column's pin edge and in the gaps between SRAMs. It is not
carried on.

Run 33c: M2 at 0.50
-------------------

Run 33c routed run 33's clock-tree database again with an M2 adjustment of 0.50 (``make
flow-grt`` with ``-o`` for the clock-tree database). Its reports listed 3,238, 1,630, 133, 53 and
51 GCells over capacity after 5, 10, 15, 20 and 25 extra iterations, against run 33's 680 and 95
after 5 and 10. It was in its 29th extra iteration of 30 when its end went unread with the
machine. It is not carried on.

Not run or not settled
----------------------

- Detailed routing, the ECO's two rounds, the routing check, the final database, the whole
  sign-off run, ``make accumulator`` and ``make handoff``: not run on run 33's database, which
  was lost with the machine.
- The 7 register groups outside the trim's window are not traced.
- The figures above are the stage logs' and the placement report's as read during the run; the
  logs themselves were not kept.
