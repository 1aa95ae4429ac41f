// Frustum test of the queued patches and the verdict with its events.
module pcu_verdict #(
    parameter int SLOTS = 16,
    parameter int TAG_BITS = $clog2(SLOTS),
    parameter int FRUSTUM_LATENCY = 3
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                rst_next,    // reset after this edge
    input  logic                scan_en,
    input  logic [2:0]          enables,
    input  logic                issue_valid,
    input  logic [TAG_BITS-1:0] issue_slot,
    input  logic [SLOTS-1:0]    issue_select,
    output logic [SLOTS-1:0]    read_select,
    input  logic [127:0]        read_bound,
    input  logic                read_non_finite,
    input  logic [31:0]         issue_disp,
    output logic [TAG_BITS-1:0] verdict_slot,
    input  logic [5:0]          verdict_entry,
    input  logic [4:0]          verdict_count,
    input  logic [31:0]         verdict_disp,
    input  logic                verdict_disp_nan,
    input  logic                verdict_cone_cull,
    input  logic                verdict_zero_cull,
    input  logic [3:0]          verdict_age,
    input  logic                count_error,
    output logic                free_valid,
    output logic [TAG_BITS-1:0] free_slot,
    output logic                vd_valid,
    output logic [5:0]          vd_entry,
    output logic                vd_survive,
    output logic [4:0]          vd_count,
    output logic [255:0]        vd_info,
    output logic                ev_verdict,
    output logic                ev_survive,
    output logic [2:0]          ev_cull,
    output logic [3:0]          ev_latency
);

  // BOUND READ

  function automatic logic [15:0] from_key(input logic [15:0] key);
    return key[15] ? {1'b0, key[14:0]} : {1'b1, ~key[14:0]};
  endfunction

  logic [127:0] bound;

  assign read_select = issue_select;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      bound[16*index +: 16] = from_key(read_bound[16*index +: 16]);
    end
  end

  // FRUSTUM TEST

  logic                frustum_valid;
  logic [TAG_BITS-1:0] frustum_tag;
  logic                frustum_cull;

  pcu_frustum_test #(
      .TAG_BITS(TAG_BITS),
      .LATENCY (FRUSTUM_LATENCY)
  ) frustum (
      .clk      (clk),
      .rst      (rst),
      .rst_next (rst_next),
      .scan_en  (scan_en),
      .in_valid (issue_valid),
      .in_tag   (issue_slot),
      .in_bound (bound),
      .in_disp  (issue_disp),
      .out_valid(frustum_valid),
      .out_tag  (frustum_tag),
      .out_cull (frustum_cull)
  );

  // The bound travels beside the frustum pipeline for the info word.
  logic [128:0] carried;

  // frustum_valid follows the issue by FRUSTUM_LATENCY cycles, as the last
  // carry stage does, so the verdict gate takes its enable from the stage
  // before, registered.
  logic verdict_enable;

  if (FRUSTUM_LATENCY == 0) begin : g_direct
    assign carried = {read_non_finite, bound};
    assign verdict_enable = frustum_valid || rst;
  end else begin : g_carry
    logic [128:0]               stage [FRUSTUM_LATENCY];
    logic [FRUSTUM_LATENCY-1:0] stage_valid;

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid <= '0;
      end else begin
        stage_valid <= FRUSTUM_LATENCY'({stage_valid, issue_valid});
      end
    end

    for (genvar index = 0; index < FRUSTUM_LATENCY; index++) begin : g_stage
      logic         stage_clk;
      logic         stage_enable;
      logic [128:0] stage_d;
      logic [128:0] stage_q;

      // Later stages take their gate enable from a register loaded a cycle
      // ahead, as the frustum stages do.
      if (index == 0) begin : g_first
        assign stage_enable = issue_valid || rst;
        assign stage_d = {read_non_finite, bound};
      end else begin : g_next
        logic enable_q;
        logic ahead;

        if (index == 1) begin : g_second
          assign ahead = issue_valid;
        end else begin : g_later
          assign ahead = stage_valid[index-2];
        end

        always_ff @(posedge clk) begin
          enable_q <= rst_next || (!rst && ahead);
        end

        assign stage_enable = enable_q;
        assign stage_d = stage[index-1];
      end

      pcu_clock_gate gate (
          .clk        (clk),
          .enable     (stage_enable),
          .test_enable(scan_en),
          .gated_clk  (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        stage_q <= stage_d;
      end

      assign stage[index] = stage_q;
    end

    assign carried = stage[FRUSTUM_LATENCY-1];

    logic verdict_ahead;
    logic verdict_enable_q;

    if (FRUSTUM_LATENCY == 1) begin : g_short
      assign verdict_ahead = issue_valid;
    end else begin : g_long
      assign verdict_ahead = stage_valid[FRUSTUM_LATENCY-2];
    end

    always_ff @(posedge clk) begin
      verdict_enable_q <= rst_next || (!rst && verdict_ahead);
    end

    assign verdict_enable = verdict_enable_q;
  end

  // COMBINE

  logic [2:0] culled_by;
  logic       survive;
  logic [4:0] latency;

  assign verdict_slot = frustum_tag;
  assign culled_by = enables & {verdict_zero_cull, verdict_cone_cull, frustum_cull};
  assign survive = count_error || carried[128] || verdict_disp_nan || culled_by == 3'b000;
  assign latency = 5'(verdict_age) + 5'd1;

  assign free_valid = frustum_valid;
  assign free_slot = frustum_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      vd_valid <= 1'b0;
      ev_verdict <= 1'b0;
      ev_survive <= 1'b0;
      ev_cull <= '0;
    end else begin
      vd_valid <= frustum_valid;
      ev_verdict <= frustum_valid;
      ev_survive <= frustum_valid && survive;
      ev_cull <= (frustum_valid && !survive) ? culled_by : 3'b000;
    end
  end

  logic verdict_clk;

  pcu_clock_gate verdict_gate (
      .clk        (clk),
      .enable     (verdict_enable),
      .test_enable(scan_en),
      .gated_clk  (verdict_clk)
  );

  always_ff @(posedge verdict_clk) begin
    vd_entry <= verdict_entry;
    vd_survive <= survive;
    vd_count <= verdict_count;
    vd_info <= {93'd0, count_error, verdict_disp_nan, carried[128], verdict_disp, carried[127:0]};
    ev_latency <= latency[4] ? 4'd15 : latency[3:0];
  end

  // CHECKS
  // The interface bounds a verdict only while the count error status is clear.

  always_ff @(posedge clk) begin
    if (!rst && frustum_valid && !count_error) begin
      verdict_bound: assert (latency <= 5'd9);
    end
  end

endmodule
