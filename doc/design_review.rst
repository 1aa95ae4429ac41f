Cascavel-PCU design review
==========================

The plan was reviewed before any design work against the requirements alone. Each finding
below was shown with a concrete failing case, and the plan was fixed. No requirement was eased.
Rows 1 to 12 come from that review. Rows 13 to 15 were found afterwards by working the same
kind of cases through the fixed plan on paper. No simulation was run to find them.

The last column gives the state of the covering test or run, from the bench run on the
testbench of commit 5608963 (SLOTS 12) and the runs in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 28 22 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - Both SRAM columns faced east, so the west column's 2,605 pins met the back of the east
       column. Over the macros only M6 runs east to west, and the port wires plus those pins
       needed about 3,640 of some 3,150 free M6 tracks.
     - serious
     - The columns face each other across one standard-cell channel of about 40 um. Port
       wires cross the west column on M6, and only the output beat, bounds and control cross
       the east column.
     - Floorplan run at global route in ``runs/`` with its congestion map and layout picture.
       CI floorplan check (``scripts/check_floorplan.py``) on macro orientation and pin sides.
     - run 04 and run 05 (global route with no overflow after 21 rounds, congested tiles listed by round); the CI floorplan check holds the facing columns; the congestion maps of runs 16 and 17 after global routing (``make -f flow/flow.mk flow-congestion``) show the channel between the columns as the most used region, with no overflow
   * - 2
     - 3-point patches on four lanes in step, headers ahead, complete four patches every three
       beats against one verdict a cycle. Patch 11 got its verdict 10 cycles after acceptance,
       patch 15 after 11.
     - serious
     - Completion queue served oldest first. The point and header readies drop while it holds
       more than the budget allows, so no patch waits more than three cycles.
     - ``short`` at ``SLOTS`` 12 and 24. RTL assertion on the 9-cycle bound. ``make rates``
       runs ``short``, ``workload``, ``late_headers`` and ``traffic`` at ``SLOTS`` 12, 16 and
       24. ``make liveness`` runs long random traffic with a stall watchdog.
     - ``make rates`` passes at all three values with the same figures (below).
       ``make liveness`` failed on the RTL of run 10, where the throttle could hold both
       readies with an empty queue and stop the block for good. It passes since the throttle
       fix (be360c5). Seed 10 at ``SLOTS`` 24, outside the target's seeds, exceeds the
       9-cycle bound by one cycle (open, see the verification note, Liveness)

       .. list-table::
          :header-rows: 1

          * - SLOTS
            - 80%
            - 100%
            - verdict
            - short
          * - 12
            - 4.000
            - 5.000
            - 6
            - 9
          * - 16
            - 4.000
            - 5.000
            - 6
            - 9
          * - 24
            - 4.000
            - 5.000
            - 6
            - 9
          * - bound
            - 4.0
            - 5.0
            - 9
            - 9

       The columns are ``patch_cycles_80``, ``patch_cycles_100`` and ``verdict_cycles`` of
       ``workload`` and LATENCY at the end of ``short``, from ``make rates`` on the RTL of
       commit 0e7b75b
   * - 3
     - The bank map (q + 2e) mod 8 put all four lanes on one bank when they were staggered by
       four beats, the round-robin pattern of 16-point patches. The point port ran at about
       8 cycles per patch.
     - serious
     - Rotation r chosen at point 0 from the lane and the accepted-beat count and kept per
       entry, so lanes never meet on a bank. Each lane has a write queue of three words.
     - ``workload`` and ``traffic`` (lanes in step, staggered by two, four and eight beats, at
       random), against the ``patch_cycles_80`` and ``patch_cycles_100`` limits.
     - workload passes (4.0 and 5.0); traffic passes in all 15 classes
   * - 4
     - A registered ``srv_ready`` let a beat leave only every second cycle, so survivors took
       8 to 10 cycles per patch.
     - serious
     - ``srv_ready`` advances the output queue in the same cycle, within its 445 ps input
       budget. It is the only input used before a flop.
     - ``workload`` with ``srv_ready`` high. Placed timing of the ``srv_ready`` paths in a run
       record in ``runs/``.
     - rate passes in workload. On run 10's routed block, sign-off times 84 setup paths from
       ``srv_ready`` at SS with the 445 ps budget; the worst misses by 47.6 ps, at the enable of a
       gate copy of ``store.output_queue.entries[0]``, and 17 miss in all. At FF the worst is
       +47.4 ps. Open until a sign-off run of the repaired block reads them.
   * - 5
     - Headers after their points deadlocked the slot free list. A 16-point patch on lane 0 and
       3-point patches on lanes 1 to 3 took all 16 slots before header 0 was sent, and the beat
       with patch 0's last point then waited for a slot.
     - serious
     - Window rule: patch n does not start on a lane before header n-8 has been accepted. The
       64-entry window rule stays.
     - ``late_headers`` (headers only after each last point, mixed counts, at the window
       limit) at ``SLOTS`` 12.
     - late_headers passes at SLOTS 12
   * - 6
     - One rounded v could not round the cone test toward survival. Axis (1, 0, 0), cutoff
       0.0009765619761310518, apex (0.00146484375, 1.5, 0), eye (0, -1.1920928244535389e-07,
       0) culled a visible patch with v rounded down. Rounding up or to nearest failed on other
       inputs.
     - serious
     - v computed rounded both down and up. The dot product takes the bound that lowers each
       product, the squared length the larger magnitude, and every later rounding favours
       survival.
     - ``counts`` (this case and near-boundary cutoffs). ``model/test_model.py`` against exact
       arithmetic.
     - counts passes; the model's checks pass
   * - 7
     - Eye writes in mid-traffic were torn. With axis (1, 0, 0), cutoff 0.5, apex at the
       origin, old eye (50, 0, 0) and new eye (-50, 200, 0) the patch faces both, but the mixed
       eye (-50, 0, 0) culled it.
     - serious
     - Eye written to shadow registers and copied to the live set in one core cycle by a
       commit write.
     - ``eye_move``, every patch checked against the old or the new eye.
     - eye_move passes
   * - 8
     - No rate can hold under random tessellator backpressure, so a rate check in that traffic
       could not pass.
     - minor
     - Rate measured with ``srv_ready`` high. Under backpressure the runs check order,
       content, and that a beat leaves whenever ``srv_ready`` is high and a beat is ready.
     - ``backpressure``
     - backpressure passes
   * - 9
     - The last survivor beat of a patch with 5, 6, 9, 10, 13 or 14 points carried a stale pair
       of an older patch, or X after power-up.
     - minor
     - Pairs beyond the count are sent as zero.
     - ``counts`` (every count). Four-state reset simulation.
     - counts passes
   * - 10
     - A negative displacement bound shrank the bound, and d = -1e30 culled any finite patch.
     - minor
     - d taken as +0 when negative. A NaN d makes the patch survive.
     - ``counts`` (negative, -inf, NaN and subnormal d). ``model/test_model.py``.
     - counts passes
   * - 11
     - A missed ``pt_lane_last`` shifted the patch numbering for good and paired bounds with
       the wrong headers.
     - minor
     - Sticky count error status, and every patch survives until core reset. The neighbours
       reset their side of the ports with ``core_rst_n``.
     - ``count_error`` (a missed and an early last point).
     - count_error passes
   * - 12
     - Clock gates without a reset term let gated valid flags and pointers keep their values
       through a synchronous reset, so a stale beat could leave after reset.
     - minor
     - Every clock gate's enable includes its domain's reset.
     - ``core_reset``, ``cfg_reset`` and ``both_resets`` in mid-traffic with ``srv_ready``
       low. Four-state reset simulation.
     - core_reset passes; ``scripts/reset_sim`` (four-state, Icarus) finds no unknown control output after both resets
   * - 13
     - Reissue could read a patch's points before they left the lane write queue. Four lanes
       complete together while older 3-point survivors are read from banks 0 and 1, the reads
       win arbitration, and a later survivor is read with the old contents.
     - serious
     - Reissue sends a survivor only when its verdict is made and every queued point and
       header write of its entry is written. A culled patch's entry is freed only after its
       queued writes drain.
     - ``reissue_wait`` in ``make directed`` (in CI): lanes in step, lane k idling 4k beats after
       point 0 so that all four write one bank, groups of 15, 14, 10 and 6 points, all
       surviving. A probe counts the cycles in which a queued pair or header-bank-0 word of its
       entry holds a ready survivor back, and fails the run at none or at any take ahead of such
       a word. ``short``, ``workload``, ``backpressure``. Side-by-side search.
     - fixed in the store. ``reissue_wait`` passes at ``SLOTS`` 12, 16 and 24 (commit 0acdf66, RTL of 513b78e), 31 held cycles in each, one cycle at a time, content as the model gives. Against the copy ``no_point_wait`` the content still matches and the run fails with 11 takes ahead of a queued word; with groups of 13, 12, 8 and 4 points it never waits and fails. The side-by-side search had met the wait in 10 of 4,000 runs. No traffic was found that keeps a stale word from the port, since the points are read after the write either way (verification note, Directed runs)
   * - 14
     - With a negative cutoff the plan rounded the squared length toward culling. Apex
       (0, 1, 0), eye (1, -2^-30, 0), axis (1, 0, 0), cutoff 0xBF3504F3 culled a visible
       patch.
     - serious
     - For a negative cutoff the squared length is built from the smaller-magnitude bounds,
       rounded down, with Q = RD(c^2), as in Cascavel-PCU interface, Verdict.
     - ``counts`` and ``late_headers`` (this case). ``model/test_model.py``.
     - counts and late_headers pass; the model's checks pass
   * - 15
     - A last point already accepted waited behind another lane's patch start that needed a
       slot. Three verdicts came 9, 10 and 11 cycles after acceptance at ``SLOTS`` 12.
     - serious
     - Only the lanes that wait for a slot or a buffer entry are held. The other lanes of the
       beat go on.
     - ``slot_wait`` in ``make directed`` (in CI) at ``SLOTS`` 12: blocks of two 16-point
       patches with headers ahead and twelve 3-point patches whose headers are held back and
       then arrive in a burst. A probe counts the cycles in which a lane is refused a slot while
       another lane hands on the last point of a patch whose header is in, and fails the run at
       none. RTL assertion on the 9-cycle bound, LATENCY. ``late_headers``, ``short``. The
       testbench's own runs use the block's default of ``SLOTS`` 12, and ``make rates`` runs 12,
       16 and 24.
     - fixed in the point input. ``slot_wait`` passes at ``SLOTS`` 12 (commit 0acdf66, RTL of 513b78e): 19 such cycles among 111 slot waits, LATENCY 9, no assertion. At 16 and 24 no lane waits for a slot and the run fails its reach check. ``late_headers`` passes at ``SLOTS`` 12 but has no slot wait beside a completing last point (57 slot waits). An RTL copy that holds every lane while one waits for a slot stopped the block in ``late_headers`` (no beat for 3,000 cycles)
