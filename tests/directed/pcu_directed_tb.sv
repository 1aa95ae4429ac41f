module pcu_directed_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // The testbench runs as it does for sign-off, and this module only watches the block's
  // internal state. Every probed signal comes from flops, so the falling edge sees it settled.
  pcu_tb bench ();

  string test_name;
  initial if (!$value$plusargs("test=%s", test_name)) test_name = "";

  // REISSUE WAITS
  // The reissue unit is ready to take the survivor at its head, its bank-1 word is written, and
  // a pair word or header-bank-0 word of the entry is still on its way to the banks. Such a cycle
  // must hold the take back. A take in such a cycle reads ahead of a write.
  localparam int POINT_AND_HEADER_WORDS = 19;  // pending words 0 to 18 of pcu_store
  longint reissue_held;
  longint reissue_early;
  longint reissue_takes;
  int held_run;
  int longest_hold;

  function automatic bit word_pending(input int first, input int last);
    for (int index = first; index <= last; index++)
      if (bench.dut.store.pending_valid[index] && bench.dut.store.pending_entry[index] == bench.dut.store.next_entry)
        return 1;
    return 0;
  endfunction

  always @(negedge bench.core_clk) begin
    bit ready;
    bit waiting;
    ready = bench.dut.store.reissue.issue_ok && !bench.dut.store.reissue.busy
            && bench.dut.store.reissue.next_has_verdict && bench.dut.store.reissue.next_survive
            && bench.dut.store.header_read_allowed && !bench.dut.store.unit_rst[0]
            && !word_pending(POINT_AND_HEADER_WORDS, 20);
    waiting = word_pending(0, POINT_AND_HEADER_WORDS - 1);
    if (ready && waiting && !bench.dut.store.reissue.take) begin
      reissue_held++;
      held_run++;
      if (held_run > longest_hold) longest_hold = held_run;
    end else begin
      held_run = 0;
    end
    if (bench.dut.store.reissue.take && waiting) reissue_early++;
    if (bench.dut.store.reissue.take) reissue_takes++;
  end

  // SLOT WAITS
  // A lane asks to start a patch and is refused because no slot is free, while another lane hands
  // on the last point of a patch whose header is already in, which completes that patch.
  longint slot_waits;
  longint slot_beside_last;

  function automatic bit refused_for_slot(input int lane);
    int first_refused = int'(bench.dut.front.slot_alloc.ok_run);
    int ahead = int'(bench.dut.front.slot_alloc.ahead);
    int free_count = int'(bench.dut.front.slot_alloc.free_count);
    if (!bench.dut.front.start_request[lane] || bench.dut.front.start_grant[lane]) return 0;
    return first_refused >= ahead && first_refused - ahead >= free_count;
  endfunction

  function automatic bit completing(input int lane);
    logic [6:0] patch = bench.dut.front.lane_patch[7*lane +: 7];
    logic [6:0] behind = bench.dut.front.slot_alloc.header_next - patch - 7'd1;
    if (!bench.dut.front.lane_valid[lane] || !bench.dut.front.lane_take[lane] || !bench.dut.front.lane_last[lane]) return 0;
    if (!bench.dut.front.lane_active[lane]) return 0;
    return behind < 7'd64;
  endfunction

  always @(negedge bench.core_clk) begin
    bit refused;
    bit beside;
    refused = 0;
    beside = 0;
    if (!bench.dut.front.unit_rst[2]) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!refused_for_slot(lane)) continue;
        refused = 1;
        for (int other = 0; other < 4; other++) if (other != lane && completing(other)) beside = 1;
      end
    end
    if (refused) slot_waits++;
    if (beside) slot_beside_last++;
  end

  // VERDICT
  final begin
    string missing = "";
    $display("FIGURE reissue_held %0d", reissue_held);
    $display("FIGURE reissue_early %0d", reissue_early);
    $display("FIGURE reissue_takes %0d", reissue_takes);
    $display("FIGURE longest_hold %0d", longest_hold);
    $display("FIGURE slot_waits %0d", slot_waits);
    $display("FIGURE slot_beside_last %0d", slot_beside_last);
    if (reissue_early != 0) missing = $sformatf("%0d takes read an entry ahead of its queued writes", reissue_early);
    else if (test_name == "reissue_wait" && reissue_held == 0) missing = "the reissue unit never waited for a queued write";
    else if (test_name == "slot_wait" && slot_beside_last == 0) missing = "no lane waited for a slot beside a completing last point";
    if (missing != "") $display("DIRECTED FAIL: %s", missing);
    else $display("DIRECTED PASS");
  end

endmodule
