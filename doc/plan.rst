Cascavel-PCU plan
=================

Cascavel-PCU is the pre-tessellation patch culler of the geometry engine. It sits between the
position-only hull pass and the tessellator, one per shader engine. For every patch it takes
one header beat and 3 to 16 control points, builds a conservative clip-space bound from the
points, and decides whether the patch can be culled. Survivors go on to the tessellator in
arrival order, header first and then points, with the bound attached.

The block is one flat level, ``cascavel_pcu``, in ASAP7. It runs on ``core_clk`` at 900 MHz
(1111 ps in the SDC) and has a register port on ``cfg_clk`` at 200 MHz. Ports, beat layouts,
numerics, registers and reset behaviour are defined in Cascavel-PCU interface.

Units and data flow
-------------------

=================  ===========================================================================
Unit               Job
=================  ===========================================================================
Header input       Skid register, entry and slot assignment, write of the low half to header
                   bank 0
Point input        Skid register, lane-to-patch assignment
Bound lanes (4)    Round x, y, z, w outward to BF16, flag NaN and infinity, pair points 2q
                   and 2q+1 into one 256-bit word
Accumulator        ``SLOTS`` slots of eight BF16 bounds and a non-finite flag, in flops, with
                   four read-modify-write ports and one read port for the verdict unit
Cone test          Back-face cone test and zero-factor rule, started when the header is
                   accepted
Verdict            Completion queue, frustum test on the widened bound, enables, result,
                   write of bound and d to header bank 1, counter events
Point store        Eight 64x256 banks, lane write queues, bank arbitration
Reissue            Oldest entry first, waits for its verdict, skips culled patches, sends the
                   header beat and then the point beats through a small output queue
Registers          Eye position, test enables, cull counters and status, in the core domain
Register bridge    ``cfg_clk`` side of the register port and the four-phase handshake into
                   the core domain
=================  ===========================================================================

A header splits on arrival. The low half is written to header bank 0 and later passed on
unchanged. The high half goes to the cone test and is never stored. Points enter on four
lanes, are rounded to BF16 bounds and folded into their patch's slot, and are written in pairs
to the point banks. When both the header and the last point of a patch are in, the patch joins
the completion queue, and the verdict unit combines the frustum result with the cone and
zero-factor results. A survivor's bound, d and flags are written once to header bank 1. The
reissue unit then reads the patch back from the banks and sends it out.

The rounding, the folding order and the three tests are defined in Cascavel-PCU interface,
Numerics and Verdict. The reference model computes the same bits. In hardware the cone test
subtracts apex and eye twice, rounded down and up (six subtractors), because the dot product
and the squared length each need a different rounding of v. The final comparison of the two
products is exact.

The slot update sets the clock. A lane reads its slot, compares eight BF16 values and writes
the result back in one cycle, and the write is bypassed to the next beat's read, because the
same patch usually returns on the next beat. The four lanes of a beat always carry four
different patches, so they never address the same slot. The slot file stays in standard cells
beside the lanes, and the run records give its area and its worst update-loop slack at SS.

``SLOTS`` was planned at 16. Anything from 12 to 24 is accepted, and the value is set after the
first synthesis to bring the block nearest the planned cell count. The first synthesis gave
146,127 cells at 16 slots (run 02 in ``runs/``), so ``SLOTS`` is 12, the smallest accepted
value. The cone test alone is about 51,000 cells of that.

The planned size was first about 50,000 placed cells. The first synthesis of the full design at
the smallest accepted slot count gave about 150,000, so the planned size is now 150,000 cells
and the size bar 225,000. The synthesized count stands as it is, with no padding and no cut in
function (149,405 cells at freeze, run 09).

Slots and entries
-----------------

The ports carry no tag, so the block numbers patches itself. Patch n always uses buffer entry
n mod 64. Its accumulator slot comes from a free list. Whichever of its header or its point 0
arrives first takes a free slot and appends it to a small allocation queue, and the other
stream takes the slot from that queue later. The slot is free again once the verdict is made.

We do not use a fixed slot n mod ``SLOTS``. A lane that starts patch n would then wait for
patch n - ``SLOTS`` to finish, and that patch's last point may sit in the same blocked beat.

A free list can still deadlock when headers follow their points. Points-first patches can take
every slot while the beat that would finish the oldest one waits for a slot, and the headers
that would free the slots never come. Two window rules, which the hull pass must keep, bound
every wait:

- Patch n does not start on a lane before header n-8 has been accepted. When a lane waits for
  a slot for patch m, every older patch has started, so the slots in use belong to at most
  seven other points-first patches and the patches in progress on the other three lanes, plus
  patches that are about to get their verdict. That is at most ten lasting holders, so one of
  12 or more slots comes free within a verdict latency (derived).
- Patch n does not start on a lane while patch n-64 still has points to send. Only that patch
  can free entry n mod 64, and its points would be stuck behind the waiting lane.

The exact wording of both rules is in Cascavel-PCU interface, Point beat.

