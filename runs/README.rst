Runs
====

Each run below decided something about the flow or the floorplan, and each has its own record.
Timing is at SS (0.63 V, 100 C) with placement parasitics unless the record says otherwise, and
the clocks are still ideal. Area is the standard cells and taps, next to 15,561 um2 of SRAMs in
an L-shaped core of 79,443 um2 (the stand-in of run 01 had its own outline).

=================================  ===============  ========  ===========  =============  ========  ====  ==========
Run                                Stage reached    WNS (ps)  TNS (ns)     Hold, FF (ps)  Overflow  DRC   Area (um2)
=================================  ===============  ========  ===========  =============  ========  ====  ==========
`01 <01_stub_flow.rst>`_ stand-in  global place     not run   not run      not run        not run   none  not kept
`02 <02_first_placement.rst>`_     detail place     -581.4    not counted  -16.0, ideal   not run   none  21,549
`03 <03_placement.rst>`_           global route     -686.7    -2,074       -15.9, ideal   29,079    none  21,621
`04 <04_column_gaps.rst>`_         global route     -882.4    -2,518       -14.1, ideal   817       none  21,964
`05 <05_first_full_pass.rst>`_     global route     -1,017.7  -338.7       not read       0         none  22,005
`06 <06_placement_repair.rst>`_    place, repaired  -6.8      -0.06        +0.1, ideal    592       none  20,952
`07 <07_final_rtl.rst>`_           clock tree       -2.6      -0.008       0.0, ideal     343       none  20,622
`08 <08_first_routed.rst>`_        detail route     -1,021.5  -93.4        -158.4         0         none  not read
`09 <09_frozen_rtl.rst>`_          clock tree       -227.1    -39.4        -157.7         not run   none  not read
`10 <10_first_gds.rst>`_           GDS, sign-off    -899.6    -321         -277.7         0         2     22,587
`11 <11_routed_eco.rst>`_          repair, routing  -230.0    -11.5        +7.5           not read  none  not read
`12 <12_clock_and_routing.rst>`_   global route     -634.9    -220.3       -224.5, SS+FF  0         none  not read
`13 <13_current_rtl.rst>`_         global route     -853.4    -172.3       -116.2, SS+FF  0         none  not read
`14 <14_routing_priority.rst>`_    global route     -127.9    -9.3         -48.5, SS+FF   0         none  not read
`15 <15_register_trim.rst>`_       global route     -45.4     -2.8         -24.6, SS+FF   0         none  not read
`16 <16_new_machine.rst>`_         detail route     +19.6     0.0          +0.8, SS+FF    0         none  22,372
`17 <17_clock_rule.rst>`_          detail route     +4.2      0.0          -0.7, SS+FF    0         none  not read
`18 <18_routing_rounds.rst>`_      GDS, groups      -11.3     -0.011       -4.1           0         0     22,672
`19 <19_eco.rst>`_                 ECO, groups      -8.8      -0.009       +7.3           0         none  22,727
`21 <21_eco_rounds.rst>`_          ECO, whole run   +2.2      0.0          +4.4           not read  2     22,467
`22 <22_routing_check.rst>`_       ECO 2, sign-off  +10.1     0.0          +2.7           not read  0     22,485
`23 <22_routing_check.rst>`_       ECO 3, repair    +8.4      0.0          +10.0, SS+FF   not read  none  not read
`24 <24_clock_guides.rst>`_        ECO 3, stopped   +8.4      0.0          +10.0, SS+FF   not read  none  not read
`25 <25_rebuild.rst>`_             detail route     +4.2      0.0          -0.7, SS+FF    0         none  not read
`26 <26_detailed_routing.rst>`_    detail route     not read  not read     not read       0         none  not read
`27 <27_rebuild.rst>`_             global route     -2.9      -0.012       -0.4, ideal    4         none  21,381
`28 <28_grt.rst>`_                 global route     -36.2     -0.533       -4.1, SS+FF    0         none  23,313
`29 <29_drt_probe.rst>`_           detail, stopped  not read  not read     not read       0         none  23,313
`30 <30_drt_round0.rst>`_          detail, round 0  not read  not read     not read       0         none  23,313
`31 <31_drt_round1.rst>`_          detail, round 1  not read  not read     not read       0         none  23,313
`32 <32_drt_round2.rst>`_          detail, failed   not read  not read     not read       0         none  23,313
`33 <33_rebuild.rst>`_             global route     -10.4     -0.054       -3.4, SS+FF    0         none  23,364
`34 <34_repeat.rst>`_              global route     -10.4     -0.054       -3.4, SS+FF    0         none  not read
`35 <35_padding.rst>`_             detail, round 1  -23.3     -0.460       -20.1, SS+FF   0         none  not read
`36 <36_rebuild.rst>`_             detail, round 0  -23.3     -0.460       -20.1, SS+FF   0         none  not read
=================================  ===============  ========  ===========  =============  ========  ====  ==========

