Cascavel-PCU verification
=========================

The testbench ``tb/pcu_tb.sv`` (top module ``pcu_tb``) plays the hull pass, the tessellator and
the register host around one instance of ``cascavel_pcu``. It builds with Verilator
(``--binary --timing``) and runs from the project root, once per run, with ``+test=NAME``
followed by ``+period_ns`` for ``core_clk``. The register clock runs at 5 ns. Expected values
come from the case files in ``tests/cases/``, which the reference model generates, so the
testbench holds no arithmetic of its own. A run passes when its last line is ``BENCH PASS``.
Its first failure prints ``BENCH FAIL`` with the patch, case and field and ends the run.

Stimulus
--------

Bench inputs change on the falling edge of their clock and outputs are sampled there, so a
beat that moves on a rising edge is the one seen on the falling edge before it.

The point driver keeps every rule that the interface puts on the hull pass:

- A lane carries one patch from point 0 to its last point. A patch starts only in a beat that
  carries its point 0, and patches that start in one beat sit on the lanes in patch order.
- Patch n starts only after header n-8 has been accepted, and only once patch n-64 has no
  points left to send. The drivers start a patch as soon as the rules allow, so the runs sit at
  the window limits.
- A held beat keeps its data, idle lanes included. Idle lanes and idle headers carry random
  data and random last bits.

Lane patterns are in step, staggered by 2, 4 or 8 beats, at a random stagger, and free with
random idles. A header is sent well ahead of its points, in the cycle that offers its last
point, or only after its last point has been accepted, chosen per run or per patch, and some
runs leave random gaps on the header port. The survivor port is held ready, held low, or driven at random with bursts.

Checks
------

- Every survivor beat is compared in full. The header beat carries the low half as sent and
  the expected bound, d and flags. Point beat j carries points 4j to 4j+3, zero at and above
  the count, and ``srv_header`` and ``srv_last`` must match the beat's place.
- Survivors leave in patch order, no survivor is missing or extra, and none leaves before its
  header and last point were accepted. Beat and flags must hold while ``srv_ready`` is low.
- Register accesses follow the four-phase handshake. ``reg_ack`` must rise within 16
  ``cfg_clk`` cycles, allowing 3 more just after a reset ends or while the core is in reset.
  ``reg_rdata`` must be zero after a write and stable while ``reg_ack`` is high.
- At the end of every run the five counters are read and compared with a tally kept from the
  case bits, and LATENCY must lie between 1 and 9. LATENCY is read after a segment without
  backpressure, because the limit holds only there.
- While ``core_rst_n`` is low, ``hdr_ready``, ``pt_ready`` and ``srv_valid`` must be low from
  the fifth falling edge on. A beat offered in the first cycle after the reset must be taken
  within 7 cycles.
- In every cycle the readiness rule of the interface (Cascavel-PCU interface, Point beat,
  Readiness) is checked. The testbench counts open patches, waiting survivors, patches that
  have left the block and lane idles from what it has sent and seen, and fails on the first
  cycle in which a ready is low that the rule requires high. Each run prints how many cycles of
  each port the rule covered. It is not applied where the testbench cannot know each verdict
  in advance, in ``eye_move`` and in the marked part of ``count_error``. A last point accepted
  on the edge that starts cycle x exempts the point port in cycles x and x+1. The lane-idle
  condition exempts 15 cycles after a lane is left out of a beat, one fewer than the rule
  allows, so the check is that much stricter there.
- A run fails when no beat moves for 3,000 cycles with work pending, when a drain takes more
  than 20,000 cycles, and when simulated time passes 60 us (300 us for ``both_resets``).

Expectations for a CONTROL other than the case set's own are derived from its cull reasons,
which are the raw results of the tests that its CONTROL enables. A run may therefore use only
subsets of that CONTROL.

Runs
----

=============================================================  ==============================================================  =============================================  ============
Run                                                            Drives                                                          Checks beyond the common ones                  Review
=============================================================  ==============================================================  =============================================  ============
workload                                                       512 16-point patches, lanes staggered by 4, headers ahead,      Rate figures and their goals (see below)       3, 4, 13
``srv_ready`` high. 80% survivors, then 100%
traffic                                                        96 16-point patches in each of 15 classes: five lane patterns   Cycles per patch of each class, 4.0 at most    3
times three header policies
short                                                          3-point patches, lanes in step with headers ahead, then with    LATENCY under the completion throttle          2, 13, 15
the last point, then free lanes with gaps on the header port
late_headers                                                   Mixed counts, headers only after the last point, at the n-8     Content and latency at the window limit,       5, 14, 15
limit, with four lane patterns, one of them with idles. Then   LATENCY while lanes wait for slots, after
480 patches of up to eight points with gaps on the header      each of the last two segments
port, so that lanes wait for slots beside last points. Then
40 blocks of one 16-point patch with its header ahead and
eleven 3-point patches with headers after their points
counts                                                         Every count 3 to 16 and the numeric corner cases, four lane     Bounds, d, flags and zero pairs, with eye A    6, 9, 10, 14
and header mixes. Four passes in step put every case on        and then eye B. Every verdict of the
every lane. Two segments of 256 surviving 16-point patches     near-boundary pairs. A pair word lost from
on free lanes, where lane k waits 4((k + shift) mod 4) beats    a full lane write queue
after point 0, fill the lane write queues. Then the
``boundary`` case set, once with each eye
backpressure                                                   Random idles, mixed headers, random ``srv_ready`` at 50%, 85%   Order and content under backpressure, PATCHES  8, 13
and 30% with bursts. Then short patches in step behind a       read in traffic
400-cycle stop that fills the 64 entries, and a clean segment
eye_move                                                       Shadow writes of eye B and EYE_COMMIT in mid-traffic            Each patch fits eye A or eye B with one        7
switch point, A before the commit request,
B after its acknowledge, counters fit it
core_reset                                                     Core reset of 8 cycles in mid-traffic with ``srv_ready`` low,   Reset values, first register access and        12
twice. Points first after one, header first after the other.   first beats after reset, clean restart
``test_mode`` high in the first half of the power-on reset
cfg_reset                                                      Four cfg resets of 8 cycles inside a register access (request,  Cut write leaves the old or new value,         12
acknowledge and release phases) during checked traffic         core registers and traffic undisturbed
both_resets                                                    Core, cfg and both resets at 8 cycles of each clock, started    Cut write leaves an allowed value (the reset   12
in every cycle of a register write and of a register read,     value after both resets), cut read returns
from random traffic with random ``srv_ready``. Then both       ID, a short checked segment after every
resets at 8 cycles with the core released first, while a       reset, every register at its reset value
write to EYE_X or CONTROL waits in the bridge                  after the last segment
count_error                                                    The marked patches with the last marker one point early or one  STATUS bit 0, count error flag on every later  11
point late, then core reset and a clean segment                survivor, STATUS clear after reset
registers                                                      Register map, unmapped addresses, read-only writes, commit,     Reset values, write masks, aliases, enables,   7
each CONTROL subset, counter wrap, counter writes and reads    write against increment, reads that stay
in traffic                                                     stable under ``reg_ack``
=============================================================  ==============================================================  =============================================  ============

