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

The first whole run (``signoff run signoff/cascavel_pcu.toml -j 14 --record``, from ``make
signoff``) had not reached its verdict when its session ended. A second whole run of the same
final database and GDS, at ``-j 12`` from afa1c00, ended after 1 h 49 min with ``SIGNOFF FAIL``:
19 checks pass, sdc and record fail, and eight are open. Its timing audits took about an hour
in each mode at SS. The figures below are from that run, and ``runs/signoff.csv`` holds its 16
main figures as the command wrote them.

=============  =======  ==============================================================================
Check          Result   What it found
=============  =======  ==============================================================================
size           pass
structure      pass
design         pass
placement      pass
grid           pass
crossings      pass     scan inputs taken as 0 in their search
equiv          pass     final netlist against the synthesized one, with ``scan_en`` at 0
bench          pass     16 of 16
coverage       pass
gatesim        pass     24 of 24
macros         pass
power          pass     110.6 mW at TT, 61.4 mW of it in the SRAMs
ir             pass     static, at the 242 VDD and 222 VSS points of the power sources
parasitics     pass
corners        pass
constrained    pass
exceptions     pass
goals          pass
lvs            open     7 shorts left by detailed routing, VDD to ``srv_data[385]`` among them
rtl            open     8,288 of 18,336 registers and 2,116 of 2,650 SRAM inputs differ from the RTL
mutants        open     23 of 30 over all modules (26 needed), 19 of 20 in control logic
drc            open     two M7.AUX.3 markers (M7 may not bend) at (257.31, 172.28) um
routing        open     15 of 19 items fail, 69 rule markers in all (below)
clocks         open     port skew 118.6 ps at SS against 55.6 ps; clock pin slew 851.7 ps at TT
electrical     open     1,648 pins over the slew limit at SS, 3 over capacitance
slack          open     setup -899.6 ps at SS, hold -277.7 ps at FF, shift hold -469.4 ps, one
                        pulse-width miss
sdc            fail     no port entry gives the scan ports' functional budgets (see below)
record         fail     the pending row for record had nothing left to hold
=============  =======  ==============================================================================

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

The routing check found no open net and no wire off the die. Its rule markers are the router's
68 violations seen again, in two groups. 31 lie on M7 at y = 172.334 um, the notch's lower edge,
between the supply straps and ``srv_data`` wires (17 spacing, 12 end-of-line spacing, 2 keep-out,
and the short to VDD). The rest are on M1 to M4 in the core, around seven nets near the west edge
and one SRAM pin.

.. code-block:: text

   fail rules/Metal_Spacing/M7: 17 ... VDD and srv_data[273] at 203.600 172.334 um, VDD and srv_data[295] at 214.160 172.334 um ...
   fail rules/Short/M7: 1 ... VDD and srv_data[385] at 257.310 172.303 um
   fail port_skew/func/SS/core_clk: 0.11864 ns (at most 0.05555), front.point_in.g_entry[0].data_q[499]$_DFF_P_/CLK at 0.6899, mean 0.5713; 1073 of 2670 port registers over
   fail slew/func/TT: 851.66 ps (at most 60), front.header_in.take_copy[14]$_SDFF_PP0_/CLK; 297 of 18167 pins over
   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.555] ns against the mean clock arrival at SS)

The port-skew misses are the west-strip entry registers of the header and point inputs, whose
leaves the tree reaches across the SRAM column. The clock slew miss is the register above, on
a level-5 net of the register tree that a wire buffer carries 131 um to the west strip. The sdc
failure is one of configuration. The specification gives the scan ports no functional budget,
while the functional SDC times them like the other ports of their domain. The sign-off
configuration now lists them (555 ps for chains 0 to 6, 2.5 ns for chain 7), and the next whole
run will show whether that closes the check.

The RTL comparison's own list (``points.txt``) holds 17 registers that differ outright (the
point store's lane 1 queue bits 256 to 258 among them), 8,271 whose cones reach a register
without a partner, and 181 left undecided. The registers without a partner are mostly short
counters and pointers (``bound_lane.index``, ``free_head``, ``read_pointer``, ``second_entry``)
and the point store's ``grant`` bits. Registers of those names stand on both sides, yet the
comparison pairs none of them (for ``bound_lane.index`` every bit of the final netlist's and
bits 0 to 3 of the RTL's five). The grant bits are named differently. The RTL holds them as
eight 4-bit words (``grant[0][0]`` to ``grant[7][3]``), and the synthesized netlist as two
16-bit words (``grant[0][0]`` to ``grant[1][15]``), so only eight names agree and those name
other bits. The lane priorities (``priority_lane``) and the completion queue's cycle pipe
(``cycle_pipe``), also arrays of short words, are renamed alike. Other registers are listed in
the RTL under the signal that carries them in the parent (``store.data_select``,
``front.lane_younger``) and in the netlist under their own module's name
(``store.reissue.data_select``, ``front.point_in.lane_younger``). Whether these names explain
every unpaired register is not shown yet.
Yosys's FSM pass finds no state machine in the canonicalized RTL (``fsm_detect``), so state
recoding by that pass is not the cause.

Not run or not settled
----------------------

- The first whole run did not end. The second one ended, on the same database and GDS.
- No repair after routing and no ECO on the routed database, so setup and hold are those of
  the tree with routed parasitics.
- The skew between the register tree's west-strip leaves and the gated branches is understood
  only as far as the path above; the tree has not been changed.
- The lock check was not applicable in the clone of the first run, which lies outside the
  project's folder. It passed in the second run.