Only the lanes that wait for a slot or an entry are held. The other lanes of the same beat go
on, so a last point that is already accepted never waits behind another lane's patch start.

An entry is freed strictly in patch order. A survivor's entry is freed once its last beat has
been read out. A culled patch's entry is freed only after all of its queued point and header writes
have drained, because a later patch must not find an old write still pending on its entry.

Completion queue and latency
----------------------------

A patch completes on the edge at which the later of its header and its last point is
accepted. That edge is cycle 0, and the verdict must be registered by cycle 9.

At most four patches complete in one cycle (derived). Four lanes can finish four patches
together. A header could add a fifth only if its patch were younger than all four, because
headers come in order. That patch would then have had to start on a lane after the four others
started, while all four lanes were busy with them, which cannot happen.

The verdict unit takes one patch a cycle, oldest first. Short patches can complete faster than
that for as long as the traffic lasts (four 3-point patches every three beats on four lanes),
so without a limit the queue grows without bound. The point and header readies therefore drop
while the queue holds more patches than the budget allows, and no patch waits more than three
cycles. The readies come from flops, so the limit must count the patches that the beats
already accepted will still add. A stream of 16-point patches completes one patch every four
cycles on average and never meets this limit.

The throttle was changed after the freeze because the long random runs with a stall watchdog
(``make liveness``) stopped the block for good. With the queue empty, three lanes near the ends
of patches whose headers were in and the next two headers belonging to finished patches, it
counted five completions against the budget of four and held both ports for good. The point
port now goes on alone while the queue is empty, nothing arrives, the header port is not ready
and holds no header, and the lanes count fewer completions than the budget. No header is then
accepted until a later full count admits it, so at most three lane completions enter an empty
queue and the last waits two cycles, one less than the budget allows. Once both ports are held
and the queue has drained the rule applies, because a counted header's patch started after
every patch whose header is in, which leaves at most three lanes to count. While the header
port is held the lanes can only finish patches whose headers are in, so their count falls to
zero and the header port follows.

The count treats a last point as handed on once it is accepted, so a last point must never wait
for its lane's write queue. Before the third queue word, a last point could wait two to five
cycles behind a full queue and complete after patches that the count had already let in, with
its verdict 10 or 11 cycles after it was accepted. A beat admitted now reaches the lane two
cycles later, at most two points past the lane's hand-off index, and the lane sends at most one
pair word before a last point there. The point port is therefore also held while a lane that
may end in that beat has fewer than two free places after the cycle's pop. A last point of a
valid patch is then handed on in the cycle it arrives.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Path
     - Steps (cycles)
     - Verdict at
   * - Last point last
     - Round and slot lookup (1), update and forward of the final bound (1), wait in the
       completion queue until cycle 6 at the latest, frustum test with combine (3)
     - 5 to 9
   * - Header last
     - Subtract both ways (2), products (2), three-term sums (2), exact product compare (2),
       combine (1)
     - 9

A quick synthesis of the cone test showed that a full FP32 add with directed rounding takes
about 1.4 ns of logic at SS, so the two chained adds of each dot product could not share the
planned three cycles. Each dot product is therefore one three-term sum with a single rounding
(the Verdict section of the Cascavel-PCU interface), and the cone test is eight stages of at
most about 810 ps. The frustum test takes three stages. Its first stage also holds the slot
read, so it only compares exponents and forms the near-path differences. The second shifts,
counts leading zeros and sums, and the third rounds and compares. We tried a fourth stage, a
register on the slot read, but the throttle budget then drops to three queue entries, and the
throttle held both ports for good in seven of the twelve testbench runs. Both paths now reach
the 9-cycle bound with no cycle to spare, and the throttle admits a completion only while it
can still enter the frustum test by cycle 6. The workload run measured 6 cycles (bench run at
commit 3447ee6). The cone test takes one header a cycle, so its multipliers are not shared. A
header-last patch that waits in the completion queue still has its frustum result before its
cone result at cycle 8. An assertion in the RTL checks the bound on every patch in every run,
and the workload run prints the worst measured latency as ``FIGURE verdict_cycles``.

Point storage
-------------

Pair q (points 2q and 2q+1) of the patch in entry e is stored in point bank (q + r) mod 8 at
address e. The rotation r is chosen when point 0 is accepted on lane k at accepted point beat
s (counted from reset), and is kept per entry (64 x 3 bits) for the reissue reads::

    r = (ceil(s/2) + 2k) mod 8

A lane that sends a point on every beat completes pair q at beat b = s + 2q + 1. Because
floor(b/2) = ceil(s/2) + q, it writes::

    bank = (q + r) mod 8 = (floor(b/2) + 2k) mod 8