The review column gives the rows of the Cascavel-PCU design review that each run covers. Two
more runs of the same testbench, ``reissue_wait`` and ``slot_wait``, are not sign-off runs (see
Directed runs).

Rate figures
------------

The workload prints ``FIGURE patch_cycles_80``, ``FIGURE patch_cycles_100`` and
``FIGURE verdict_cycles``. Each rate is the mean number of cycles per patch between accepted
headers over patches 64 to 191 of its phase. A phase is shorter than the 64 entries can
absorb, so the header side alone would still read 4.0 with all patches surviving. Where
survivors can fill the port (a share of 80% and more), we therefore also measure the survivor
side, as cycles per beat between the first and last survivor of the window times the beats per
patch that the window needs, and report the slower of the two. The traffic classes are
measured the same way over 48 patches from their 33rd, a whole number of lane rounds.
``verdict_cycles`` is LATENCY read at the end of the run. The run fails when a figure misses
its goal (4.0, 5.0 and 9).

Slot range
----------

The rate must hold for every ``SLOTS`` value from 12 to 24. The testbench uses the block's
default, so ``make rates`` (``tests/rate/run_rates.py``) builds it once for each of 12, 16 and
24 from a copy of ``tb/pcu_tb.sv`` whose instance of the block sets ``SLOTS``, and runs
``workload``, ``short``, ``late_headers`` and ``traffic`` on each. The target fails when a run
fails, or when a figure is missing or misses its bound. The C++ is compiled without
optimization, and the target takes about two minutes on two threads.

======  ==================  ===================  ================  =========  ================  ==============
SLOTS   patch_cycles_80     patch_cycles_100     verdict_cycles    LATENCY,   LATENCY,          Slowest
                                                                   short      late_headers      traffic class
======  ==================  ===================  ================  =========  ================  ==============
12      4.000               5.000                6                 9          9                 4.000
16      4.000               5.000                6                 9          9                 4.000
24      4.000               5.000                6                 9          9                 4.000
Bound   4.0                 5.0                  9                 9          9                 4.0
======  ==================  ===================  ================  =========  ================  ==============

The figures come from ``make rates`` on the RTL of commit 0e7b75b. They do not change with
``SLOTS``, and ``short`` and ``late_headers`` reach the 9-cycle bound exactly at every value.
With ``--slots 4``, outside the accepted range, the workload reads 9.000 cycles per patch in
both phases and the target fails.

Liveness
--------

The interface promises that no wait is unbounded while the hull pass keeps its rules and
``srv_ready`` is eventually high. The part of the block that can break that promise by itself
is ``pcu_throttle``, which holds both input readies from a count of the completions that may
still come. ``make liveness`` (``tests/liveness/run_liveness.py``) checks it with a testbench of
its own, ``tests/liveness/pcu_liveness_tb.sv``, at ``SLOTS`` 12 and 24.

Each random run sends 30,000 patches in phases of 256. A phase draws its counts (all 16, all 3,
3 to 8 or 3 to 16), lanes in step or free with 0, 15 or 30% idles, a header policy (ahead, with
the last point, after the points, or mixed), header gaps of up to 40%, a survivor share, and a
survivor port held high, random in bursts, or stopped for 100 to 400 cycles. The drivers keep
the rules of the interface. Survival is set by the zero-factor rule alone (cutoff NaN, points
well inside the frustum), so every survivor beat is checked in order, header and points, and
the run ends with a drain in which every survivor must leave. A directed run opens with three
16-point patches with their headers ahead on lanes 0 to 2 and two 3-point patches on lane 3
whose headers are held back until the long patches near their ends.

A cycle counts as a stall when ``srv_ready`` is high, no beat moves on any port, and a beat is
offered or a survivor is still due. A cycle in which the testbench idles an input port by its
own choice, or holds ``srv_ready`` low, leaves the count as it is, and any beat that moves
clears it. The run fails when the count passes 18.

We chose 18 from the 9-cycle verdict bound. Every wait that the block imposes with
``srv_ready`` high ends with a verdict, because a verdict frees the slot, the completion queue
place and, for a culled patch, the buffer entry, and it lets the reissue unit send a survivor.
While nothing moves no patch can complete, so the verdict that ends a wait belongs to a patch
that was complete when the stall began, and it comes at most 9 cycles later. We allow as much
again for what the verdict must release before a beat moves: the reads ahead of a survivor's
first beat, or a freed resource reaching a registered ready (the throttle's readies act three
edges late). The longest stall in a passing run is 13 cycles (seed 13 at ``SLOTS`` 24), when
the oldest of 64 buffered patches takes its last point and both input ports wait for its
verdict and header beat.

