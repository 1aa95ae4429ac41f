Run 10: the frozen RTL to GDS and the first whole sign-off run
==============================================================

Run 10 takes the frozen RTL through the clock tree with repair, global and detailed routing,
fill, the final report and GDS, and then runs the whole ``signoff run`` in both modes with the
project's own checks. It was made with ``make signoff PCU_THREADS=14`` on a clean clone. The
clone started at commit 83446fc, and took 4c20f25 (the sign-off command line of
``make signoff``) before the sign-off run, aa89e44 (the final report hook) before the final
stage, and fa2fc9e (the testbench's lane groups) before the sign-off run; none of those touch a
stage ahead of the one where it came in. The comment on the router's rounds in the ROUTING
settings was corrected afterwards (52dbdef), and the build's routing stamp was rewritten to
match, since only comment lines changed. Its build folder was seeded with run 09's, whose
synthesis, floorplan and placement have the same inputs by content, so the flow started at the
clock tree.

.. image:: 10_first_gds.png
   :width: 600

The picture is the final database's M5 to M7 wiring and the notch (red).

Clock tree and repair
---------------------

The chains were relinked by clock leaf, the constraints sourced again after the tree, and the
repair after the tree ran at both corners. Its setup pass was cut off after 400 moves
(``PCU_CTS_REPAIR = -max_iterations 400``), because on this RTL it had circled between -72 and
-80 ps for 950 moves in the stopped rebuild of run 09. The hold pass followed.

.. code-block:: text

   [INFO FLW-9044] scan chains relinked by clock leaf: 16246 scan inputs moved
       final |      20 |    1764 |      138 |      3 |    73 |    +0.0% |  -74.093 |    -1489.0 |    -1897.5 |    167 | front.cone_test.s2_difference_inf...
   [INFO RSZ-0046] Found 4296 endpoints with hold violations.
       final |       0 |    5903 |            0 |    +1.1% | -128.222 | -6553.379 | front.header_in.head_cutoff[19]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 5903 hold buffers.

==================================  ===========  ===========
Figure after the tree               Run 08       Run 10
==================================  ===========  ===========
RTL                                 eafd73a      frozen
Setup WNS, SS, placement RC         -1,021.5 ps  -74.1 ps
Setup TNS                           -93.4 ns     -1.9 ns
Failing setup endpoints             not read     167
Hold buffers                        14,720       5,903
Worst hold left by repair, FF       -158.4 ps    -128.2 ps
Run time of the tree stage          18.3 min     19.4 min
==================================  ===========  ===========

A separate read of the tree database (``report_checks`` with placement parasitics) gave 335
hold misses at FF (234 scan inputs, 59 flop data inputs) and 183 setup misses, 87 of them in
the cone test (to -74.4 ps) and 87 in the verdict unit (to -16.8 ps). The worst hold path ends
at ``front.header_in.head_cutoff[19]`` in the west strip. Its register-tree leaf arrives at
433 ps at FF, behind seven balancing buffers at the root of the register tree and a 60 ps wire
buffer across the SRAM column, while its launching flop behind a header-entry clock gate is
clocked at 284 ps (-107.6 ps of slack before margin).

Routing
-------

Global routing had no overflow, with 2,447,227 um of estimated wire, and took 31.6 minutes with
its antenna repair (no violation found). Detailed routing ran under jemalloc at 14 threads and
stopped after its fifth round, as the flow now sets:

=======  ==========  ===========  ================
Round    Minutes     Violations   Peak memory, GB
=======  ==========  ===========  ================
0        35.5        72,855       45.1
1        48.8        13,152       45.8
2        32.2        10,639       45.8
3        17.5        527          45.8
4        4.7         68           45.8
=======  ==========  ===========  ================

The whole stage took 2 h 22 min, with a peak resident set of 46.9 GB on the 47 GB machine. A
32 GB swap file was added to the machine for the run and held up to 2.2 GB; the flow does not
set one up. The 68 violations left are 24 metal spacing (17 on M7), 20 end-of-line keep-out
(18 on M2), 16 end-of-line spacing, 7 shorts (5 on M2) and one cut spacing on V3. The routed
wire is 2,091,524 um with 2,145,826 vias, and the antenna check after routing found no net.

The final report stopped at first with ODB-1111: the L-shaped die gives the database 30 implant
obstructions over the notch that it reserves for itself, and the stock report deletes every
obstruction before writing the DEF. ``flow/final_pre.tcl`` now passes over those. The final
database has 162,569 standard cells besides taps and fill, 22,587 um2 of them and 15,561 um2
of SRAMs (46.9% of the L's 81,398 um2):

.. code-block:: text

   Fill cell                            287824   41805.63
   Tap cell                               9782     285.24
   Clock buffer                           3210     739.06
   Timing Repair Buffer                  23445    2140.21
   Sequential cell                       18167    6622.08
   Multi-Input combinational cell       106923   12117.13

The flow's own drop analysis at SS, fed over the top straps as it is by default, read 6.42% on
VDD and 7.02% on VSS (the specification allows 3%). Sign-off's own drop check, fed at the
supplies' source points, passes.

Sign-off
--------

The whole run (``signoff run signoff/cascavel_pcu.toml -j 14 --record``, from ``make
signoff``) read the final database and GDS in both modes. Its checks so far:

=============  =======  ==============================================================================
Check          Result   What it found
=============  =======  ==============================================================================
size           pass
structure      pass
design         pass
placement      pass
grid           pass     the pending row from earlier runs is now removed
crossings      pass     scan inputs taken as 0 in their search
equiv          pass     synthesized netlist against the RTL, with ``scan_en`` at 0
bench          pass     16 of 16
coverage       pass
gatesim        pass     24 of 24
macros         pass
lvs            open     7 shorts left by detailed routing, VDD to ``srv_data[385]`` among them
rtl            open     8,288 of 18,336 registers and 2,116 of 2,650 SRAM inputs differ from the RTL
mutants        open     23 of 30 over all modules (26 needed), 19 of 20 in control logic
drc            open     two M7.AUX.3 markers (M7 may not bend) at (257.31, 172.28) um
power          pass
electrical     open     1,648 pins over the slew limit at SS, 3 over capacitance
parasitics     pass
slack          open     setup -899.6 ps at SS, hold -277.7 ps at FF, shift hold -469.4 ps, one
                        pulse-width miss
corners        pass
ir             pass     static, at the 242 VDD and 222 VSS points of the power sources
=============  =======  ==============================================================================

.. code-block:: text

   fail setup/func/SS: -0.89962 ns (at least 0), front.header_in.take_copy[14]$_SDFF_PP0_/QN to front.cone_test.s1_far_small[53]$_DFF_P_/D; 2495 of 39554 endpoints miss, by 321 ns in all
   fail hold/func/FF: -0.27769 ns (at least 0), front.cone_test.s1_big_sign[2]$_DFF_P_/QN to front.header_in.take_copy[14]$_SDFF_PP0_/SI; 2012 of 39548 endpoints miss, by 95.29 ns in all
   fail pulse_width/func/SS: -0.36483 ns (at least 0), front.header_in.take_copy[14]$_SDFF_PP0_/CLK; 1 of 18167 endpoints miss, by 0.3648 ns in all
   fail hold/shift/SS: -0.46935 ns (at least 0), scan_en to front.accumulator.g_lane[1].result_q[103]$_DFF_P_/SE; 2733 of 58401 endpoints miss, by 268.2 ns in all
   fail slew/func/SS: 1648 pins over; worst _156531_/A1 1.833 ns (at most 0.32), place41614/A 1.415 ns (at most 0.32)
   fail registers: 8288 of 18336 registers' next states differ from the RTL
   note: 162 registers of the RTL have no partner: store.data_select[17], store.data_select[8], ...
   note: 156 registers of the final netlist have no partner: _266188_, _266189_, _266190_, ...

The worst setup, hold and pulse-width items all meet at ``front.header_in.take_copy[14]``, a
west-strip flop. The flow read -74.1 ps after the tree's repair with placement wires, so
about 825 ps appeared between that estimate and sign-off's timing on extracted wires. Its clock pin's pulse-width miss points at a clock net that routing
left slow, not at the logic. That net, and the slew outliers (1.8 ns), are the first things
to read in the next run. The shift-mode hold misses start at ``scan_en``. The flow's SDC leaves
``scan_en`` free, so no repair saw those paths. The RTL comparison left 162 RTL registers and
156 final registers without a partner, and the final ones carry generated names (``_266188_``
and on). Synthesis already gives 36 flops such generated names (``1_2_yosys.v``). Whether the
unmatched registers explain all 8,288 differing registers is not settled, since the
synthesized netlist passes equivalence against the same RTL.

The project's own checks ran on the same final database and netlist (``make reset-sim
slvt-share final-floorplan scan-shift`` in the clone, beside the sign-off run, as ``make
signoff`` runs them after it):

.. code-block:: text

   reset_sim: pass, every control output is known after both resets of 8 cycles
   slvt_share: pass, 12.4 % SLVT (20,109 of 162,569 cells), limit 32 %
   utilization  46.9 % of the L (22587 um2 cells, 15561 um2 SRAMs, 81398 um2 core)
   check_floorplan: pass
   scan_shift: pass, 8 chains of 2584, 2583, 2584, 2584, 2584, 2583, 2584, 81 flops shift 64 bits each

The flow's own report on the final database (``make flow-reports PCU_REPORT_STAGE=6_final``,
placement wires) gives the slot file as 1,548 registers in 564 um2, with +105.8 ps of slack on
its update loop at SS.

Not run or not settled
----------------------

- The whole run had not ended when the work landed. Its timing audits at SS (one a mode, one
  thread each) had run for over 40 minutes, so routing, clocks, sdc, constrained,
  exceptions, levels, goals, faults and record were not reported, and ``runs/signoff.csv`` was
  not written.
- No repair after routing and no ECO on the routed database, so setup and hold are those of
  the tree with routed parasitics.
- The skew between the register tree's west-strip leaves and the gated branches is understood
  only as far as the path above; the tree has not been changed.
- The lock check was not applicable in the clone, which lies outside the project's folder.
