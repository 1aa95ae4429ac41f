// Patch bound register file with four update ports and one verdict read port.
module pcu_accumulator #(
    parameter int SLOTS = 16
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,
    input  logic [3:0]         offered,          // lane offers a point, set whenever it hands one on
    input  logic [4*SLOTS-1:0] take_select,      // slot of that point, unless it is point 0
    input  logic [3:0]         fold,
    input  logic [3:0]         fold_first,
    input  logic [3:0]         fold_bypass,
    input  logic [4*SLOTS-1:0] fold_select,
    input  logic [511:0]       fold_bound,
    input  logic [3:0]         fold_non_finite,
    input  logic [SLOTS-1:0]   read_select,
    output logic [127:0]       read_bound,
    output logic               read_non_finite
);

  // Bound words are 128 bits of order keys (x_min, x_max, y_min, ... w_max
  // from bit 0) and the non-finite flag on top.

  // KEY ORDER

  // The compare is written as a tree of per-bit greater and equal terms,
  // four levels deep. Left to synthesis it came out as a ripple of 16
  // majority gates, which did not fit the loop.
  function automatic logic above(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] greater;
    logic [15:0] equal;
    greater = a & ~b;
    equal = ~(a ^ b);
    for (int span = 1; span < 16; span = span * 2) begin
      for (int low = 0; low < 16; low = low + 2 * span) begin
        greater[low] = greater[low+span] | (equal[low+span] & greater[low]);
        equal[low] = equal[low+span] & equal[low];
      end
    end
    return greater[0];
  endfunction

  // SLOT REGISTERS

  logic [128:0] bound [SLOTS];

  // LANE RESULTS

  // Each lane keeps its last result for one cycle before it reaches the
  // slot, and its next beat takes it from here. The slot itself is read a
  // cycle ahead, so the loop from this register through the compare and back
  // holds nothing but the compare.
  logic [128:0]     result [4];
  logic [3:0]       result_valid;
  logic [SLOTS-1:0] result_select [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [SLOTS-1:0] select;
    logic [SLOTS-1:0] early_select;
    logic [128:0]     stored;
    logic [128:0]     stored_q;
    logic [128:0]     operand;
    logic [128:0]     incoming;
    logic [128:0]     merged;
    logic             result_clk;

    assign select = fold_select[SLOTS*lane +: SLOTS];
    assign early_select = take_select[SLOTS*lane +: SLOTS];
    assign incoming = {fold_non_finite[lane], fold_bound[128*lane +: 128]};

    // EARLY READ

    // The slot may still wait for this lane's previous result, which is then
    // taken from the lane register instead.
    always_comb begin
      stored = '0;
      if (result_valid[lane] && (|(result_select[lane] & early_select))) begin
        stored = result[lane];
      end else begin
        for (int index = 0; index < SLOTS; index++) begin
          stored = stored | (bound[index] & {129{early_select[index]}});
        end
      end
    end

    logic read_clk;

    // The early read loads on every offered point, because the take is
    // decided too late for the gate. Only a taken point's read is used.
    pcu_clock_gate read_gate (
        .clk        (clk),
        .enable     (offered[lane] || rst),
        .test_enable(scan_en),
        .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
      stored_q <= stored;
    end

    assign operand = fold_bypass[lane] ? result[lane] : stored_q;

    // READ, COMPARE, MERGE

    always_comb begin
      for (int key = 0; key < 8; key++) begin
        logic [15:0] mine;
        logic [15:0] theirs;
        logic        keep_mine;
        mine = incoming[16*key +: 16];
        theirs = operand[16*key +: 16];
        keep_mine = (key % 2 == 0) ? above(theirs, mine) : above(mine, theirs);
        merged[16*key +: 16] = (fold_first[lane] || keep_mine) ? mine : theirs;
      end
      merged[128] = incoming[128] || (!fold_first[lane] && operand[128]);
    end

    pcu_clock_gate result_gate (
        .clk        (clk),
        .enable     (fold[lane] || rst),
        .test_enable(scan_en),
        .gated_clk  (result_clk)
    );

    logic [128:0]     result_q;
    logic [SLOTS-1:0] select_q;

    always_ff @(posedge result_clk) begin
      result_q <= merged;
      select_q <= select;
    end

    assign result[lane] = result_q;
    assign result_select[lane] = select_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        result_valid[lane] <= 1'b0;
      end else begin
        result_valid[lane] <= fold[lane];
      end
    end
  end

  // WRITE BACK

  // The four lanes never hold the same slot, so at most one lane writes
  // each slot.
  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic [3:0]   hit;
    logic [128:0] write_data;
    logic         slot_clk;

    always_comb begin
      write_data = '0;
      for (int lane = 0; lane < 4; lane++) begin
        hit[lane] = result_valid[lane] && result_select[lane][index];
        write_data = write_data | (result[lane] & {129{hit[lane]}});
      end
    end

    pcu_clock_gate slot_gate (
        .clk        (clk),
        .enable     ((|hit) || rst),
        .test_enable(scan_en),
        .gated_clk  (slot_clk)
    );

    logic [128:0] bound_q;

    always_ff @(posedge slot_clk) begin
      bound_q <= write_data;
    end

    assign bound[index] = bound_q;
  end

  // VERDICT READ

  // A bound finished on the previous beat is still in its lane register.
  logic [128:0] slot_read;
  logic [128:0] lane_read;
  logic         forward;

  always_comb begin
    slot_read = '0;
    lane_read = '0;
    forward = 1'b0;
    for (int index = 0; index < SLOTS; index++) begin
      slot_read = slot_read | (bound[index] & {129{read_select[index]}});
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (result_valid[lane] && (|(result_select[lane] & read_select))) begin
        forward = 1'b1;
        lane_read = lane_read | result[lane];
      end
    end
  end

  assign read_bound = forward ? lane_read[127:0] : slot_read[127:0];
  assign read_non_finite = forward ? lane_read[128] : slot_read[128];

endmodule
