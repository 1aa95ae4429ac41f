Run 08: first routed layout and whole sign-off run
==================================================

Run 08 takes the RTL of commit eafd73a (the RTL of run 07) from run 07's placement through the
clock tree, routing, fill and GDS, and then runs ``make signoff``: the whole ``signoff run`` in
both modes and the project's own checks. The flow is that of commit 5ec8313, at 12 threads
(``make signoff PCU_THREADS=12``). The placement is run 07's (same RTL, same placement settings
and scripts), taken over without rebuilding. The tree and its hold repair were built by the
run's first attempt at commit e2d59b4, whose tree stage equals that of 5ec8313 with the relink
left off.

.. image:: 07_final_rtl.png
   :width: 600

The picture is run 07's placement, which run 08 starts from.

Clock tree and hold repair
--------------------------

The tree is built as in run 07, and the constraints are sourced again after it. The tree came
out the same as run 07's (setup WNS -1,021.8 ps, TNS -93.5 ns before repair), and the repair
after it fixed hold only:

.. code-block:: text

   [INFO RSZ-0046] Found 9703 endpoints with hold violations.
       final |       0 |   14720 |            0 |    +2.9% | -158.445 | -992.547 | front.header_in.take_copy[9]$_SDFF_PP0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 14720 hold buffers.

Almost half of the 4,851 hold misses at FF before repair were scan inputs (2,562), and most of
the rest are flop inputs and SRAM data inputs (about 400) beside flops whose clock arrives late.
The latest flops are in the west strip, which the tree reaches across the SRAM column: the leaf
of ``front.header_in.take_copy`` sits behind two wire buffers that the tree builder's clock net
repair added after balancing, and arrives 190 ps after its neighbours at FF.

Routing
-------

Global routing had no overflow (2,170,448 um of wire on M2 to M7, 16 minutes). The flow's
repair after global routing was tried twice and stopped both times:

- At 100% of the 3,056 failing endpoints, its setup pass took the worst slack from -960.6 ps to
  -72.6 ps, mostly at the slot-allocation gate enables, and was still at work after 70 minutes
  with the slack stalled.
- At the worst 5%, the setup pass ended at -69.6 ps (TNS -11.1 ns, 1,033 endpoints failing)
  after 20 minutes, and the hold pass then needed 8 minutes for 300 of its 2,184 endpoints.

So the run was routed without repair after global routing (``SKIP_INCREMENTAL_REPAIR = 1``),
and its setup is that of the tree. Repair belongs after the tree, where the hold pass took 13
minutes for 9,703 endpoints.

Detailed routing of run 05 had been killed at 40 GB. In the router's source each worker keeps
its grid graph until its whole batch ends, so the memory follows the batch, not the thread
count. We routed run 05's database again in scratch sessions. Under jemalloc the first batch
peaked at 30.0 GB with 10 threads, and the memory fell back to 5 to 10 GB once the batch ended.
Removing the M8 and M9 tracks made no difference (17.1 GB with 10 threads against 17.7 GB with
7 threads at 10% of the first round). The flow therefore runs detailed routing under jemalloc.

Run 08's own database is larger (the tree's 14,720 hold buffers on top of run 07's cells), and
its first round of detailed routing took 35.6 minutes at 12 threads and peaked at 46.9 GB, on a
machine of 47 GB. The second round's first batch grew to 45 GB used with 1 GB free, so a 32 GB
swap file was added to the machine to keep the router alive. The first round left 71,253
violations on 1,842,764 um of wire, most of them on M2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 71253.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    635      0    761      0     92      0     56      0
   EOL                  0   4576      0    808      0    404      0     70      0     14      0     15
   Metal Spacing      987   1649      0   4104      0   1119      0    448      0     71      0     33
   Recheck             30   9048      0   5565      0   1472      0    448      0    118      0     24
   Short                0   5726    196   1549     36    912     66    556     21    250      4     50
   eolKeepOut           0  24513      0   2730      0   1765      0    312      0     18      0      2
   [INFO DRT-0267] cpu time = 06:42:15, elapsed time = 00:35:35, memory = 5733.73 (MB), peak = 46915.77 (MB)

The second round took 51.2 minutes and brought the violations down to 14,279, 5,889 of them
end-of-line keep-outs on M2; the router reported a peak of 47.7 GB for it. The run was
stopped during the third round:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14279.
   [INFO DRT-0267] cpu time = 09:41:23, elapsed time = 00:51:09, memory = 5446.55 (MB), peak = 47685.17 (MB)

What was not reached
--------------------

Detailed routing had not finished when the run was stopped, so run 08 has no routed
database, no fill, no GDS and no whole ``signoff run``. The project's checks on the final
netlist (scan shift, SLVT share, floorplan and chains) were not run on it. The next pass takes
the frozen RTL (run 09) through the whole flow. Its synthesis has 3% more cells than run 07's, and
the first routing round here already needed 46.9 GB,
so the cells and hold buffers have to come down (the relink by clock leaf halves the scan hold
misses), or the machine must keep the swap file.

Tree experiments
----------------

Four trees were built in scratch sessions on run 07's placement with the flow's gate split,
stitching and tree settings, and read before any repair (FF hold, SS setup, placement
parasitics):

==========================================  ===========  ============  ============  ===========
Tree                                        Hold misses  Hold TNS      Setup WNS     Setup TNS
==========================================  ===========  ============  ============  ===========
Run 07's tree (SRAMs on the macro tree)     4,851        -78.8 ns      -1,021.8 ps   -93.5 ns
SRAMs on the nearest gate copy's clock net  4,599        -92.3 ns      -1,008.8 ps   -130.6 ns
Chains relinked by clock leaf               2,807        -50.2 ns      -887.4 ps     -91.7 ns
Both                                        2,292        -44.7 ns      -892.1 ps     -152.8 ns
==========================================  ===========  ============  ============  ===========

- Relinking each chain leaf by leaf (``flow/scan_reorder.tcl``) took the scan inputs that miss
  hold from 2,562 to 554 and kept all eight chains whole (floorplan check). It is a setting
  (``PCU_SCAN_REORDER``), off in run 08, whose tree predates it.
- With the SRAM clock pins taken off the tree and hung on the clock net of the nearest gate
  copy, the SRAMs see the clock at 225 to 306 ps at SS against up to 726 ps at the flops, and
  the setup TNS rises to -152.8 ns. The SRAMs therefore stay on the tree builder's macro tree.