The start beat s has dropped out. Two lanes k and k' that write in the same beat differ by
2(k - k') mod 8, which is 2, 4 or 6 and never 0, so the lanes never meet on a bank at any
stagger (derived).

A map fixed by the entry, such as (q + 2e) mod 8, fails on the common case. With 16-point
patches staggered by four beats, lane k starts entry e0 + k at beat 4k and writes pair
floor(b/2) - 2k at beat b, which lands on bank (floor(b/2) + 2e0) mod 8 for all four lanes.

Survivor reads go first at every bank, then writes by rotating priority. An output beat reads
pairs 2j and 2j+1, which sit in two adjacent banks. All writes of one beat go to banks of one
parity, so a read displaces at most one lane's write. Lane idles shift a lane's schedule too,
so each lane has a write queue of three words. A lane counts its pair words from the handshake
until a bank takes them, and each bank pop returns a place to it.

Other storage rules:

- A patch's eight pairs cover all eight banks, so one output beat reads two banks.
- An odd last point is written with a zero partner. The macros have no write mask, so only
  whole pairs are written.
- On a patch's last output beat, pairs beyond its count are sent as zero, because the bank
  still holds an older patch's pair there.
- Header bank 0 holds the low half of every header, written on arrival. Header bank 1 is
  written once for a survivor, after its verdict, with the bound, d and flags.
- The reissue unit sends a survivor only when its verdict is made and every queued point,
  header and bank-1 write of its entry has been written. Without this, a read could win
  arbitration over a point still in a lane write queue and send the older contents.

Every SRAM is reached through ``pcu_sram_64x256``, which wraps ``fakeram7_64x256``. Its
Liberty view is typical only, so timing through it carries a 10% derate, and every figure
that rests on it is an estimate.

Rate
----

The point port needs four cycles for a 16-point patch (16 points on four lanes). A survivor
takes five output beats, a header and four point beats. With 80% surviving the output port
needs 0.8 x 5 = 4 beats per patch and is exactly full, and with all surviving it sets the rate
at five cycles per patch (derived).

At full rate the point banks see at most two pair writes and two reads per cycle, half of what the
eight banks can take (derived). The header banks see at most one write and one read each per
patch.

The rate must hold for every ``SLOTS`` value from 12 to 24 with ``srv_ready`` held high, for
16-point patches in these traffic classes: lanes in step, lanes staggered by two, four and
eight beats and at random, headers well ahead of points, and headers after points. Under
random tessellator backpressure no rate can hold, so the runs check order and content there,
and that a beat leaves in every cycle in which ``srv_ready`` is high and a beat is ready.

=============================  =======  ==================================================
Figure (workload run)          Limit    Meaning
=============================  =======  ==================================================
``patch_cycles_80``            4.0      Mean cycles per patch, 80% surviving
``patch_cycles_100``           5.0      Mean cycles per patch, all surviving
``verdict_cycles``             9        Worst measured verdict latency
=============================  =======  ==================================================

The two rate figures are taken between accepted headers, leaving out the first and last 64
patches.

Clocks, resets and test
-----------------------

``core_clk`` and ``cfg_clk`` are asynchronous in every mode. The only crossing is the register
bridge, which uses one request and one acknowledge synchronizer of two flops each, with
address and data held stable while they cross. Every crossing is bounded by one core_clk period
(1.111 ns) with ``set_max_delay``. Data launched with or before the request then settles before
the second synchronizer stage hands the request to the core, and the acknowledge side has a
5 ns period to spare.

Each reset pin is asynchronous and goes through a two-stage synchronizer (``pcu_reset_sync``)
in its own domain. Each unit of the core domain then takes its own registered copy of the
synchronized reset (``pcu_reset_copies``), and all copies are loaded on the same edge. A single
copy would drive about 17,000 loads across the whole block. The copies carry a keep attribute,
because synthesis would otherwise merge them back into one register. The units therefore see a
reset three to four edges after the pin falls. Every control flop clears on the first edge
it sees, so the core pipelines need far less than the minimum length. The longest need is the register bridge after ``cfg_rst_n``. It must stay in reset while its
request falls in the core (under one ``cfg_clk`` cycle) and the acknowledge comes back through
two ``cfg_clk`` stages, and up to one more cycle is lost in sampling the pin, about four
``cfg_clk`` cycles in all.
The specification's minimum of 8 cycles of the reset's own clock leaves margin over both
(derived). In test mode the raw pin bypasses the synchronizer, so the tester controls the
reset directly.

Clock gating uses ``pcu_clock_gate``, which wraps the ASAP7 ICG with its test enable on
``scan_en``. We gate each slot, each lane's pair register, the skid and output queue entries
and the pipeline stages of the cone and frustum units. Every gate's enable includes its
domain's reset, because a synchronous reset acts only on an edge that reaches the flop.
Without it, gated valid flags and pointers would keep their values through a reset.

The clock tree is built after the scan chains are stitched. Synthesis leaves one ICG for each
enable, with up to 742 flops behind one gate, and the tree under such a gate runs several levels
deeper than the tree of the ungated flops. The tree builder does not balance that out (about
500 ps of skew in run 05), so the flow first clones every gate, and each copy drives one cluster
of at most 32 nearby flops. The SRAM clock pins stay on the tree builder's macro tree, which
balances them against the register tree. In run 05 their mean clock arrival at SS was 526 to
599 ps, within the 471 to 630 ps of the flops. Moving them onto the nearest ungated register
leaf does not work here, because the flops beside the SRAMs are all gated and the nearest
ungated leaf is far away. Nor does hanging them on the clock net of the nearest gate copy in
a tree built without them, which clocks them about 250 ps ahead of the flops (run 08). After
the tree the SDC is sourced again, so that the port budgets count from the mean clock arrival.
A register that the tree hangs on a trunk net more than 40 um from its driver then moves to the
nearest leaf of the same tree. Run 10 had one such flop 128 um from its net's driver, behind a
wire buffer, with 852 ps of clock slew on the routed block.

Sign-off holds every port register within 55.6 ps of the port registers' mean clock arrival at
SS. The stock tree left them 97.4 ps out (run 10's placement, placement wires): the header
entries behind gate copies arrived early and the ungated ``head_cutoff`` flops in the far west
late. After the leaf move, ``flow/port_tree.tcl`` therefore trims the port registers by group
(those behind one gate copy, or ungated ones on one leaf net). An early group gets buffers in
front of its gate copy or its own flops, and a late ungated group, or a late gate copy, moves
to a nearby earlier net of the ungated tree, so no flop changes its gate. It repeats until
every group lies within 20 ps of the mean at SS. On run 10's placement this gave 16.7 ps at SS
and 19.7 ps at FF with 93 buffers, with the mean insertion 1.3 ps later and no change in the
spread of the other flops. The header and point entries then lose the hold margin that their
early clocks gave them, which the hold repair takes back.

The same trim now covers every core_clk register group, port or not. Gated and ungated flops
still came in up to 130 ps apart after the port trim, and run 14's worst path after the tree
was an ungated header copy clocked 116 ps after the gated cone-test flops it feeds. Every group
must lie within 25 ps of the mean of all registers as well as its port rule. A late group first
gives back its own padding, and moves only to a net within 40 um with at most 256 clock pins
below it. On run 14's placement (run 15) the register spread at SS went from 188 to 81 ps, and
setup after the tree's repair from -160.6 to -40.2 ps, for 479 trim buffers.

A gate's clock pin sees the clock about 150 to 200 ps ahead of its flops, and every copy of a
gate shares its enable. After the tree, with a setup of about 67 ps at SS, an enable has about
860 ps to leave its flop and reach every copy, wire included. An enable therefore comes from a
flop with at most a gate or two after it, and never crosses the die in the cycle in which its
value is decided. We load an enable into a register of its own one cycle ahead wherever the
next value is known, with the reset term taken from the synchronized reset that the unit's
copy will hold after the edge. This covers the header and point skid entries and the later
stages of the cone test, the frustum test and the verdict.

Where the exact condition is known only late in the cycle, the gate opens on a registered
superset of it, and on the extra cycles the flops load data that nothing reads:

- The first cone test stage opens whenever a header may be taken, from a register in the
  header input. Its valid follows the slot grant.
- A lane's update stage and the accumulator's early read open on every point offered, from
  copies of the lane valid in the point input. Their contents are used only under fold and
  event_valid, which follow the exact take.
- The last word of a lane write queue loads on every push. The second word holds a word that
  may stay while another arrives, so its gate waits on the pop.

Header and pair writes reach their queues one cycle after the handshake, which adds a cycle to
the write path and none to the verdict. The store registers the handshake next to the queue
and on the next cycle reads the word from where it still is: the header from its skid entry,
the pair from the lane's input entry and pair register. Neither can be reloaded before the end
of that cycle. The queue's room is judged after that cycle's push and pop, so the word in
flight always fits. The word counts as a pending write of its entry from the cycle after the
handshake. The handshake cycle itself is not counted, because it waits on the slot allocation
and no patch has its verdict by then. The header and info queues take the header read flag
from copies of their own, loaded from the reissue's take.

A lane's pair register loads one cycle after the take of an even point, from a registered
enable, and takes the point from its input entry, where it still is. The point banks' grants
are worked out a cycle ahead from the next heads, read mask and priority, so the pops that
reach the lane queues' gates leave flops.

The cutoff square starts the first cone test stage with a deep tree, so the header input selects
the cutoff word of the next head a cycle ahead into a register of its own. The rest of the
header still comes through the select of the take pointer copies.

The remaining gates (slot registers, lane result registers, the header and info queues, the
output queue and the first frustum test stage) decide their enable in the same cycle from
flops of their own unit and use the unit's own reset copy.

Full scan:

- Flops are swapped to SDFH by an odb script after the floorplan, because ``scan_replace``
  crashes on ASAP7.
- The flops are stitched by location after detailed placement, before the clock tree, into
  eight chains (``scan_in[7:0]``, ``scan_out[7:0]``). Chains 0 to 6 split the core_clk flops
  into strips of equal count from west to east, each walked in a serpentine, and chain 7
  holds the cfg_clk flops.
- Once the tree is built, each chain can be relinked one clock leaf at a time
  (``PCU_SCAN_REORDER``), so that only the links between leaves see skew. This took the scan
  inputs that miss hold at FF before repair from 2,562 to 554 (run 08 record) and to 676 on
  the frozen RTL (run 09).
- Each chain stays in one clock domain, and no chain ends on a synchronizer's first stage.
  A first stage goes at the head of its chain, followed by its second stage.
- The SDFH has only a QN output, so every stage inverts. A chain of odd length returns its
  input inverted, and the shift simulation allows for that.
- The ``shift`` mode runs both clocks at 10 ns with ``test_mode`` at 1 and ``scan_en`` left
  free, so that shift and capture are both timed. The clocks are unrelated in test, so each
  domain's flops and clock gates see ``scan_en`` against their own clock only.

Floorplan
---------

The outline is an L. The bounding box is about 250 x 245 um, and the tessellator's factor
buffer fills a notch in the northeast corner, 40% of the width by 45% of the height. The core
is sized so that standard cells plus macros fill 46% of the L. Our own script measures that
figure, because the sign-off utilisation counts the bounding box.

==============================  ===================  ===========================================
Item                            Value                Basis
==============================  ===================  ===========================================
Bounding box                    250 x 245 um         planned, 61,250 um2
Notch                           100 x 110.25 um      derived, 11,025 um2
L area                          50,225 um2           derived
Macros                          15,561 um2           derived, 10 x 33.25 x 46.8 um (31.0% of L)
Cells and macros at 46%         23,104 um2           derived
Standard cells allowed          7,542 um2            derived, 15.0% of L
Mean area per cell              0.151 um2            derived, at 50,000 cells (first plan)
Same design against the box     37.7%                derived
Free area of the L              34,664 um2           derived, cells fill 21.8% of it
==============================  ===================  ===========================================

The standard-cell allowance is a planning figure. Trial synthesis gives the real cell area,
and the outline is resized to keep 46% until RTL freeze.

Macros
~~~~~~

The ten SRAMs stand in two columns of five on the west side, with the two header banks at the
north end. Five macros stack to 234 um, which leaves 11 um of the 245 um height for the gaps
between them and the two ends (derived). Every pin of a ``fakeram7_64x256`` is on one 46.8 um
edge, on M4, and the macro blocks M1 to M4 over its whole area. The columns therefore face each
other (west column mirrored with its pins east, east column with its pins west) across one
standard-cell channel.

From west to east the cluster is 15 um of input strip, 33.25 um of macro, 40 um of channel and
33.25 um of macro, 121.5 um in all. That leaves 28.5 um of cells between the east column and
the notch (derived).

West column and the M6 budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over the macros only M6 runs east to west (M5 and M7 run north to south). The 1,036 west-edge
port wires (``hdr_*`` 514, ``pt_*`` 522) cross the west column on M6. The M6 pitch is 0.064 um
in the ASAP7 technology LEF, and the platform grid puts an M6 VDD and VSS strap pair
(0.288 um wide, 0.096 um apart) every 5.4 um.

===================================================  ==========  ==========================
M6 across the west column                            Tracks      Basis
===================================================  ==========  ==========================
Tracks over 234 um at 0.064 um                       3,656       derived
Blocked by the strap pairs (12 of every 84.4)        520         derived
Free tracks                                          3,136       derived
Port wires                                           1,036       33% of free
Port wires plus 2,605 pins of a column facing east   3,641       116% of free
===================================================  ==========  ==========================

Facing the columns keeps the port wires at about a third of the free tracks. Only the selected
512-bit output beat, the finished bound, d and control cross the east column, about 700 wires
or 22% of its free tracks (derived), so the read muxes sit in the channel.

Strip and channel
~~~~~~~~~~~~~~~~~

A strip at least 15 um wide between the west edge and the west column holds the port buffers
and the input registers. Two skid entries on each port come to about 2,070 scan flops, or
754 um2 of SDFHx1, which is 21% of the 3,510 um2 of strip beside the column (estimate). The
wires that cross the column then leave from register outputs.

The channel is about 40 um wide and holds the four lanes, the slot file, the lane write
queues and the SRAM hold buffers at mid-height, the slot file in the middle and the lanes round
it, so every read mux is short. Its width is set by the wires that run along it. Every lane
writes all eight point banks, so the four 256-bit lane words and the 512-bit read beat run up
and down the channel, about 1,540 wires. A 40 um channel has 1,111 M3, 833 M5 and 625 M7
tracks, 2,569 in all before the power straps, so these buses take about 60% of them (estimate).
At ``SLOTS`` of 16 the channel's flops (slots, lane registers, write queues, hold buffers)
come to about 5,700, or 2,080 um2, 21% of its area (estimate).

The cone test and verdict unit sit east of the cluster in the south band. The reissue unit and
output queue sit at the notch's inner corner. The register port, the bridge, the counters and
both clock pins are on the south edge near the middle.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 10 22 20

   * - Edge
     - Ports
     - Pins
     - Length
     - Layers
     - Mean pitch
   * - West
     - ``hdr_*``, ``pt_*``
     - 1,036
     - 245 um
     - M4, M6
     - 0.236 um
   * - Notch, both inner edges
     - ``srv_*``
     - 516
     - 210 um
     - M4 and M6 on the east-facing edge, M5 on the north-facing edge
     - 0.41 um
   * - South, near the middle
     - ``reg_*``, clocks, resets, test
     - 97
     - 250 um
     - M5
     - 0.48 um (10 M5 tracks), about 47 um in all

The west pins are split between M4 and M6, about 0.47 um apart on each layer. The survivor
pins are spread over both inner edges in proportion to their length (110.25 um and 100 um). The
north and east edges carry no pins. All pitches are derived.

The notch is blocked for placement and for routing on M1 to M7. The hand-off LEF leaves it
free (an OVERLAP shape for the L and no obstruction over the notch), so that the tessellator
can be placed against it.

Power
-----

Signals use M1 to M7. M8 and M9 belong to the chip's grid, which lands on our M7 straps. We
draw M1 and M2 rails, M5 and M6 straps as in the platform grid, and M7 straps as the top layer
and the power pins. The SRAMs' M4 supply pins are reached by a macro grid.

=========================  ===============================  =================================
Item                       Value                            Basis
=========================  ===============================  =================================
Each SRAM                  3.5 mW                           estimate, the model has no power
Ten SRAMs                  35 mW, 50 mA at 0.70 V           estimate
Standard cells             from the workload activity       measured on the final netlist
Static drop, each rail     3%, 21 mV at 0.70 V              specification
=========================  ===============================  =================================

The drop is computed with feed points where the chip's M8 straps would land on our M7 straps,
not over every strap. The feed pitch and the split of the budget between the chip and the
block are stated in Cascavel-PCU integration notes, Power.

Timing at the ports
-------------------

Every output, the readies included, comes straight from a flop, and every input but
``srv_ready`` lands in a flop before any decision is made on it. ``srv_ready`` advances the
output queue in the same cycle, because a registered ready would let a beat leave only every
second cycle. The output queue holds the head register and three buffer words. A beat leaves
four cycles after the reissue unit plans it at the earliest, so with that third word a full
rate needs no credit from a beat that leaves in the same cycle. ``srv_ready`` therefore reaches
only the queue's control and the count of planned beats, and no issue decision.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - Path
     - Outside
     - Inside
     - Note
   * - ``hdr_*``, ``pt_*`` inputs and readies
     - 555 ps
     - 523 ps
     - Registers in the west strip
   * - ``srv_ready`` to the output queue
     - 445 ps
     - about 600 ps
     - 633 ps less setup, the one input used before a flop
   * - ``srv_*`` outputs
     - 445 ps
     - 633 ps
     - Output register at the notch corner, pins up to about 110 um away
   * - ``reg_*``
     - 2.0 ns
     - 2.97 ns
     - ``cfg_clk`` period 5 ns
   * - Crossings between the clocks
     -
     - 1.111 ns
     - ``set_max_delay``, one core_clk period
   * - SRAM read to the output queue
     -
     - about 838 ps
     - After 240 ps access with the derate (estimate)

The inside figures are the core_clk period less the outside delay and the 33 ps setup
uncertainty (derived). Setup is checked at SS, 0.63 V, 100 C with 5% OCV, and hold at SS and
FF with 8 ps uncertainty. In the ``shift`` mode the test ports have 4.0 ns outside of a 10 ns
period. SLVT cells are limited to 32% of the cell count.

Repair after global routing
---------------------------

The placement estimate of a long net's delay falls far short on the routed block. Wires on the
lower metals of this kit run at tens of ohms per micron, so a net across the die can add 500 ps.
Global routes see most of it. On run 10's database the flow's timing with global-route
parasitics read -966.9 ps at SS against sign-off's -899.6 ps on the extracted block, where the
placement estimate after the tree had read -74.1 ps. We therefore repair once more after global
routing, with its parasitics, in ``flow/grt_post.tcl``:

- slew, capacitance and fanout, with no net longer than 120 um, so that long nets get buffers
  rather than staying on the lower metals;
- setup with a 25 ps margin, then hold with a 35 ps margin at both corners;
- detailed placement and an incremental global route of the nets that changed.

The margins come from run 10's correlation of global routes against sign-off on the same
netlist (``scripts/correlation.py``):

==============================================  ====================  ===========================
Worst 200 endpoints at sign-off                 Sign-off minus flow   Spread (5th to 95th pct.)
==============================================  ====================  ===========================
Setup at SS                                     +11.3 ps (median)     -98.1 to +95.1 ps
Hold at FF                                      -29.4 ps (median)     -34.1 to -6.3 ps
==============================================  ====================  ===========================

Hold reads about 30 ps worse at sign-off, so the hold margin is 35 ps. Setup agrees in the
median and scatters by about 100 ps both ways, mostly through the clock arrivals of the west
strip, so its margin stays small and the clock tree takes the rest.

Clock nets are routed on M4 to M7, and the trunk nets, those that drive another clock buffer
or a gate, at double spacing and the layer's own width (``flow/grt_pre.tcl``). Until run 16
they were at double width as well; but 48 nm is no legal width on M4 or M5 (their width
tables go from 24 nm to 120 nm), every routing layer is rectangles only, and run 16's first
detailed-routing round at the full GCell step ended with 33,651 rect-only markers on M4 and
M5, where the trunks run, and none on M2 and M3. Global routing keeps 35% of M2
in reserve (25% elsewhere), because pin access crowds M2 and the detailed router's first round
in run 10 opened with 24,006 end-of-line keep-outs there. With every clock net doubled on M5
to M7, M6 was the only horizontal layer for clocks over the SRAMs, where the west port wires
also cross, and global routing still had 1,212 overflows after 25 of its 30 extra iterations
(run 12).

Detailed routing runs on the global router's GCells, whose edges the guides follow, and its
rounds are run one at a time from a hook (``flow/drt_rounds.tcl``). The schedule is the
router's own, with every worker held to at most 5 GCells instead of 7. The router keeps the
nets of a whole batch of 1,024 workers until the batch ends, so its peak memory follows the
area of a worker. At 7 GCells the first round of run 10 held 45 GB, over the 40 GB that a build
on this machine can give it. At half the GCell step with workers of 7, run 16's first round
stayed under the limit but left 310,626 violations, against 128,344 for a round at the
full step with workers of 5 (39.4 GiB). The router's own loop would also widen its workers when they report
congestion, which the hook does not do. Each round's time, violations and peak memory are
logged (FLW-9081).

On the current RTL the whole schedule takes longer than a working session of this machine
(run 29), and the router writes its wires only when its process ends. So the stage can stop
between two rounds and go on in a later process: ``PCU_DRT_STOP_BY`` stops it before a round
that would not end by that time, ``5_2_route.state`` names the next round, and the next
``make`` goes on from ``5_2_route.odb`` (``flow/drt_resume.tcl``). A new process has the wires
of the rounds before it but none of their violation markers, and a round that rips up only at
markers would then see a clean block. The hook therefore first runs one pass in the router's
incremental mode, which keeps every net that has wires and checks every worker, and so gives
the markers back; it stops the flow if that pass finds none where the state file names some
(FLW-9085). A schedule that stopped and went on is not the same as one run in one process,
since the router's costs from earlier markers are lost, so the run record says where it
stopped.

The ECO on the routed database (``PCU_ECO=1``) has three stages, each with its saved result.
``flow/eco_extract.tcl`` extracts the routed block in a session that writes only the SPEF,
because the extractor reorders the wires that it reads and a database saved after it no longer
draws the same GDS (run 19). ``flow/eco.tcl`` repairs with that extraction, both corners in one
session, with the reset pins' hold path timed as scan shift times it and the clock leaf drivers
over 64 ps of slew at SS one size up. Setup is taken first by threshold: on the worst path to
each endpoint within 10 ps at SS, every combinational cell takes its super-low-threshold twin,
which has the same layout, so no pin or wire moves and the extracted parasitics stay exact (in
run 20 a pin swap of the timing repair gained 16 ps on estimated wires and lost 14 once routed,
so the repair swaps no pins). Slew is taken net by net: each net with a load pin over 280 ps at
SS on the extracted wires is repaired on its own, with a margin off the limit for its estimated
tree that follows the ratio of that estimate to the extraction (at least 30 percent), because
the design repair judges a net by that tree: in run 20 it passed 19 load pins that the
extraction read at 0.321 to 0.343 ns, and in run 22 a flat 30 percent left a net at 0.379 ns
whose estimate read 0.164 ns. Then the design, setup and hold repairs run as in the flow. For
the hold repair every input's minimum outside delay is taken 15 ps earlier
(``PCU_ECO_PORT_HOLD_MARGIN``), because the constraints drive each input through a BUFx2 cell
while the hand-off views put an ideal edge on the pin, and run 22's views missed hold at SS at
six point inputs by up to 4.8 ps. The stage places only new and resized cells and takes the wires off
the nets whose pins changed or moved, while the global router, in incremental mode, gives them
guides. That router gives the clock layers (M4 to M7) only to clock nets that drive other clock
cells and routes a leaf net on the signal layers: in run 22 the nets of four resized leaf
drivers went from M6 and M7 to M2 and M3, and their worst clock pin from 58.4 to 81.4 ps at SS.
A changed clock net is therefore routed from guides made from its wires in the first detailed
routing (``flow/clock_guides.tcl`` writes them from ``5_3_fillcell.odb``), with the global
router's new guides kept only within three GCells of its pins (``PCU_ECO_CLOCK_PIN_GCELLS``). ``flow/eco_route.tcl`` routes those nets, and the signal nets beside the cells that
moved, while every other net is held for the router as special wires, patch rectangles
included (run 20 left them out and came out with 4 shorts against them), and put back
unchanged afterwards with its guides. The detailed router copies every regular net within a
worker's reach, so without the holding its incremental rounds passed 44 GiB in their first
batch; with it, the ECO's routing of 7,257 nets peaked at 41.0 GiB and converged in 19 rounds
(run 19). The stage stops when a changed net has no guide (FLW-9092), when a held net comes
back with other wires (FLW-9103), when a wire's patches do not decode (FLW-9106), or when a net
is left unrouted (FLW-9093). A violation that the schedule leaves can stand between a net routed
again and a held one, which the router cannot move: the nets that its report names are then
routed again from their guides, held ones too, with every other net held, for at most two
passes (``PCU_ECO_CLEANUP_PASSES``, ``flow/eco_cleanup.tcl``). Each pass runs in a process of
its own, started by ``flow/flow.mk`` from the count of violations that the routing or the pass
before it wrote: the router keeps its own copy of the design from its first call in a process,
in which the nets held in that call stay special, so a second call in the same process stops
(on ORFS's gcd example with DRT-0218, ``make eco-route-check``), and the project's routing
procedure refuses such a call (FLW-9124). A pass stops the stage if its report names no net
for a violation or if the report's count differs from its writer's (FLW-9107), a routing or
pass that leaves no count stops the flow (FLW-9125), and so do violations left after the last
pass (FLW-9109). In run 21 one such pass cleared an M3 short
between two SRAM output nets in 2 rounds, at 10.4 GiB.

The router does not report every rule between a held net's wires and the wires that it draws
beside them: run 21's ECO routing ended with no violation, and sign-off's routing check listed
183 markers (corner spacing and end-of-line rules), 180 of them between a held net and a net
routed again. The last round's result is therefore checked by the router's own rule check
(``drt::check_drc``) with every net regular again (``flow/eco_check.tcl``). Three things make
that check usable here. The nets' guides are set aside in memory first, since the check does
not read them and with them it passed 46 GB and was stopped. The die is checked in tiles of
40 um, one call each, since one call over the whole block held over 28 GiB. And each tile is
checked twice, on the global router's GCells of 0.57 um and on GCells of 0.85 um, keeping only
the markers that both find, because the check makes up markers on the edges of its 7-GCell
workers: on run 21's database one grid alone gave 449 markers between nets, of which the 266
that sign-off did not list all lay on those edges. While markers remain, the nets that they
name are routed again with every other net held (``flow/eco_cleanup.tcl``), and the tiles
around them are checked again, for at most three passes (``PCU_ECO_CHECK_PASSES``); markers left
after that stop the flow (FLW-9113). The clean result becomes ``5_route.odb``. On run 22's
second round the check listed 220 markers, and three passes took them to 23, 1 and none.
``PCU_ECO_ROUNDS`` runs the three stages again on the result, up to three rounds, each with its
own files. The ECO is on by default with two rounds, since one round on run 18's routed block
left 12 slew pins and 3 clock pins over their limits (run 21); run 22 routed a second round, and
runs 23 and 24 ran a third round's repair stage (run 24 also started its routing).

Status
------

RTL freeze is declared on the RTL of run 09, which moves the header and pair writes a cycle
later and takes every clock-gate enable from flops. A later RTL change needs a reason from a
report, a review or a failing test. At freeze the outline is fixed from run 09's synthesis
(149,405 cells, 18,557 um2 of standard cells before placement) at 46% utilization of the L:

===================  ==============================
Item                 Value
===================  ==============================
Bounding box         320.976 x 314.820 um
Notch                x >= 192.240 um, y >= 172.800 um
Core of the L        81,398 um2
===================  ==============================

The flow takes this outline as given (``PCU_OUTLINE``). The specification's limits hold the die
area to at most 101,050 um2, which is this bounding box. Every figure in these notes is planned, derived or estimated, and the run records give
the measured ones.

One RTL change followed freeze, for the sign-off comparison of the netlist with the RTL. The
point store's bank grants (``grant``) and lane priorities (``priority_lane``) and the completion
queue's cycle pipeline (``cycle_pipe``) are now packed arrays. Declared unpacked, they became
memories in synthesis, which merged their short words into wider ones and numbered the bits
anew (eight 4-bit grant words came out as ``grant[0][0]`` to ``grant[1][15]``). The comparison
could then pair none of those bits, and it failed every register whose next state reads them,
8,592 of 18,332 on the synthesized netlist. Packed, each bit has one name on both sides, and
the comparison passes on that netlist (16 registers rest on random cycles, the rest are proved).
The indexing is unchanged, so the function is too, and the new netlist is proved equal to the
one synthesized from the frozen RTL.
