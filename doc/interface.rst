Cascavel-PCU interface
======================

Cascavel-PCU takes patches from the position-only hull pass, one header beat and up to sixteen
control points each, and passes the patches that may be visible to the tessellator in arrival
order. This note gives everything that can be seen at the ports and registers. The project's
Python reference model computes the same bits.

All data ports are valid/ready and belong to ``core_clk``. A beat moves on a rising edge of
``core_clk`` at which valid and ready are both high. A sender holds valid and its data until
the beat moves, and valid never waits for ready. Every output is driven by a flop. Every input
but ``srv_ready`` lands in a flop before any decision is made on it, while ``srv_ready``
advances the survivor queue in the cycle it arrives.

Ports
-----

=================  =====  ========  ===========================================================
Port               Dir    Width     Use
=================  =====  ========  ===========================================================
core_clk           in     1         Core clock, 900 MHz
cfg_clk            in     1         Register port clock, 200 MHz, asynchronous to core_clk
core_rst_n         in     1         Core reset, active low, asynchronous at the pin
cfg_rst_n          in     1         Register port reset, active low, asynchronous at the pin
hdr_valid          in     1         Header beat offered
hdr_ready          out    1         Header beat taken
hdr_data           in     512       Header beat
pt_valid           in     1         Point beat offered
pt_ready           out    1         Point beat taken
pt_data            in     512       Four points, lane k in bits 128k+127:128k
pt_lane_valid      in     4         Lane k carries a point
pt_lane_last       in     4         Lane k carries the last point of its patch
srv_valid          out    1         Survivor beat offered
srv_ready          in     1         Survivor beat taken
srv_data           out    512       Survivor beat
srv_header         out    1         The beat is a header beat
srv_last           out    1         The beat is the last beat of its patch
reg_req            in     1         Register request (cfg_clk)
reg_write          in     1         1 for a write, 0 for a read
reg_addr           in     8         Register address
reg_wdata          in     32        Write data
reg_ack            out    1         Register acknowledge
reg_rdata          out    32        Read data, valid while reg_ack is high
test_mode          in     1         1 in scan test; bypasses the reset synchronizers
scan_en            in     1         Scan shift enable
scan_in            in     8         Scan chain inputs
scan_out           out    8         Scan chain outputs
=================  =====  ========  ===========================================================

Header beat
-----------

The low half is what the tessellator needs and is passed on unchanged. The high half is read
only by the cone test.

=========  ==============  ========================================================
Bits       Field           Format
=========  ==============  ========================================================
31:0       patch_id        Opaque, passed on
39:32      count           Control points, 3 to 16
40         quad            0 for a triangle domain, 1 for a quad domain
63:41      reserved        Passed on unchanged
95:64      edge0           FP32 edge factor
127:96     edge1           FP32
159:128    edge2           FP32
191:160    edge3           FP32, unused for a triangle
223:192    inside0         FP32 inside factor
255:224    inside1         FP32, unused for a triangle
287:256    axis_x          FP32 normal cone axis
319:288    axis_y          FP32
351:320    axis_z          FP32
383:352    cutoff          FP32 cone cutoff, the cosine of the cone's half-angle
415:384    apex_x          FP32 cone apex
447:416    apex_y          FP32
479:448    apex_z          FP32
511:480    displacement    FP32 clip-space displacement bound d
=========  ==============  ========================================================

Point beat
----------

Lane k of a point beat is ``pt_data[128k+127:128k]`` and holds one clip-space position as x in
bits 31:0, y in 63:32, z in 95:64 and w in 127:96 of the lane, all FP32. A lane whose
``pt_lane_valid`` bit is low carries nothing, and its data and ``pt_lane_last`` bit are
ignored.

Neither port carries a tag, so the block numbers patches itself. The hull pass keeps these
rules:

- A lane carries one patch at a time, from point 0 to its last point in index order, and may
  idle between points. The last point has its ``pt_lane_last`` bit set.
- Patches start on the lanes in header order. When several patches start in one beat, the
  lowest lane carries the oldest. So the four lanes of a beat hold four different patches.
- The header of a patch may come before, during or after its points.
- Patch n does not start on a lane before header n-8 has been accepted (it may start on the
  edge that accepts it).