==============================  =====  ===================================  ==================================
Run                             SLOTS  RTL of run 10                        After the throttle fix (be360c5)
==============================  =====  ===================================  ==================================
directed                        12     stops for good at core cycle 40      passes
directed                        24     stops for good at core cycle 40      passes
seed 1                          12     passes, longest stall 5              passes
seed 2                          12     stops for good at core cycle 76,277  passes
seed 23                         12     stops for good at core cycle 57,624  passes
seed 1, 2, 23                   24     pass, longest stalls 5, 6 and 6      pass
==============================  =====  ===================================  ==================================

On the RTL of run 10 every stop had the same state. The completion queue was empty, three lanes
carried patches whose headers were in and which were within three points of their ends, and
the next two headers belonged to patches whose points were all in. The throttle counted three
lane completions and two header completions that might arrive, five against a budget of four,
and dropped both readies. Nothing could then change the count. The throttle now lets the point
port go on alone in that state (doc/plan.rst, Completion queue and latency), and ``make
liveness`` passes, with stalls of 4 to 6 cycles.

Seeds 3 to 13 at ``SLOTS`` 12 and 24, run by hand after the fix, passed except seed 10 at
``SLOTS`` 24, which failed the RTL's 9-cycle verdict assertion at 101,145 ns (the RTL of run 10
failed it the same way). A last point that waited a cycle for its write queue completed in the
same cycle as three other patches and left the completion queue fourth.

The cause was traced in the shortest case, the ``reissue_wait`` lanes with groups of 15, 12, 8
and 4 points at ``SLOTS`` 12 (Directed runs). A lane handed a point on only while its pair word
fitted into the lane's two-word write queue. Lane 0's point 13 was refused at core cycle 365
because that queue was full, and its last point, accepted at the end of the same cycle, waited
behind it and then for the full queue itself, so it was handed on three cycles late. The
throttle counts every waiting point as handed on at once. With lane 0 and three continuing
lanes it counted 4 against its budget of 4 and admitted the beat that carried the last points
of lanes 1 to 3, which entered the completion queue ahead of lane 0. Lane 0's verdict then came
11 cycles after its last point was accepted. A side-by-side search with ``srv_ready`` held
high and the lanes paused in turn (profile ``row``) failed the bound in 36 of seeds 1 to 1000.

The fix is a third word in each lane's write queue and a point port that holds near a patch end
(doc/plan.rst, Completion queue and latency). Because ``pt_ready`` is a flop, a ready decided in
cycle t admits a beat that reaches the lane in cycle t+2, so the hold judges the queues two
cycles ahead. A hold alone, with two words, cost rate: traffic with the lanes in step and the
headers with their last points fell from 4.0 to 4.5 cycles per patch at ``SLOTS`` 12. The
third word adds 1,073 flops (Yosys with generic gates, 19,206 against 18,133). The runs below
are of commit 5c73582.

==========================================  ==================================================
Run                                         Result
==========================================  ==================================================
``make verdict-misses`` (seeds 24, 51, 55,  pass, no assertion
69 of ``row``)
``make liveness-misses`` (seeds 10 and 27   pass, longest stall 6
at ``SLOTS`` 24)
Seeds 1 to 1000 of ``row``                  0 fail, longest queue wait 9
``make rates``                              4.0 and 5.0 cycles per patch at ``SLOTS`` 12, 16
                                            and 24, verdict latency 6 in the workload
``make liveness``                           8 of 8 pass, longest stall 6
``make directed``                           pass, with ``reissue_wait`` groups of 13, 16, 12
                                            and 8 points
Seeds 1 to 200 of ``resets``                2 fail (13 and 156), latency 11 to 13, each
                                            after the count error status was set
==========================================  ==================================================

The old ``reissue_wait`` groups no longer make the reissue unit wait, so ``make directed``
fails on them with "the reissue unit never waited", and the new groups reach the case in one
cycle. On the RTL before the fix, seeds 1 to 200 of ``resets`` also failed twice (107 and 171,
at 10 and 11 cycles, with the status clear). The interface's Latency rule does not bound a
verdict made while the count error status is set, so the two later failures are no miss, and
the RTL's verdict assertion now checks only the verdicts made while the status is clear.
``make count-error`` (a step of ``make ci``) runs seeds 13 and 156 of ``resets``, which fails
on any RTL assertion: it failed on both with the assertion on every verdict (2 and 1 failed
assertions) and passes with it on the status-clear verdicts, as do seeds 1 to 200 of
``resets`` (no failed assertion, longest queue wait 8). On the RTL before the fix, with the
assertion so limited, seeds 107 and 171 still fail it once each.

With the hold, ``pt_ready`` can be low in the two cycles after a lane's last point is accepted
while that lane's queue still has two or more words, which the readiness rule of
doc/interface.rst allows. Before the rule said so, the testbench's check failed on such
cycles. A probe segment in ``counts`` with 384 surviving 16-point patches on free lanes (lane k
waiting 4k beats after point 0) failed it at core cycle 5557 with 14 patches open. Survivor
reads had held lane 3's pair writes, so its queue sat at two words with its last point in
the skid, and the hold kept the port for two cycles while the throttle's count was idle. With
the last-point condition, that setting and 175 others of the probe pass, and 17 of the 18 that
failed before fail again when the condition is removed. On RTL copies that drop ``pt_ready``
one cycle after the accepting edge's cycle the check passes, and one cycle later it fails in
``counts``, ``traffic`` and ``workload``.

The watchdog was also seen to fail on mutated copies of ``pcu_throttle`` given with
``--replace``, in random run seed 1 at ``SLOTS`` 12. A budget of zero, ``header_in_flight``
without its age test and ``has_header`` forced high all stop the block, at core cycles 66, 36
and 3,014. Copies that drop the drain credit or the far test of starting lanes pass with a
longest stall of 5 cycles, since they only slow the ports. A copy whose ``stop_points`` ignores
``lane_soon`` fails on the RTL assertion of the 9-cycle verdict bound.

Reset cases
-----------

- The case sets use a non-zero eye A, and the core reset clears the eye, so headers wait until
  the eye has been written again. In ``core_reset`` header 0 is taken in the first cycle after
  the reset against the reset eye, and its verdict is made with the cone test disabled so that
  it does not depend on that eye.
