Run 05: first pass through the clock tree and routing
=====================================================

Run 05 takes the RTL of commit 0449afa (SLOTS 12, cone test at eight stages) through the whole
flow for the first time, to see every class of failure before the RTL is frozen. The flow is that
of commit 48424ac. Timing repair after the clock tree and at global route was left out
(``PCU_CTS_REPAIR=none SKIP_INCREMENTAL_REPAIR=1``), for the reason given below, so the run
shows the setup and hold misses as the tree leaves them.

Placement
---------

==================================  ======================================
Figure                              Value (SS, placement parasitics)
==================================  ======================================
Synthesized cells                   149,281 (15,180 buffers, 17,442 flops)
Placed cells (no taps)              154,621
Utilization of the L                46.6%
SLVT share                          10.3%
Setup WNS / TNS, ideal clocks       -209.1 ps / -99.7 ns
Update loop                         +74.1 ps
Slot registers                      1,548 flops, 564 um2
Overflow, 5 rounds of global route  690
==================================  ======================================

The worst paths start at the single registered copy of the core reset (``rst``), which feeds
about 17,000 loads, and run into cone test stage 1 (428 endpoints) and the throttle (271).

Clock tree
----------

The first trees were built in scratch sessions on the placed database, each read with the
constraints sourced again after the tree:

=================================================  =================  =========  ========
Tree                                               core_clk latency   Setup WNS  Hold WNS
=================================================  =================  =========  ========
Default, SRAMs left to the tree builder            230 to 732 ps      -671 ps    -193 ps
SRAM clock pins moved to the nearest ungated leaf  SRAMs at 1,420 ps  not read   -836 ps
Gates split into copies of at most 32 flops        471 to 630 ps      -1,845 ps  -90 ps
=================================================  =================  =========  ========

The latencies of the first two rows are the report_clock_latency extremes. Those of the split
tree are the mean clock arrivals that the port budgets use, at SS.

- Synthesis leaves one ICG for each enable, and the largest drives 742 flops. The tree under
  such a gate runs four or five levels deeper than the ungated tree, which the tree builder does
  not balance out, so the default tree had about 500 ps of skew.
- The ungated flops sit far from the SRAMs, because the flops beside them (write queues, the
  output queue) are gated. Hanging an SRAM on the nearest ungated leaf dragged six SRAMs onto
  one leaf net with long wires, so we dropped that and left the SRAMs to the tree builder, which
  balances them against the register tree (526 to 599 ps in the split tree, within the range
  of the flops).
- ``flow/gate_split.tcl`` now clones each gate so that every copy drives one cluster of at most
  32 nearby flops (64 gates became 643). The setup miss of the split tree in the table came
  from the enable nets, which now reached every copy unbuffered, so the flow runs
  ``repair_design`` after the split and the scan stitching.

The run itself stitched 17,442 flops into seven core_clk chains of 2,480 or 2,481 flops and one
cfg_clk chain of 81.

A first attempt at this run repaired hold after the tree with a margin of 20 ps. It added
15,454 buffers in 30 minutes, with the hold TNS still at -8.3 ns and the worst endpoint stuck at
-62 ps on a scan input whose setup was also missed, so we stopped it. The margin is now 10 ps,
and this run repaired nothing after the tree.

Timing after the tree, before any repair (propagated clocks, placement parasitics, SS):

.. code-block:: text

   wns max -1017.65
   tns max -338697.62

============================  =====  ==========  ========
Endpoints that miss           Count  Worst (ps)  TNS (ns)
============================  =====  ==========  ========
ICG enable pins (ENA)         426    -1,017.7    -133.1
Flop D pins                   1,619  -340.4      -147.0
SRAM inputs (wd_in, addr_in)  1,679  -128.4      -58.7
============================  =====  ==========  ========

The ICG enable pins miss most. A gate's clock pin sees the clock about 150 to 200 ps before
its flops, and each enable now reaches every copy of its gate. The worst enables come from
``rst``, from the header input's pointers, from ``hdr_valid`` (a port) and from the point store's
bank priority. The RTL must give each gate an enable straight from a flop, and the reset needs
several registered copies.

Of the 17,434 links of the scan chains, 1,995 capture more than 10 ps after they launch (mean
clock arrival at SS), which is where hold buffers go.

Global route
------------

Global route with 30 congestion rounds took 41 minutes and ended with no overflow (11
congested tiles after 20 rounds, all beside the east SRAM column near the notch corner).

.. code-block:: text

   Total         10377159       3490657           33.64%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2371433 um

Detailed route
--------------

Detailed routing did not finish. With ten threads the router was killed by the kernel for lack
of memory 21 minutes in, at 40% of its first round, with 17,634 violations open:

.. code-block:: text

       Completing 40% with 17634 violations.
       elapsed time = 00:13:29, memory = 37909.41 (MB).
   Command terminated by signal 9
   Elapsed time: 20:50.60[h:]min:sec. CPU time: user 10462.93 sys 334.09 (863%). Peak memory: 40021540KB.

A second attempt with five threads and three rounds (``DETAILED_ROUTE_END_ITERATION=3``) held
30.7 GB at 10% of the first round, no less than ten threads had, so the thread count is not what
fills the memory. We stopped it there, because it would have run the machine (47 GB) out of
memory again and taken other runs with it. So there is no routed database, no fill and no GDS
from this run.

Sign-off trial on the global-route database
-------------------------------------------

To see as many classes of failure as possible without a routed database, ``signoff run`` ran
whole (14 minutes) on a copy of the configuration that points ``files.odb`` at the global-route
database and gives no GDS. The items that need extracted wires (timing, power, drop) and the
layout decks could not run.

=========  ===========================================================================
Check      Result on the global-route database
=========  ===========================================================================
design     pass
bench      pass, 16 of 16
coverage   pass (99.8% of lines, 98.7% of branches)
mutants    23 of 30 over all modules (26 needed), 19 of 20 in control
gatesim    pass on the synthesized and the final netlist
equiv      pass, final netlist against the synthesized one
rtl        open: 7,031 registers not matched by name, 135 differ, 4 undecided
structure  pass
crossings  pass, with the register bridge and the resets listed
size       pass (133,420 logic cells of 149,271 synthesized, against a bar of 150,000)
placement  pass
macros     pass
antenna    pass (the kit has no antenna rules)
grid       open: 8,772 supply pins on no net (cells added by the tree)
routing    open: no detailed routing
timing     could not run: no routed net to extract
power, ir  could not run: no routed net to extract
drc, lvs   could not run: no GDS
=========  ===========================================================================

Two faults came out of it. The clock-tree buffers were never tied to the rails, because only
the final report runs ``global_connect``, so ``flow/cts_post.tcl`` and the global route step now
run it. The RTL comparison leaves 7,031 registers unmatched by name (two-dimensional arrays
such as ``front.completion_queue.entry_cycle[0][0]`` among them) and finds 135 that differ, for
example ``front.verdict.g_carry.g_stage[1].stage_q``. The netlist carries those names, and the
final netlist equals the synthesized one, so the cause is still to be found.

Not done: detailed routing, fill, GDS, extraction, and the timing, power, drop, DRC and LVS
checks.
