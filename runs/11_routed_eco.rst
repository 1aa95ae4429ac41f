Run 11: repair on the routed database
=====================================

Run 10's whole sign-off run missed setup by 899.6 ps at SS, although the flow had read -74.1 ps
after the tree. The worst paths carry single wires of 150 to 530 ps: a net that crosses the die
on the lower metals of this kit has tens of ohms per micron and up to 77 fF. The placement
estimate does not see that, and the flow had no repair after routing. Run 11 adds that repair
as two stages of the flow, on run 10's routed database:

- ``flow/eco_repair.tcl`` extracts the routed database, times it at both corners, and repairs
  slew and capacitance, then setup, then hold. Only new and resized cells move. It writes
  ``5_4_eco.odb``.
- ``flow/eco_route.tcl`` routes the block again and refills the rows. It writes
  ``5_route.odb``, from which the final report and GDS follow as before.

It was made with ``make -f flow/flow.mk flow-route`` (repair at 8 threads, detailed routing at
14) in a build folder seeded with run 10's, so that the flow started at the repair.

Repair
------

The extraction of the routed database reproduced the sign-off command's slack to the
picosecond (-899.6 ps setup at SS, -278.2 ps hold at FF, against -899.6 and -277.7 ps). One
register, ``front.header_in.take_copy[14]``, hung on a level-5 net of the register tree, 131 um
from that net's wire buffer, with a clock slew of 861 ps at SS. It was moved to the nearest leaf
of the register tree (73 um). The repair then ran as below. Nets that it changed are timed with
placement estimates until they are routed. In this run the repair stage also routed the
changed nets globally, in incremental mode (21,639 nets).

.. code-block:: text

   [INFO RSZ-0038] Inserted 375 buffers in 612 nets.
       final |      16 |    1254 |      135 |      4 |    92 |    +0.0% | -230.014 |   -16066.3 |   -11502.2 |    300 | front.cone_test.s4_s_increment\[2\]$_SDFF_P...
   [INFO RSZ-0046] Found 3777 endpoints with hold violations.
       final |       0 |    3000 |            0 |    +2.2% |   7.453 |   0.000 | front.point_in.g_entry[0].data_q[26]$_DFF_P_/D
   ECO: 21639 nets to route again

==============================  =================  ================
Figure (extracted wires)        Before the repair  After the repair
==============================  =================  ================
Setup WNS, SS                   -899.6 ps          -230.0 ps
Setup TNS, SS                   -318.8 ns          -11.5 ns
Failing setup endpoints, SS     2,456              302
Hold WNS, FF                    -278.2 ps          +7.5 ps
Failing hold endpoints, FF      2,808              0
Hold buffers added                                 3,000
Run time                                           32 min
==============================  =================  ================

The worst setup endpoint after the repair, ``front.cone_test.s4_s_increment[2]``, ended run 10's
second-worst path (-889.5 ps, with a 529 ps wire between two of its buffers).

Detailed routing
----------------

The first attempt kept every wire that the repair left alone. In its first three rounds the
router then skips those nets and checks the new ones against them, and on this block its first
round had counted 2,656,458 violations at 20% of the die after 12 minutes, at 44 GB. The second
attempt removed every signal wire and routed the block again from the guides, which the
unchanged nets kept from the first global routing.

The second attempt ran at 14 threads under jemalloc, up to nine rounds (``PCU_ECO_DRT_ITERATIONS
= 8``). It took about as long as run 10's routing, round for round. Its counts do not compare
with run 10's, since 11,809 nets were missing from it (below).

=======  ==========  ===========  ===================
Round    Minutes     Violations   Run 10, violations
=======  ==========  ===========  ===================
0        36.5        70,280       72,855
1        54.8        12,544       13,152
2        40.0        9,429        10,639
3        23.7        484          527
4        5.8         54           68
5        0.8         37
6        0.7         34
7        0.7         34
8        not read    0
=======  ==========  ===========  ===================

The ninth round ended with no violation, yet the stage stopped on its last check: nets were
left unrouted, and the routed database was not written. A read of ``5_4_eco.odb`` found 11,809
nets of two or more pins without a global-routing guide (``net58612`` and on, the repair's own
nets). The incremental global routing after the repair had given them none, so the detailed
router never saw them. Each changed net had been marked for it by taking one pin off and
putting it back. Why the global router passed over them is not traced. The stages now
route the whole block again in ``flow/eco_route.tcl``, globally (about 30 minutes in run 10)
and then in detail, and the repair stage routes nothing. That version has not been run.

The peak resident set was 47.2 GB, in round 1, with a 32 GB swap file on the machine that the
flow does not set up.

Not run or not settled
----------------------

- There is no final database, GDS, extraction or sign-off run of the repaired block, and so no
  layout picture. The routing of this run lost 11,809 nets for want of guides, and the stages
  as now written have not been run.
- The repair timed the nets it changed with placement estimates. How much of its setup gain
  holds once those nets are routed and extracted is not known.
- The repair does not change the clock tree beyond the one register above, so the port-skew
  and clock-slew misses of run 10 remain as they were.
- Why the router counted millions of violations against kept wires that had 68 is not found.