Run 12's to 15's figures are the flow's, with global-route parasitics and both corners in one
session, before their repair after global routing, which stopped on congestion in run 12, did
not finish in run 13, took run 14's tree to -95.2 ps (run 14b) and had not finished in run 15
(see their records). Run 16 repeats run 15, and its figures are read after that repair, with
global-route parasitics. Its detailed routing was stopped in its second round. Run 17's figures are read the same way; its detailed routing ran its first round twice, with workers of 5 and of 4 GCells, and was stopped in the second round. Run 18 routed run 17's database to the end, and its figures are the sign-off command's on the extracted final database, from its groups run one by one (no whole run); its hold figure is at FF, and hold at SS reads -11.1 ps. Its DRC column counts the judged markers on the 212 windows that the deck drew. Run 19 ran the ECO on run 18's routed block, and its figures are the sign-off command's groups on its final database, run one by one; its DRC group was stopped before its end (its layout checks fail, see its record). Run 21 ran the ECO again with held patches, threshold swaps and net-by-net slew repair, and a clean-up pass; its figures are the sign-off command's whole run on its final database (its timing from the groups run before the clean-up, which changed the wires of two nets), its hold figure is at FF (+7.2 ps at SS), and its DRC column counts the judged markers. Run 22 routed a second ECO round on run 21's result and cleaned it with the routing check's passes; its figures are the sign-off command's whole run on its final database (at d2a8b5a, after the routing check; its hold figure is at FF, +5.9 ps at SS, and its DRC column counts the judged markers). Run 23 ran a third round's repair stage only, and its figures are the repair's own after it, with the round's extraction for unchanged nets and placement estimates for changed ones. Run 24 repeated that stage with the clock guides and the port hold margin, read the same way; its routing was cut off when the machine was shut down, and its build folder was lost. Run 25 rebuilt the block from the repository on the new machine; its figures are read as run 17's, which they repeat exactly, and its detailed routing was stopped after the first round. Run 26 routed run 25's database in detail to no violation, the same rounds and counts as run 18; its timing was not read, since the ECO rounds follow on the same database. Run 27 built the current RTL (third write-queue word and the bridge mend) from synthesis; its figures are ``flow/reports.tcl``'s on the placed database, and its global routing stopped with 4 overflow on M4 after 30 extra iterations, so its overflow column is that final count. Run 28 routed run 27's clock-tree database again with M4 at 0.20 to no overflow; its figures are the repair's own after global routing, with global-route parasitics and both corners in one session. Run 29 started detailed routing on run 28's database and was stopped 88 minutes into the first round, which had reached 60% of its workers. Run 30 ran that first round to its end (90,085 violations) and went on from its database in a new process, with the stage that stops between rounds; its timing was not read, since the rounds are not finished. Run 31 went on from run 30's first round and ran round 1 (250.7 minutes, 6,014 violations, peak 41.0 GiB), and stopped before round 2 at its deadline; its timing was not read either. Run 32 went on from run 31's database in one process with no deadline: round 2 took 285.3 minutes and left 4,155 violations, and round 3 stopped the router 23 minutes in with DRT-1231 (a pin without an access point), so nothing of the process was written; its timing was not read. Run 33 built the current RTL again on a new machine, from synthesis to global routing and its repair; its figures are the repair's own after global routing, read as run 28's, and its database and logs were lost with that machine. Run 34 built the same flow again from the repository and repeats every figure of run 33; it was stopped when detailed routing began. Run 35 padded the cells in placement, from run 34's synthesis; its figures are the repair's own after global routing, read the same way, and its detailed routing stopped after round 1 at its deadline, with its timing not read. Run 36 built the current RTL again from an empty build folder at 8b3de72 and repeats every figure of run 35 through global routing and its repair, read the same way; its detailed routing stopped after round 0 at its deadline, with its timing not read. Run 11's figures are the repair's own, on run 10's extraction with placement estimates for the
nets that it changed, read before the block was routed again.