- A write cut by a cfg reset may hold the old or the new value afterwards. A write cut by a
  core reset may hold zero or the new value. A write cut by both resets must hold zero.
- The last segment of ``both_resets`` holds a write in the bridge while the core is in reset,
  pulls ``cfg_rst_n`` low and releases the core after 8 cycles, before the cfg side has dropped
  its request. On the bridge before 13d49bd the write was performed after the core reset (EYE_X
  read 36bff3e9 where 0 was expected, and CONTROL 1 where 7 was). A request that powers up high
  cannot be set up through the ports from the simulator's zero start, so that case rests on the
  same hold-off and is not simulated.
- After power-on the first register access is raised 8 ``cfg_clk`` cycles after ``cfg_rst_n``
  rises. Accesses in the first cycle after a reset are tested in ``cfg_reset`` and
  ``both_resets``.

Mutants and coverage
--------------------

The sign-off command draws its mutants from the RTL, so the draw changed with the third
write-queue word and the bridge mend. On the RTL of 13d49bd, with the testbench of 78652cb,
``make mutants`` at 5 cores (the mutant group in 2,317 s) gives 26 of 30 in all modules (bar 26)
and 18 of 20 in control logic (bar 14), with lines at 99.6% and branches at 98.6%. The survivors
in all modules are 14, 16, 17 and 25, the same changes as in the table below, whose proofs still
pass on this RTL (``make proofs``). The control survivors are 97, which is proved, and 103,
which is open (both below). Mutants 20 and 30 of the proofs below are those of the earlier draw,
which numbered other changes.

Mutants 30 (lane 1's write-queue room, ``front.lane_room[1]``, stuck at 1) and 91 (lane 3's
credit count held at 0) let a lane hand a pair word to a full queue, which drops the word. The
two segments of the ``counts`` run that fill the lane queues used to repeat eight cases over the
64 entries, so each patch took the entry of the patch 64 before it with the same case, lane and
rotation, and a dropped word left an identical word in its bank. The case now moves on by one
every 64 patches, and both mutants fail ``counts`` at point 6 of a survivor (patches 1409 and
1094). An RTL copy of mutant 30 without assertions passes the old segments as the command's
mutant did, and with assertions it fails the point store's ``lane_room`` assertion.

The figures below come from one run of ``signoff run signoff/cascavel_pcu.toml -j 3 --only
lock,design,bench,mutants,coverage`` (the command of ``make mutants`` on three cores) on commit
884cfc0, the frozen RTL with the testbench that checks the readiness rule. The run took 26 min
47 s. Its lock check failed because the locked limits file differs from the one in
``signoff/``, which the other checks do not read. All twelve runs take about 2.2 s together in
the sign-off command's Verilator build (1.9 s before the readiness rule).

======================  ===============  ===  ==================
Figure                  Result           Bar  Run 10
======================  ===============  ===  ==================
Mutants, all modules    24 of 30 caught  26   23 of 30
Mutants, control logic  19 of 20 caught  14   19 of 20
RTL lines               99.9%            90%  99.9%
RTL branches            98.8%            90%  98.8%
======================  ===============  ===  ==================

The mutant draw of the sign-off command gives 30 mutants over all modules and 20 in control
logic, and its proof settled one more in each as equivalent: the ``huge`` term of the rounding
of plane sum 5, and ``pop`` in the header queue's own copy of ``second_valid``. The near-boundary
pairs of the ``counts`` run catch most of the arithmetic mutants. The far-plane records at the
end of the ``boundary`` set catch a sticky bit of the far-path alignment of plane sum 4 that is
set whenever the shift is at most 24. On an RTL copy with that fault the ``counts`` run fails at
the first of those records.

The order compare of lane 3 was a survivor until the point driver started lanes in step as
whole groups of four. The mutated node is the OR over key bits 11 and 10 in the first level of
the x_min compare, stuck at 0. It decides only when bits 15 to 12 of the stored and the new key
are equal and the stored key is higher in bit 11 or 10, so the x_min of the patch is then not
lowered. Real geometry almost never gives such a pair, but the fold patches at the end of the
``boundary`` set do. The driver used to start a short group whenever the n-8 header rule held
back a later lane, and every later patch then moved to another lane, so no copy of those
patches rode lane 3. Now a group waits until all four of its patches may start, except at the
end of the stream, and patch n of a pass in step rides lane n mod 4. On an RTL copy with the
mutation the ``counts`` run fails at boundary case 403 (x_min b3ff where b423 is expected).

The all-modules draw left seven survivors on the frozen RTL (run 10). The table gives what
became of each. Six are proved to change no output by ``python3 tests/proofs/mutant_proofs.py``
(``make proofs``, yosys and SBY, about 16 minutes), which makes each mutated copy from ``rtl/``
in ``build/mutant_proofs`` and proves it against the module as written, or for the point store
and the accumulator reset proves the properties that keep the trace from an output. Every proof
is then run again on a copy whose change does reach an output, and each of those runs fails, as
it must. The proofs hold
under the rules that the interface sets (reset lengths, clock rates), which each one states.
The sign-off command's own proof settled none of them within its time, so they still count as
survivors in its figure.

==========================================  ==========  ==================================================================
Mutant                                      Fate        Test, proof or reason
==========================================  ==========  ==================================================================
4: ``pcu_header_in`` same-cycle term of     caught      The header bank write moves one cycle later, so the port takes at
``hw_valid`` stuck at 0                                 most one header every second cycle. The readiness rule needs
                                                        ``hdr_ready`` high while headers run ahead of their points. The
                                                        sign-off command's run of the mutant fails ``traffic`` at core
                                                        cycle 292, and an RTL copy fails ``workload`` at core cycle 289
14: ``pcu_fp_sum3_finish`` tiny flag        proved      The squares are zero or at least 2^-126 and add without
stuck at 0, in the squared length                       cancelling, so the sum is never tiny. Proved from the three m_i
                                                        through the squaring trees, their rounding and the alignment,
                                                        for zero terms and normal finite ones (an infinite difference
                                                        makes the patch survive before the sum is used)
