// One point lane: outward BF16 rounding, patch tracking and point pairing.
module pcu_bound_lane #(
    parameter int LANE = 0,
    parameter int SLOTS = 16,
    parameter int TAG_BITS = $clog2(SLOTS)
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                rst_next,         // reset after this edge
    input  logic                scan_en,
    input  logic                in_valid,
    input  logic                in_gate_valid,    // copy of in_valid for the clock gates
    input  logic [127:0]        in_data,
    input  logic [127:0]        in_sent_data,     // point taken on the last edge
    input  logic                in_last,
    input  logic [3:0]          in_beat,
    input  logic [3:0]          in_age,
    input  logic                in_start_hold,
    output logic                take,
    output logic                start_request,
    input  logic                start_grant,
    input  logic [TAG_BITS-1:0] start_slot,
    input  logic [6:0]          start_patch,
    output logic                pw_valid,
    input  logic                pw_ready,
    output logic [5:0]          pw_sent_entry,    // pair word of the last edge's handshake
    output logic [2:0]          pw_sent_pair,
    output logic [2:0]          pw_sent_rot,
    output logic [255:0]        pw_sent_data,
    output logic                active,           // inside a patch
    output logic [6:0]          patch,
    output logic [4:0]          index,            // points of the patch handed on so far, held at 17
    output logic [SLOTS-1:0]    read_select,      // slot of a continuing patch
    output logic                fold,             // accumulator update stage
    output logic                fold_first,
    output logic                fold_bypass,
    output logic [SLOTS-1:0]    fold_select,
    output logic [127:0]        fold_bound,
    output logic                fold_non_finite,
    output logic                event_valid,      // last point of a patch
    output logic [TAG_BITS-1:0] event_slot,
    output logic [6:0]          event_patch,
    output logic [4:0]          event_count,
    output logic [3:0]          event_age,
    output logic                overflow          // a 17th point was dropped
);

  // BF16 BOUNDS

  // Returns {maximum, minimum} as BF16 encodings.
  function automatic logic [31:0] outward(input logic [31:0] x);
    logic        sign;
    logic [7:0]  exponent;
    logic [15:0] high;
    logic [15:0] away;
    sign = x[31];
    exponent = x[30:23];
    high = x[31:16];
    away = high + 16'd1;
    if (exponent == 8'hFF) begin
      return (x[22:0] != 0) ? {16'h7FC0, 16'h7FC0} : {high, high};
    end
    if (exponent == 8'h00) begin
      if (x[22:0] == 0) begin
        return {high, high};
      end
      return sign ? {16'h8000, 16'h8080} : {16'h0080, 16'h0000};
    end
    if (x[15:0] == 0) begin
      return {high, high};
    end
    return sign ? {high, away} : {away, high};
  endfunction

  // The accumulator keeps each bound as an unsigned key of the total order
  // of encodings, so the fold needs no sign handling.
  function automatic logic [15:0] order_key(input logic [15:0] bits);
    return {!bits[15], bits[14:0] ^ {15{bits[15]}}};
  endfunction

  logic [127:0] keys;
  logic         non_finite;

  always_comb begin
    non_finite = 1'b0;
    for (int axis = 0; axis < 4; axis++) begin
      logic [31:0] coordinate;
      logic [31:0] bounds;
      coordinate = in_data[32*axis +: 32];
      bounds = outward(coordinate);
      keys[32*axis +: 16] = order_key(bounds[15:0]);
      keys[32*axis+16 +: 16] = order_key(bounds[31:16]);
      non_finite = non_finite || coordinate[30:23] == 8'hFF;
    end
  end

  // PATCH STATE

  logic [TAG_BITS-1:0] slot;
  logic [SLOTS-1:0]    slot_select;
  logic [2:0]          rotation;
  logic [127:0]        pair;

  logic                start;
  logic                granted;
  logic [4:0]          point;
  logic                drop;
  logic                odd;
  logic                emit;
  logic [TAG_BITS-1:0] point_slot;
  logic [6:0]          point_patch;
  logic [2:0]          point_rotation;
  logic [4:0]          half_beat;

  assign start = in_valid && !active;
  assign start_request = start && !in_start_hold;
  assign granted = in_valid && (!start || start_grant);
  assign point = start ? 5'd0 : index;
  assign drop = point[4];
  assign odd = point[0];
  assign emit = !drop && (odd || in_last);
  assign point_slot = start ? start_slot : slot;
  assign point_patch = start ? start_patch : patch;
  assign half_beat = ({1'b0, in_beat} + 5'd1) >> 1;
  assign point_rotation = start ? 3'(half_beat + 5'(2 * LANE)) : rotation;

  // A point 0 that is also a last point never waits for the write queue.
  // Such a patch has a count error, so its point data is undefined anyway.
  assign take = granted && (start || !emit || pw_ready);

  // PAIR WRITE

  // The store registers the handshake and takes the word on the next cycle.
  // Its fields are then in the update stage, the point is still in its
  // input entry and the pair register has not moved, because it loads a
  // cycle after an even point, which sends no word.
  logic       sent_odd;

  assign pw_valid = granted && emit && (!start || pw_ready);
  assign pw_sent_entry = event_patch[5:0];
  assign pw_sent_data = sent_odd ? {in_sent_data, pair} : {128'd0, in_sent_data};

  // The take waits on the slot allocation, which is too late for a gate
  // enable. The pair register therefore loads a cycle after the take of an
  // even point, from a registered enable that also holds the reset term, and
  // takes the point from its input entry, where it still is.
  logic pair_clk;
  logic pair_load;

  always_ff @(posedge clk) begin
    pair_load <= rst_next || (!rst && take && !odd && !in_last && !drop);
  end

  pcu_clock_gate pair_gate (
      .clk        (clk),
      .enable     (pair_load),
      .test_enable(scan_en),
      .gated_clk  (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair <= in_sent_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      index <= '0;
    end else if (take) begin
      active <= !in_last;
      index <= in_last ? 5'd0 : (point == 5'd17 ? 5'd17 : point + 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (take && start) begin
      slot <= start_slot;
      slot_select <= SLOTS'(1) << start_slot;
      patch <= start_patch;
      rotation <= point_rotation;
    end
  end

  assign read_select = slot_select;

  // UPDATE STAGE REGISTER

  // The stage loads on every offered point, taken or not. Its contents are
  // used only under fold and event_valid, which follow the exact take.
  logic stage_clk;

  pcu_clock_gate stage_gate (
      .clk        (clk),
      .enable     (in_gate_valid || rst),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    fold_first <= start;
    fold_bypass <= fold && !start;
    fold_select <= SLOTS'(1) << point_slot;
    fold_bound <= keys;
    fold_non_finite <= non_finite;
    event_slot <= point_slot;
    event_patch <= point_patch;
    event_count <= point + 5'd1;
    event_age <= in_age == 4'd15 ? 4'd15 : in_age + 4'd1;
    sent_odd <= odd;
    pw_sent_pair <= point[3:1];
    pw_sent_rot <= point_rotation;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fold <= 1'b0;
      event_valid <= 1'b0;
      overflow <= 1'b0;
    end else begin
      fold <= take && !drop;
      event_valid <= take && in_last;
      overflow <= take && point == 5'd16;
    end
  end

endmodule