- Patch n does not start on a lane while patch n-64 still has points to send (it may start in
  the beat that carries that patch's last point).
- A lane inside a patch never waits for a header to be accepted before its next point.

The block may hold any lane back with ``pt_ready`` low, but no wait is unbounded while the
rules are kept and ``srv_ready`` is eventually high.

Readiness
~~~~~~~~~

The input ports are held back only for want of room, so that headers sent ahead of their
points are taken at one a cycle and the points of 16-point patches at one beat a cycle, which
the sustained rates need. Room runs short when the accumulator slots or the 64 patch entries
are all held, when header bank 0 is busy with survivor reads, when two lanes meet on one point
bank after an idle, when survivor reads delay the pair writes of a lane that has just ended a
patch, and when the completion throttle keeps the verdict bound. The rule below
names conditions under which none of these can act, and each ready must then be high. The
block has at least 12 accumulator slots.

A patch is open from the edge that accepts its header or its first point, whichever comes
first, until 10 cycles after it completes. A survivor is waiting from the completion of its
patch until its last beat has left the survivor port. A patch has left the block once every
older patch has left and its own last survivor beat has left, or, for a culled patch, 12
cycles after it completed. A patch may end within three points when its header was accepted
less than 4 cycles ago or not at all, or when it has three points or fewer still to send (a
count of 4 or less for a patch that has not started).

Each condition is taken after the edge that starts the cycle, and the last n cycles are the n
cycles before it. From the eighth cycle after ``core_rst_n`` rises:

- ``hdr_ready`` is high in every cycle in which fewer than 12 patches are open, no survivor is
  waiting, no survivor beat has left in the last 8 cycles, and no point has been accepted for
  the next header's patch, the three patches before it or the patch after it.
- ``pt_ready`` is high in every cycle in which no lane inside a patch has been left out of a
  beat (or the port has offered none) in the last 16 cycles, no last point has been accepted in
  the last 2 cycles, no patch on the lanes and none of
  the next four to start may end within three points, patch n-48 has left the block for the
  next patch n to start, and either fewer than 12 patches are open or the headers of the next
  six patches to start have been accepted.

Survivor stream
---------------

Each surviving patch leaves as one header beat and then ceil(count/4) point beats, and
patches leave in the order in which they were numbered. Culled patches leave nothing.
``srv_header`` is high on the header beat and ``srv_last`` on the last point beat. Beats of
one patch need not be in consecutive cycles. When ``srv_valid`` is high and ``srv_ready`` is
low the beat and its flags hold.

Header beat (``srv_header`` = 1):

=========  =================  ======================================================
Bits       Field              Content
=========  =================  ======================================================
255:0      header             The low half of the header beat, as received
271:256    x_min              BF16 bound
287:272    x_max              BF16
303:288    y_min              BF16
319:304    y_max              BF16
335:320    z_min              BF16
351:336    z_max              BF16
367:352    w_min              BF16
383:368    w_max              BF16
415:384    displacement       FP32 d as used (see Frustum test)
416        non_finite         A coordinate of the patch was infinite or NaN
417        displacement_nan   The displacement bound was NaN
418        count_error        The count error status was set (see Status)
511:419    zero
=========  =================  ======================================================

Point beat j (from 0) carries points 4j to 4j+3 in lanes 0 to 3, in the layout of the point
port. A point whose index is at or above the count is sent as zero.

Numerics
--------

The block never culls a patch that could be visible: every rounding goes in the direction
that favours survival. Two rounding functions onto a reduced set are used throughout, so that
no unit has to produce a subnormal number.

- RD(x) is the largest FP32 value at or below the exact real x, and RU(x) the smallest at or
  above it, taken from the set of zeros, normal numbers and infinities. So RD of a positive
  value below 2^-126 is zero and RU of it is 2^-126 (mirrored for negative values). A finite
  value above the largest normal rounds to that normal under RD and to infinity under RU
  (mirrored for negative values).
- RD16(x) and RU16(x) are the same for BF16.
- Comparisons are numeric, so +0 and -0 are equal, and the sign of a zero result is not
  specified anywhere it cannot change a verdict.

BF16 bound of a coordinate x (the bound lanes):

- For a normal x, with hi the upper 16 bits and lo the lower 16: if lo is zero both bounds
  are hi. Otherwise the bound toward zero is hi and the bound away from zero is hi + 1 (an
  integer increment of the magnitude, which carries into the exponent and reaches infinity
  from the largest BF16 normal).
- A zero keeps its encoding. A positive subnormal gives 0x0000 and 0x0080; a negative one
  gives 0x8080 and 0x8000 (minimum, maximum).
- An infinity keeps its encoding. A NaN gives 0x7FC0 for both.

Folding. The first point of a patch sets its bound. Each later point lowers every minimum to
RD16 of its coordinate and raises every maximum to RU16 of it, in the total order of BF16
encodings, in which -0 lies below +0 and 0x7FC0 above +infinity. A patch whose points
include an infinite or NaN coordinate is marked non-finite.

Verdict
-------

A patch survives when the count error status is set, when it is non-finite, or when its
displacement bound is NaN. Otherwise it is culled when any enabled test culls it. The three
enables and the eye position are registers. A patch uses the enables as they are when its
verdict is made.

Frustum test. The effective displacement bound d' is +0 for any d at or below zero (including
-0 and -infinity), 2^-126 for a positive subnormal d, and d otherwise. A NaN d gives a d' of
+0, which is what the survivor header beat carries beside its ``displacement_nan`` flag. Every bound is widened
by d', with each minimum m becoming RD(m - d') and each maximum M becoming RU(M + d'). With
the widened bounds the patch is culled when any of these holds:

- x_min > w_max, or x_max < -w_max
- y_min > w_max, or y_max < -w_max
- z_min > w_max, or z_max < 0

Cone test. With apex a, eye e, axis n and cutoff c, the patch is back-facing when
t >= c ``|v|``, where v = a - e and t = v . n. The test never culls when any of a, e, n or c is
subnormal, infinite or NaN, or when any value named below for the sign of c that applies is
infinite. Otherwise, for each
component i:

- lo_i = RD(a_i - e_i) and hi_i = RU(a_i - e_i)
- u_i = lo_i when n_i >= 0, else hi_i, and p_i = RD(u_i n_i)
- T = S_RD(p_0, p_1, p_2)

For c >= 0, with m_i the larger of ``|lo_i|`` and ``|hi_i|``, s_i = RU(m_i m_i),
V = S_RU(s_0, s_1, s_2) and Q = RU(c c), the patch is culled when T >= 0 and T T >= Q V.

For c < 0, with m_i zero when lo_i <= 0 <= hi_i and otherwise the smaller of ``|lo_i|`` and
``|hi_i|``, s_i = RD(m_i m_i), V = S_RD(s_0, s_1, s_2) and Q = RD(c c), the patch is culled
when T >= 0 or T T <= Q V.

The three-term sums S_RD and S_RU are bounds with a single rounding. With 2^E the largest
power of two at or below the largest term's magnitude, each term is first rounded in the sum's
direction to a multiple of 2^(E-31), these are added exactly, and the total is rounded with RD
or RU. A sum of three zeros is zero. The products T T and Q V are compared exactly. A header uses the live eye position as it is
on the edge that accepts it (see Eye position).

Zero-factor rule. The patch is culled when a used edge factor is NaN or not above zero. A
triangle uses edge0 to edge2, a quad edge0 to edge3. Inside factors never cull.

Latency. The verdict is made no later than 9 core_clk cycles after the edge on which the later
of the header and the last point is accepted, without backpressure on the survivor port. It
does not hold for a patch whose verdict is made while the count error status is set. This
time is reported in the LATENCY register.

Registers
---------

The register port is a four-phase handshake on ``cfg_clk``. The requester raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, holds them until ``reg_ack`` is
high, and then drops ``reg_req``. The block drops ``reg_ack`` after it sees ``reg_req`` low,
within 16 cfg_clk cycles, and a new request may be raised once ``reg_ack`` is low. ``reg_rdata`` is valid while
``reg_ack`` is high (zero after a write). An access has taken effect in the core domain
before ``reg_ack`` rises, which happens within 16 cfg_clk cycles when neither reset is
active.

All registers are in the core domain. Addresses not listed read as zero and ignore writes.

=======  ==============  ======  ===========  ==================================================
Addr     Name            Access  Reset        Content
=======  ==============  ======  ===========  ==================================================
0x00     CONTROL         RW      0x7          Bit 0 frustum test, bit 1 cone test, bit 2 zero-factor
                                              rule enabled; other bits read 0
0x01     EYE_X           RW      0            Eye position, shadow copy, FP32
0x02     EYE_Y           RW      0            Shadow copy
0x03     EYE_Z           RW      0            Shadow copy
0x04     EYE_COMMIT      W       --           A write of any value copies the shadow eye to the
                                              live eye in one core cycle; reads 0
0x05     EYE_LIVE_X      R       0            Live eye position used by the cone test
0x06     EYE_LIVE_Y      R       0
0x07     EYE_LIVE_Z      R       0
0x08     STATUS          R       0            Bit 0 count error (sticky until core reset)
0x09     LATENCY         RW      0            Largest verdict latency since reset, in cycles,
                                              held at 15; a write clears it
0x10     CULLED_FRUSTUM  RW      0            Culled patches that the frustum test culled
0x11     CULLED_CONE     RW      0            Culled patches that the cone test culled
0x12     CULLED_ZERO     RW      0            Culled patches that the zero-factor rule culled
0x13     PATCHES         RW      0            Verdicts made
0x14     SURVIVORS       RW      0            Verdicts that kept the patch
0x1F     ID              R       0x50435501   Block identifier
=======  ==============  ======  ===========  ==================================================

The counters are 32 bits and wrap. A culled patch counts under every enabled test that culled
it. A write loads the written value.

Status
------

The count error bit is set when a patch completes with a number of points other than its
header's count, when a header's count lies outside 3 to 16, or when a lane sends a 17th point
for one patch (that point and any later ones of the patch are dropped, and the last flag of a
dropped point still ends the patch). A header whose count lies outside 3 to 16 sets the bit by
the time its own patch's verdict is made. Whether patches whose verdicts come in between
survive is free. The patch that set it, and every patch whose verdict is made after it,
survive until the next core reset, because the patch numbering can no longer be trusted. Point beats of such a patch carry undefined
point data, and their number follows the header's count clamped to 3 to 16. A patch whose
last point never comes holds the survivor stream until reset.

Where requests meet
-------------------

===================================================  =============================================
Case                                                 Outcome
===================================================  =============================================
Several patches complete in one cycle                Verdicts are made oldest first
Header and last point accepted in one cycle          Normal completion, latency counted from there
A register write and a counter increment in one      The written value stands and the increment is
core cycle                                           lost
A read and a counter increment in one core cycle     The read returns the value before or after the
                                                     increment; the order is free
An eye commit on the edge that accepts a header      The header uses the new eye
Survivor reads and point writes on one SRAM bank     Inside the block; only ``pt_ready`` may drop
A register access while the core is in reset         Waits, and takes effect after the reset ends
A register access while cfg_rst_n is active          Not acknowledged; a request must be raised
                                                     again after the reset ends
===================================================  =============================================

Resets
------

Each reset is asynchronous at its pin and is synchronized to its own clock, so the clock must
run while the reset is low. Each must be held low for at least 8 cycles of its own clock.

``core_rst_n`` alone clears every patch in flight, the survivor stream, all registers and the
status bit. ``hdr_ready`` and ``pt_ready`` are low from at most 4 core_clk cycles after the
reset falls until at most 6 core_clk cycles after it rises, and ``srv_valid`` is low over the
same span. The hull pass and the tessellator reset their side of the ports with the same
reset. A register access that is pending completes after the reset, against the reset values.

``cfg_rst_n`` alone clears the register port's own side: ``reg_ack`` is low from at most 4
cfg_clk cycles after the reset falls, and no request is taken until the reset ends. Registers in the core domain and the patch traffic are not
disturbed. A write that the core had already performed stands.

When both resets are low at once, every register holds its reset value after both have ended,
and no access requested before them is performed.

``cfg_clk`` may stop while ``reg_req`` and ``reg_ack`` are low.

The SRAM contents survive a reset, but no stale contents can reach the survivor port.