16: ``pcu_reg_bridge`` ``!reg_ack`` stuck   proved      While ``reg_ack`` is high the acknowledge stays high and the read
at 1 in the read data load                              value cannot change, so the reload writes the same value. Proved
                                                        on every output in every step of both clocks, for any requester,
                                                        with ``core_clk`` at least four times as fast as ``cfg_clk`` and
                                                        ``cfg_rst`` held for 8 cycles. With a one-cycle cfg reset the core
                                                        misses the request's fall, repeats the access and the copy's
                                                        ``reg_rdata`` changes under ``reg_ack``
20: ``pcu_throttle`` bit 2 of the patch     proved      The age test reads only bit 6 of the difference. All ten unrolled
difference in ``header_ahead``                          calls proved with ``equiv_induct``
25: ``pcu_verdict`` ``rst`` stuck at 1 in   proved      The first carry stage is then loaded in every cycle. The second
the enable of the first carry stage                     stage takes it only in the cycle after an issue, when it still
                                                        holds the issued bound. On the first edge of a reset the copy
                                                        loads a stale bound, which a reset of at least five cycles flushes
                                                        before it ends. Proved outside reset for resets of 8 cycles, with
                                                        the frustum test cut out and shared. A three-cycle reset leaves a
                                                        difference in ``vd_survive`` and ``vd_info``
17: ``pcu_point_store`` reset of lane 0's   proved      The flag can differ only in the second reset cycle, after a pair
``sent`` flag stuck at 0                                word taken in the first. It then reaches the lane queue, whose
                                                        gates load in reset either way and whose flags reset, the
                                                        pending-write check of the reissue unit, which cannot take a
                                                        patch in reset because no entry has a verdict, and the rotation
                                                        table, which has no reset and keeps the extra write. Proved that
                                                        the reissue unit reads a rotation only for an entry written since
                                                        the reset ended, given resets of 8 cycles and a rotation write
                                                        before each verdict, so the extra write never reaches an output.
                                                        The steps up to the table are read from the RTL, not proved. In a
                                                        simulation of all twelve runs with the original and the copy side
                                                        by side, every output matched in every cycle after the first edge
30: ``pcu_reset_copies`` copy 7 of the      proved      Copy 7 resets only the accumulator. The copy's slots then keep
front stuck at 0 (accumulator reset)                    their contents through a reset, but a verdict reads a slot only
                                                        after a patch has written it since the reset, and the verdict
                                                        unit keeps what it reads in reset only in stages that are not
                                                        valid. Proved in four parts (see Mutant 30 proof below), with
                                                        some steps read from the RTL. The side-by-side search below saw
                                                        no difference in 4,200 random runs with 175,872 core resets
==========================================  ==========  ==================================================================

Control mutant 97, ``fold_bypass`` of lane 0 in ``pcu_bound_lane`` stuck at 1, makes lane 0
merge every later point with its lane register instead of the early read of its slot. Only that
lane writes the slot, so the two are equal whenever the operand is used, and a point 0 ignores
it. ``tests/proofs/bypass_proof.py`` (in ``make proofs``, about 16 s) proves on the four bound
lanes and the accumulator as written that every fold after a point 0 takes an operand equal to
the lane register, from any start once a reset has been seen and with ``scan_en`` at 0. It
assumes that a slot is granted to one lane at a time, which is read from the patch table and not
proved. A simulation check of that assumption in the twelve bench runs saw 13,791 grants and no
clash, but that check was not kept and was never seen to fail. The broken copy, with the flag
held at 0, fails at step 5. The mutant could show only with ``scan_en`` high, when every clock
gate opens. That was not run, and functional operation excludes it.

Control mutant 103 inverts the compare with the bank-1 queue head in the reissue unit's
``retire_drained``. It is open, with neither a test nor a proof. The bank-1 queue holds only
survivors' words, so for a culled patch the mutant only delays the retirement of its entry while
that queue holds another patch's word. The readiness rule asks for ``pt_ready`` only once patch
n-48 has left, and for ``hdr_ready`` only with no survivor waiting, when that queue is empty, so
no run of the bench sees the delay. On an RTL copy in 84 traffic variants of short patches the
retire pointer fell at most 2 patches behind the original's, and the bench passed on all of
them. With all 64 entries in use the delay can likely move a ready edge, which the interface
allows, so the mutant is not equivalent at the ports and no proof can stand for it. That case
was argued, not observed.

The six branches that no run reaches are a header count below 3 or above 16, an 18th point on
one lane, a term of a three-term sum whose pending increment carries out of its significand
while another's does not (two branches), and more than three free entries waiting in the
completion queue. The header counts and the 18th point can be driven from the ports, but no
case set has them yet. Whether the other three can be reached is not settled. No coverage
exclusion is used.

Mutant 30 proof
~~~~~~~~~~~~~~~

The module alone is not equivalent, because a slot read before its first fold since a reset
differs. The verdict unit also loads its bound read into the first carry stage and the frustum
test in every reset cycle, from a slot that the original has cleared and the copy has not, so
``vd_info`` and ``vd_survive`` differ after a reset until the first verdict. Neither reaches an
output. ``mutant_proofs.py`` proves this in four parts. Each holds from any start state once a
reset of 8 cycles has been seen, for resets of at least 8 cycles, at ``SLOTS`` 12. Parts 1 to 3
are miters or properties with their invariants stated as assertions and proved by k-induction
(SBY, ``smtbmc yices``). ``core_clk`` is free in part 1 and toggles on every solver step in parts
3 and 4.

==  ==========================================================  ==============================  ==========  ==============
#   Claim                                                       Proof                           Result      Broken copy
==  ==========================================================  ==============================  ==========  ==============
1   The two accumulators give the same read on every issue      ``accumulator_miter.sv``: the   proved,     fails at step
    outside reset, if an issue reads at most one slot and only  four bound lanes as written,    4 steps,    17
    one whose last point has been in the update stage since     free lane inputs, both          606 s
    the reset                                                   accumulators