``signoff.csv`` is generated: ``signoff run --record`` writes it from its whole run (now run 22's
whole run at d2a8b5a, through ``make signoff-run``; before it run 21's and run 10's), and the
sign-off check ``record`` holds a later whole run without ``--record`` to within 2% of it.

Run 10 is the first run to reach GDS. Its timing and DRC figures are the sign-off command's, with
extracted wires, and its DRC column counts the deck's markers on the windows it sampled (the
router left 68 violations of its own). Run 08 was stopped in
its second round of detailed routing (71,253 router violations after the first). Its timing
is read after the tree and its hold repair, with propagated clocks, and its hold figure is the
repair's own worst slack. Run 09's figures are read after the tree with no repair. Runs 03, 04 and 06 were
routed globally for the congestion estimate only (five rounds). Run 05 was routed globally in
full, and its timing is read after the clock tree with propagated clocks and no repair; its
detailed routing ran out of memory. Runs 06 and 07 give placement timing after repair at ideal
clocks; their timing after the clock tree is in the run 07 record.

Checks seen to fail
-------------------

Every check that the flow runs was shown to fail once on a damaged copy in the build folder,
made from the database of run 02 (the scan rows from a stitched clock-tree database and the
placed database of run 05, the pin spacing row from run 10's floorplan, the view rows from
copies of run 10's hand-off views):

=======================================  ============================================================================================
Damage                                   What failed
=======================================  ============================================================================================
``hdr_valid`` misspelt in the SDC        ``FAIL sdc: [WARNING STA-0366] port 'hdr_vaild' not found.``
Survivor output delays removed           ``FAIL timing: Warning: There are 515 unconstrained endpoints.``
Header bank moved into the notch         ``FAIL sram: store.header_bank_low.macro reaches into the notch``
SRAM VDD pin disconnected                ``FAIL supply: store.point_store.banks\[3\].sram.macro/VDD is not on VDD``
Same notch copy, ``check_floorplan.py``  ``FAIL sram: store.header_bank_low.macro is R180, so its pins do not face west``
One SI cut on a stitched database        ``FAIL scan: chain 4 does not run from scan_in[4] to scan_out[4] (broken after 1132 flops)``
Run 10's floorplan, pin spacing          18 failures, one for each M7 survivor pin at the notch edge, least margin -0.072 um
Placed database, ``--stitched``          ``FAIL scan: chain 0 does not run from scan_in[0] to scan_out[0] (broken after 0 flops)``
View copy, ``srv_valid`` pin moved       ``check_views``: the LEF's pin shapes differ from the database
View copy, M3 obstruction in the notch   ``check_views`` and ``check_boundary`` both report it
View copy, SS setup of ``srv_ready``     ``check_views``: the Liberty arc differs from flat timing (each edge compared)
View copy, SS Liberty missing            ``check_boundary`` stops: the view cannot be read
Run 19's database, one SI disconnected   ``FAIL scan: chain 3 does not run from scan_in[3] to scan_out[3] (broken after 1058 flops)``
Router report, a violation without net   ``[ERROR FLW-9107] a routing violation in bad1.rpt names no net`` (ECO clean-up)
Run 21's router report, count of 2       ``[ERROR FLW-9107] ... lists 1 violations, the router counted 2`` (ECO clean-up)
Router report missing                    ``[ERROR FLW-9107] no routing violation report nothere.rpt`` (ECO clean-up)
Run 21's database, two 40 um tiles       routing check: ``26 markers in 2 tiles`` (sign-off's 26 there); the flow's loop routes them again
Run 24's ``4_cts.odb`` as routed input   ``[ERROR FLW-9117] 4330 clock nets of 5_3_fillcell.odb have no wires`` (clock guides)
Run 25's SDC, one ``-add_delay`` cut     ``[ERROR FLW-9121] minimum input delay not read: ... [get_ports {pt_data[7]}]`` (ECO)
Made-up SDC with no minimum delay        ``[ERROR FLW-9121] no minimum input delay in no_min.sdc`` (ECO)
Clock guide file missing                 ``[ERROR FLW-9119] no guides of the first routing's clock nets, nothere.txt`` (ECO)
Clock guide with five numbers            ``[ERROR FLW-9119] clock guide of clk_a not read: M5 M5 0 0 10`` (ECO)
Routing rounds, recovery in marker mode  ``[ERROR FLW-9085] the recovery pass found no violation marker, where 120 were written`` (gcd)
Routing rounds, no state file            ``[ERROR FLW-9084] PCU_DRT_START_ROUND is 1 but no state file names the rounds before it`` (gcd)
Routing rounds, state of round 1 for 2   ``[ERROR FLW-9084] PCU_DRT_START_ROUND is 2 but ... goes on at round 1`` (gcd)
Made-up state file, one line             ``[ERROR FLW-9088] ... 5_2_route.state is not a state file of the rounds``
ECO routing, no clean-up pass allowed    ``[ERROR FLW-9109] 11 routing violations left after 0 clean-up passes: ...`` (gcd)
Router report, count of 12 for 11        ``[ERROR FLW-9107] ... lists 11 violations, where its writer counted 12`` (gcd)
Count writer cut from a flow copy        ``[ERROR FLW-9125] no count of routing violations in .../5_5_eco_route_drc.count`` (gcd)
Two routings in one process              ``[ERROR FLW-9124] a second detailed routing in one process ...`` (gcd)
Run 27's ``4_cts.odb`` for a marker map  ``[ERROR FLW-9089] ... 4_cts.odb has no DRC marker category`` (marker picture)
=======================================  ============================================================================================