2   The patch table and the completion queue issue only such    ``issue_rule.sv``: both units   proved,     fails within
    slots, if the completions of one cycle are ordered by age   as written, free inputs         3 steps,    12 steps
                                                                                                102 s
3   The verdict unit and the store's bank-1 queue give the      ``verdict_reads.sv``: the       proved,     fails at step
    same outputs in every cycle, and the same verdict, verdict  verdict unit with its frustum   4 steps,    19
                                                                                                3 s
    word and bank-1 words wherever a valid flag uses them, if   test cut out, and the queue
    the reads agree on issues alone and the culls on valid
    frustum results
4   In the frustum test every valid stage holds data loaded     ``frustum_loads.sv``: one       proved      fails at step
    from an issue outside reset, and every stage's tag has      frustum test, a flag per stage  (abc pdr),  19
                                                                                                1 s
    been loaded from the input since the first reset            that loads on its gated clock
==  ==========================================================  ==============================  ==========  ==============

The figures come from one run of ``make proofs`` (16 min 32 s in all, one core) on the RTL of
commit 513b78e with the proofs of commit 45f2459. Part 1 is the slow one and has twice its time
in hand before the script's limit of 20 minutes.

The invariants of part 1 say that a slot written by a lane result since the reset holds the same
value in both copies, that a lane result in flight is the same, that a lane inside a patch has
its slot clean or its own result on the way, and that a finished slot is clean or forwarded. In
part 2 every queued completion, held release and late header names a finished slot, with the
ring and the hold buffer read from their pointers and counts. Part 3 states that valids and
enables agree once a reset has flushed them, one stage for each reset edge, and that the carried
bound agrees while its stage is valid. Part 4 needs no second copy. Each stage of the frustum
test loads its data from the stage before alone (stage 1 from the bound, d' and the tag), so two
designs that load on the same cycles hold the same data in every stage whose flag is clean. A
miter of the verdict unit with both frustum tests, with the stage data stated equal while
valid, gave no answer in 30 minutes of k-induction, nor did the two frustum tests alone in 11
minutes of k-induction and of ``abc pdr``, so part 4 takes this form.

The broken copies are run as bounded checks and must fail. Part 1 lets a slot finished before a
reset count after it, and the read differs. Part 2 completes a patch on its header alone,
without a last point, and fails (``abc bmc3``, which reports no trace here). Parts 3 and 4 take
the read one cycle after each issue instead of on it, and the carried bound or the stage-1 flag
fails.

These steps are read from the RTL and not proved:

- The accumulator's read port drives only the verdict unit, and nothing else leaves it.
- The reissue unit reads ``vd_survive`` only under ``vd_valid``, ``vd_info`` goes only to the
  bank-1 queue, and bank 1 ignores its write data on a read.
- ``lane_valid``, ``lane_gate_valid`` and ``lane_read_valid`` are copies of one register, and a
  lane loads its event slot and slot select from one value. The proofs use one input for each.
- The patches that complete in one cycle are distinct and ordered by age, because patches in
  flight span fewer than 64 numbers. Part 2 takes this as an assumption, and without it
  ``abc pdr`` finds a failure within 14 steps (no trace was written).
- The frustum test's valid equals the verdict unit's third carry valid, and its stage data
  depends on the stage before alone. Parts 3 and 4 rest on this.

The sign-off command's own proof did not settle the mutant in its time, so it still counts as a
survivor in its figure.

Side-by-side search
-------------------

Mutant 30, before its proof, and the pending-write check of design review row 13 were searched
by simulation. ``python3 tests/proofs/side_by_side.py COPY`` copies ``rtl/`` twice into
``build/side_by_side/``, changes the second copy and renames its modules, and builds
``tests/proofs/side_by_side_tb.sv``. That testbench drives both copies with the same inputs and
compares every output, valid or not, on every falling edge of either clock. The first copy
drives the traffic, and its survivor stream is checked in order and content (header low half
and points) as in the liveness testbench. A run in which nothing differs shows only that its
own traffic sees no difference.

The traffic keeps the rules of the interface. Each phase of 128 patches draws its counts (3
to 16, all 3, all 16, or 3 and 16 mixed), its lanes (free with idles, in step, each patch
paused once for 1 to 12 beats, or in step with lane k paused 4k beats after point 0), a header
policy with gaps, a survivor share and a ``srv_ready`` mode (high, random in bursts, short
stalls, or stops of 100 to 400 cycles). Points lie inside the frustum or beyond the right
plane, one patch in twenty has an infinite or NaN coordinate, and d is negative, zero, 0.25 or
NaN. The cutoff is NaN. A register host makes random accesses that keep the frustum and
zero-factor enables on. There are two profiles:

- ``resets``: a reset starts every 300 cycles on average. Half are core resets alone, a quarter
  cfg resets alone, and a quarter both, with the cfg reset up to 12 cfg cycles after the core
  reset. Core resets last 8 to 40 core cycles (8 to 10 in three of four), cfg resets 8 to 12
  cfg cycles. The drivers go on for 0 to 4 cycles after ``core_rst_n`` falls, as a hull pass
  behind its own synchronizer would, then start again from patch 0, and they may offer a beat
  in the first cycle after the reset. A register access may start in the first cycle after a
  cfg reset. In 30% of the phases 2% of the patches have a wrong last marker, and their
  segment is checked only up to the first of them. ``--sweep`` puts the first core reset on
  each cycle of a range, with the traffic before it the same.
- ``row``: no resets and no count errors, with 70% to 100% of the patches surviving.

============================  ==================================================================
Copy                          Change in the second copy
============================  ==================================================================
``accumulator_reset``         Mutant 30: the accumulator's reset copy tied to 0
``no_point_wait``             ``next_drained`` ignores the point words (lane queues and words in
                              flight) and the header-bank-0 words of the entry, and keeps the
                              bank-1 words
``no_wait``                   ``next_drained`` ignores every queued write. It must differ,
                              because the bank-1 wait moves the stream a cycle
``accumulator_reset_seen``    Both copies take the non-finite flag of a patch's first fold from
                              the slot, and the second also has mutant 30. It must differ
``*_alone``                   No second copy to compare. The changed copy drives the traffic and
                              its stream is checked. ``no_zeros_alone`` sends pairs beyond the
                              count unzeroed and must fail that check
============================  ==================================================================

The three copies that must differ did so: ``no_wait`` at core cycle 22, ``accumulator_reset_seen``
at core cycle 248 just after the first core reset, and ``no_zeros_alone`` in the stream check
of patch 1. The search runs had 6,000 patches each (1,000 in the sweep).

===================  =======  =====  ============================  ===========  ===========  ===========
Copy                 Profile  SLOTS  Runs                          Core cycles  Core resets  Differences
===================  =======  =====  ============================  ===========  ===========  ===========
accumulator_reset    resets   12     seeds 1 to 2000               46,249,213   111,448      none
accumulator_reset    resets   12     seeds 1 to 4, first reset on  4,800,518    10,019       none
                                     each cycle from 100 to 399
accumulator_reset    resets   24     seeds 1 to 1000               22,701,842   54,405       none
no_point_wait        row      12     seeds 1 to 2000               54,871,750   0            6
no_point_wait        resets   12     seeds 1 to 1000               23,085,565   55,708       1
no_point_wait        row      24     seeds 1 to 1000               27,436,679   0            3
===================  =======  =====  ============================  ===========  ===========  ===========

For mutant 30, 95,512 of the 175,872 core resets reached the accumulator while a lane was
folding, 168,533 began with a lane inside a patch, and 58,101 came together with a cfg reset.
No output differed in any cycle, which the proof above now covers for all traffic.

For row 13 the search found traffic that reaches the check. In ten runs (seeds 902, 991, 1196,
1778, 1895 and 1914 of ``row`` at ``SLOTS`` 12, seed 797 of ``resets`` at ``SLOTS`` 12, seeds
97, 880 and 902 of ``row`` at ``SLOTS`` 24) the reissue unit waited one cycle for a pair word
of its entry at the head of a lane queue, with paused lanes and 3-point and longer patches
mixed. The copy without the wait offered the header beat a cycle earlier, which ends the
comparison. With ``no_point_wait_alone`` the same ten seeds pass the stream check, because the
waited-for word is written at the end of the take cycle either way and the first point read
comes two cycles after the take. No run waited two cycles, which a stale read would need. A pair
word stayed at most 10 cycles between its handshake and its write. The interface leaves beat
timing free and the testbench checks content against the model, so a one-cycle shift is not
a failing case for it. The directed run ``reissue_wait`` (below) now reaches the wait in every
run and checks the take against the queued writes directly. ``no_wait_alone`` passed the stream check
in seeds 1 to 1000 of ``row``, but its verdict assertion failed in 968 of them.

The search also fails the RTL's 9-cycle verdict assertion with ``srv_ready`` held high. With
``--plusargs +serve_high``, ``plain`` (the block against itself) fails it in 36 of seeds 1 to
1000 of ``row`` and 15 of seeds 1 to 500 of ``resets``, at ``SLOTS`` 12. Seed 51 of ``row``
reached a latency of 11 with the lanes in step and lane k paused 4k beats. With the latch model
of the clock gate (Limits), seed 51 reaches 10 and seed 55 reaches 11, and all four seeds of
``make verdict-misses`` still fail. This is the open
miss of the Liveness section, at the ``SLOTS`` value of the sign-off runs, and the script fails
every run in which the first copy's assertion fails. The search rows above count such runs as
well (53, 3, 40, 73, 29 and 32 of them), and their outputs still matched up to the end.

Directed runs
-------------

Two runs of the testbench reach cases of the design review that the random runs reach rarely or
never. They are not sign-off runs, because the sign-off bench holds twelve runs at most and may
not look inside the block, and each of them needs that look to show that its case was reached.
``make directed`` (``tests/directed/run_directed.py``) builds ``tb/pcu_tb.sv`` under a top module
of its own, ``tests/directed/pcu_directed_tb.sv``, which counts events inside the block through
hierarchical references, and runs both at ``SLOTS`` 12. The testbench checks them as it checks
the sign-off runs: every survivor beat against the case set, the readiness rule, the counters,
LATENCY, and the RTL's assertions with the 9-cycle verdict bound. A run passes when the testbench
passes and its probe saw the case. The target takes about 50 seconds on two threads and is a
step of ``make ci``.

- ``reissue_wait`` (review row 13). Lanes in step, and lane k idles 4k beats after point 0. The
  idles cancel the bank rotation of lane k, so all four lanes write the same bank in the same
  beats and their write queues fill. Groups of 13, 16, 12 and 8 points, all surviving, headers
  ahead, ``srv_ready`` high. The probe counts the cycles in which the reissue unit could take the
  survivor at its head (verdict made, room in the output queue, bank-1 word written) while a pair
  word or header-bank-0 word of that entry is still on its way to its bank. The run fails when
  no such cycle holds the take back, and, like every run under the probe, when a take happens in
  one.
- ``slot_wait`` (review row 15). Blocks of two 16-point patches with their headers ahead, the
  first idling 8 beats after point 4 and the second 14, and twelve 3-point patches whose headers
  follow their points. Every header after the first long patch's is held until that patch has 9
  points in, so that the short patches' headers arrive in a burst and their verdicts come 8
  cycles later. In between, lanes that start short patches find every slot held while the long
  patches hand on their last points. ``srv_ready`` is high. The probe counts the cycles in which
  a lane's start is refused for want of a free slot while another lane hands on the last point
  of a patch whose header is in, which completes that patch. The run fails when there is none.

The group counts, idle lengths and release point were chosen by sweeping them under the probes.
With the third write-queue word the old ``reissue_wait`` groups no longer reach their case, and
the groups became 13, 16, 12 and 8 points, which reach it in one cycle. Their neighbours have
not been swept again. The figures come from ``run_directed.py --slots 12 16 24`` on commit
13d49bd.

============  =====  ===========  ===========  ==========  ================  =======  ===========
Run           SLOTS  Held takes   Takes ahead  Slot waits  Beside a last     LATENCY  Result
                     (longest)    of a write               point
============  =====  ===========  ===========  ==========  ================  =======  ===========
reissue_wait  12     1 (1)        0            0           0                 8        pass
reissue_wait  16     1 (1)        0            0           0                 8        pass
reissue_wait  24     1 (1)        0            0           0                 8        pass
slot_wait     12     0            0            97          16                9        pass
slot_wait     16     0            0            0           0                 9        case not
                                                                                      reached
slot_wait     24     0            0            0           0                 9        case not
                                                                                      reached
============  =====  ===========  ===========  ==========  ================  =======  ===========

``make directed`` runs the SLOTS 12 rows. The others come from ``run_directed.py --slots 12 16
24``. With 16 or 24 slots no lane of ``slot_wait`` waits for a slot, so the run fails its reach
check there, and row 15 is a case of ``SLOTS`` 12 alone. Under the same probe, ``late_headers``,
the run that row 15 named, has 57 slot waits at ``SLOTS`` 12 and none beside a completing last
point, and ``short`` has 7 and none.

Each check was seen to fail:

- Against the side-by-side copy ``no_point_wait`` (``run_directed.py reissue_wait --copy
  no_point_wait``) the testbench passes, since every survivor beat matches the case set, and the
  probe finds 11 takes ahead of a queued pair word and no held take, so the run fails. The copy
  ``no_wait`` fails the same way with 8 takes. A take one cycle early still reads the points
  after the word is written, which is why the content check cannot see it.
- With groups of 13, 12, 8 and 4 points, the counts at which the side-by-side search met the wait
  most often, the testbench passes and the reissue unit never waits, so the run fails.
- ``slot_wait`` at ``SLOTS`` 16 and 24 (above), and an earlier form of the run that let both long
  patches' headers in ahead, fail their reach check.

The lane pattern of ``reissue_wait`` also meets the open verdict miss of the Liveness section.
With the case set regenerated for groups of 15, 12, 8 and 4 points, the RTL's 9-cycle assertion
fails at 418 ns. The sweep of group counts, made with a variant of the run that is not kept
(lane 0 from 5 to 16 points, lane 1 from 4 to 16, lane 2 from 4 to 12 in steps of two, lane 3
with 3, 4, 6 or 8), failed the assertion in 18 of 3,120 combinations, all at ``SLOTS`` 12 with
``srv_ready`` high.

Limits
------

- The testbench cannot set ``SLOTS``, so its sign-off runs use the default of 12. The other
  values are run only by ``make rates``, ``make liveness`` and, by hand, ``run_directed.py
  --slots``.
- The core cycle of a register write is not visible, so a counter written in traffic is only
  checked to lie between the counts that the write could have missed. An increment applied
  together with the write would pass when the window allows one more count.
- Verdict timing is seen only through LATENCY, the largest value since reset.
- For patches that survive because of a count error, the point data is not checked, since it
  is undefined.
- The registers case set is made with CONTROL 0x5, so the cone enable is turned on in traffic
  only by the other runs, which use CONTROL 0x7.
- The near-boundary pairs test the arithmetic only where a verdict can change. A fault in a
  bit that never decides a verdict of a valid input, such as the normalization of a sum that
  cancels to three bits in the widening of w_max, passes every run.
- Of the runs measured under the probes (``workload``, ``short``, ``late_headers`` and the two
  directed runs), only ``reissue_wait`` makes the reissue unit wait for a queued write of its
  entry (design review row 13), and every wait lasts one cycle. The probe does not tell pair
  words from header-bank-0 words, and the side-by-side search saw only pair words. Without the
  wait the take comes a cycle early and the points are still read after the write, so no
  traffic was found in which the wait keeps a stale word from the port.
- Of the same runs, only ``slot_wait`` has a lane wait for a slot beside a completing last point
  (row 15), and only at ``SLOTS`` 12. The other sign-off runs were not measured under the
  probes.
- A variant of ``slot_wait`` that is not kept (``late_headers`` case set, blocks of two 16-point
  patches idling 4 and 7 beats after point 4 and nine 3-point patches, headers released when the
  first long patch has 2 points in) fails the readiness check at core cycle 779. The testbench
  has sent its last beat, and ``pt_ready`` is low because a point of lane 2 waits for its write
  queue while lanes 1 and 2 write bank 6, 18 cycles after the last lane idle. Whether the rule's
  16 cycles or the testbench's reading of "the port has offered none" is at fault was not
  settled.
- ``tests/unit/asap7_icg_model.sv``, the clock gate of ``make unit``, ``make rates``, ``make
  liveness``, ``make directed`` and the side-by-side search, took its enable on the falling
  edge, where the testbench changes its inputs. ``srv_ready`` reaches the output queue's gate
  enables in the same cycle, so a run that drove it low raced on the model, and
  ``backpressure`` built that way failed at every seed tried. The model is now a latch that is
  open while the clock is low, as in the cell. With it ``make unit``, ``make rates``, ``make
  liveness`` and ``make directed`` pass with the figures above, and ``make liveness-misses`` and
  ``make verdict-misses`` fail on the same seeds as before, so the verdict misses are not an
  artefact of the race. ``backpressure`` was not run on this model outside the sign-off bench.
- ``tests/unit/arith_vectors.py`` runs the cone test with its early stage-1 enable off and on.
  With it on, ``in_may_be_valid`` is set on every header, in reset and on about half of the
  idle cycles, which then carry random data. The block's own enable is a different superset,
  so its timing against the headers is checked only by the top-level runs. With
  ``--early-drop 50`` the enable is left low on every 50th header, and only that configuration
  fails.
- While the header and pair writes were moved a cycle later, one intermediate RTL stopped both
  input ports for good in the registers run: all four lanes inside a patch, no point waiting,
  an empty completion queue, and ``pcu_throttle`` holding both stop flags. The RTL of run 10
  reached the same kind of state in ``make liveness`` (see Liveness), which the twelve runs
  of the testbench do not, and the throttle now lets the point port go on alone in that state.