Run 01 also failed the flow checks on real faults of the flow (see its record). The rows marked
gcd are cases of ``make drt-resume-check``, which routes ORFS's gcd example with the project's
detailed-routing hooks, or of ``make eco-route-check``, which makes the first ECO round's
routing target on that example with every fourth signal net unrouted (at 71a6b6b: 11 violations
after the routing, cleared by two clean-up passes in processes of their own, and the router
stopping with DRT-0218 when a second call in one process goes past FLW-9124); the made-up state file was given to the stage's make rule in a
scratch build folder.

The project's own checks in ``scripts/`` were each seen to fail on a damaged input in the build
folder: ``scan_shift`` on a netlist with one SI of chain 3 tied low and on a chain list one flop
short, ``reset_sim`` on a copy of the register bridge whose ``reg_ack`` has no reset, and
``slvt_share.py`` on a netlist with every RVT cell renamed SLVT (85.9%). ``flow/scan_stitch.tcl``
stops when it finds a ``scan_out`` driven by anything but a tie cell, as on a second run over its
own output. The ECO's own stops were met on real runs: FLW-9092 (nets without guides) stopped
three trials of run 22's repair, and FLW-9093 (nets left unrouted) its routing; FLW-9109 (the
router's violations left after a clean-up) stopped run 22's first clean-up stage, and FLW-9113
(markers left after the routing check's last pass) its loop at two passes. FLW-9117 (clock
nets without wires) stopped the clock guides stage on run 24's ``4_cts.odb``, and FLW-9119 and
FLW-9121 (clock guides and minimum input delays that the ECO cannot read) were seen on made-up
files and a damaged copy of run 25's ``5_1_grt.sdc`` given to their readers in
``flow/eco_hold.tcl`` (the intact copy gives 1,085 minimum input delays), not yet in a run. FLW-9098, FLW-9100,
FLW-9103, FLW-9106, FLW-9111, FLW-9115 and FLW-9116 have not been seen to stop or act in a run
of the block; FLW-9116 acts in ``make eco-route-check``.
