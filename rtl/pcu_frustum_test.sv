// Frustum test of a BF16 bound widened by the effective displacement.
module pcu_frustum_test #(
    parameter int TAG_BITS = 4,
    parameter int LATENCY = 3
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                rst_next,   // reset after this edge
    input  logic                scan_en,
    input  logic                in_valid,
    input  logic [TAG_BITS-1:0] in_tag,
    input  logic [127:0]        in_bound,
    input  logic [31:0]         in_disp,
    output logic                out_valid,
    output logic [TAG_BITS-1:0] out_tag,
    output logic                out_cull
);

  // Two stages read the exponents, then shift, sum, round and compare. Three
  // give the rounding and the compare a stage of their own.
  localparam bit SPLIT = LATENCY == 3;
  localparam int STAGES = LATENCY;

  // STAGE VALIDS AND CLOCK GATES
  logic [STAGES:0] valid;
  logic [STAGES:1] stage_clk;

  assign valid[0] = in_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[STAGES:1] <= '0;
    end else begin
      valid[STAGES:1] <= valid[STAGES-1:0];
    end
  end

  // From stage 2 on, each gate enable is a register of its own, loaded a
  // cycle ahead of the valid that it follows. The gate's clock pin comes
  // well before its flops', so the enable cannot wait on the reset tree or
  // on a valid's fan-out.
  logic [STAGES:2] stage_enable;

  always_ff @(posedge clk) begin
    stage_enable <= {(STAGES-1){rst_next}} | ({(STAGES-1){!rst}} & valid[STAGES-2:0]);
  end

  for (genvar s = 1; s <= STAGES; s++) begin : g_gate
    logic enable;

    if (s == 1) begin : g_first
      assign enable = valid[0] | rst;
    end else begin : g_next
      assign enable = stage_enable[s];
    end

    pcu_clock_gate gate (
        .clk        (clk),
        .enable     (enable),
        .test_enable(scan_en),
        .gated_clk  (stage_clk[s])
    );
  end

  // STAGE 1 EXPONENTS AND NEAR DIFFERENCES
  // Bounds 0 to 7 are x_min, x_max, y_min, y_max, z_min, z_max, w_min and
  // w_max. No condition reads w_min, so it is not widened.
  // This stage also holds the slot read, so the far-path shift and the
  // leading-zero count of the adders wait for stage 2.

  logic                   disp_infinite;
  logic [7:0]             special;      // the result is an infinity or NaN
  logic [7:0]             special_sign;
  logic [7:0]             special_nan;
  logic [7:0]             subtract;
  logic [7:0]             near_path;
  logic [7:0]             big_sign;
  logic [7:0][7:0]        big_exponent;
  logic [7:0][23:0]       far_big;
  logic [7:0][23:0]       small_value;
  logic [7:0][4:0]        far_shift;
  logic [7:0]             near_sign;
  logic [7:0][24:0]       near_difference;

  assign disp_infinite = in_disp[30:23] == 8'hFF;

  for (genvar b = 0; b < 8; b++) begin : g_align
    if (b != 6) begin : g_used
      localparam bit MAXIMUM = b % 2 == 1;

      logic [15:0] bound;
      logic        bound_special;

      assign bound = in_bound[16*b +: 16];
      assign bound_special = bound[14:7] == 8'hFF;

      // Minima move down by d' and maxima up, so d' is subtracted from a minimum.
      pcu_fp_add_align align (
          .a_sign            (bound[15]),
          .a_exponent        (bound[14:7]),
          .a_significand     ({bound[14:7] != 8'd0, bound[6:0], 16'd0}),
          .a_increment       (1'b0),
          .b_sign            (!MAXIMUM),
          .b_exponent        (in_disp[30:23]),
          .b_significand     ({in_disp[30:23] != 8'd0, in_disp[22:0]}),
          .b_increment       (1'b0),
          .effective_subtract(subtract[b]),
          .near_path         (near_path[b]),
          .big_sign          (big_sign[b]),
          .big_exponent      (big_exponent[b]),
          .far_big           (far_big[b]),
          .far_small         (),
          .far_small_value   (small_value[b]),
          .far_shift         (far_shift[b]),
          .near_sign         (near_sign[b]),
          .near_difference   (near_difference[b]),
          .near_leading      (),
          .overflow          ()
      );

      // An infinite bound or d' takes the place of the sum, and infinities
      // of opposite signs give NaN.
      assign special[b] = bound_special | disp_infinite;
      assign special_sign[b] = bound_special ? bound[15] : !MAXIMUM;
      assign special_nan[b] = bound_special & ((bound[6:0] != 7'd0) | (disp_infinite & (bound[15] == MAXIMUM)));
    end else begin : g_unused
      assign special[b] = 1'b0;
      assign special_sign[b] = 1'b0;
      assign special_nan[b] = 1'b0;
      assign subtract[b] = 1'b0;
      assign near_path[b] = 1'b0;
      assign big_sign[b] = 1'b0;
      assign big_exponent[b] = 8'd0;
      assign far_big[b] = 24'd0;
      assign small_value[b] = 24'd0;
      assign far_shift[b] = 5'd0;
      assign near_sign[b] = 1'b0;
      assign near_difference[b] = 25'd0;
    end
  end

  // STAGE 1 REGISTERS
  logic [TAG_BITS-1:0]    s1_tag;
  logic [7:0]             s1_special;
  logic [7:0]             s1_special_sign;
  logic [7:0]             s1_special_nan;
  logic [7:0]             s1_subtract;
  logic [7:0]             s1_near_path;
  logic [7:0]             s1_big_sign;
  logic [7:0][7:0]        s1_big_exponent;
  logic [7:0][23:0]       s1_far_big;
  logic [7:0][23:0]       s1_small_value;
  logic [7:0][4:0]        s1_far_shift;
  logic [7:0]             s1_near_sign;
  logic [7:0][24:0]       s1_near_difference;

  always_ff @(posedge stage_clk[1]) begin
    s1_tag <= in_tag;
    s1_special <= special;
    s1_special_sign <= special_sign;
    s1_special_nan <= special_nan;
    s1_subtract <= subtract;
    s1_near_path <= near_path;
    s1_big_sign <= big_sign;
    s1_big_exponent <= big_exponent;
    s1_far_big <= far_big;
    s1_small_value <= small_value;
    s1_far_shift <= far_shift;
    s1_near_sign <= near_sign;
    s1_near_difference <= near_difference;
  end

  // STAGE 2 SHIFTS AND SUMS

  logic [7:0]             sum_sign;
  logic [7:0][7:0]        sum_exponent;
  logic [7:0][22:0]       sum_fraction;      // the hidden bit is not needed again
  logic [7:0]             sum_inexact;
  logic [7:0]             sum_zero;
  logic [7:0]             sum_tiny;
  logic [7:0]             sum_huge;

  for (genvar b = 0; b < 8; b++) begin : g_sum
    if (b != 6) begin : g_used
      logic [25:0] small_frame;
      logic        lost;
      logic [25:0] far_small;
      logic [4:0]  near_leading;
      logic [23:0] significand;

      // Bits shifted out are ORed into the lowest place, as in pcu_fp_add_align.
      assign small_frame = {s1_small_value[b], 2'b00};
      assign lost = |(small_frame & ~(26'h3FF_FFFF << s1_far_shift[b]));
      assign far_small = (small_frame >> s1_far_shift[b]) | {25'd0, lost};

      pcu_fp_leading_zeros near_zeros (
          .value(s1_near_difference[b]),
          .count(near_leading)
      );

      pcu_fp_add_normalize normalize (
          .effective_subtract(s1_subtract[b]),
          .near_path         (s1_near_path[b]),
          .big_sign          (s1_big_sign[b]),
          .big_exponent      (s1_big_exponent[b]),
          .far_big           (s1_far_big[b]),
          .far_small         (far_small),
          .near_sign         (s1_near_sign[b]),
          .near_difference   (s1_near_difference[b]),
          .near_leading      (near_leading),
          .result_sign       (sum_sign[b]),
          .result_exponent   (sum_exponent[b]),
          .result_significand(significand),
          .result_inexact    (sum_inexact[b]),
          .result_zero       (sum_zero[b]),
          .result_tiny       (sum_tiny[b]),
          .result_huge       (sum_huge[b])
      );

      assign sum_fraction[b] = significand[22:0];
    end else begin : g_unused
      assign sum_sign[b] = 1'b0;
      assign sum_exponent[b] = 8'd0;
      assign sum_fraction[b] = 23'd0;
      assign sum_inexact[b] = 1'b0;
      assign sum_zero[b] = 1'b0;
      assign sum_tiny[b] = 1'b0;
      assign sum_huge[b] = 1'b0;
    end
  end

  logic [7:0]             late_sign;
  logic [7:0][7:0]        late_exponent;
  logic [7:0][22:0]       late_fraction;
  logic [7:0]             late_inexact;
  logic [7:0]             late_zero;
  logic [7:0]             late_tiny;
  logic [7:0]             late_huge;
  logic [7:0]             late_special;
  logic [7:0]             late_special_sign;
  logic [7:0]             late_special_nan;
  logic [TAG_BITS-1:0]    late_tag;

  if (SPLIT) begin : g_round_cut
    always_ff @(posedge stage_clk[2]) begin
      late_sign <= sum_sign;
      late_exponent <= sum_exponent;
      late_fraction <= sum_fraction;
      late_inexact <= sum_inexact;
      late_zero <= sum_zero;
      late_tiny <= sum_tiny;
      late_huge <= sum_huge;
      late_special <= s1_special;
      late_special_sign <= s1_special_sign;
      late_special_nan <= s1_special_nan;
      late_tag <= s1_tag;
    end
  end else begin : g_round_direct
    assign late_sign = sum_sign;
    assign late_exponent = sum_exponent;
    assign late_fraction = sum_fraction;
    assign late_inexact = sum_inexact;
    assign late_zero = sum_zero;
    assign late_tiny = sum_tiny;
    assign late_huge = sum_huge;
    assign late_special = s1_special;
    assign late_special_sign = s1_special_sign;
    assign late_special_nan = s1_special_nan;
    assign late_tag = s1_tag;
  end

  // ROUNDING

  logic [7:0]             wide_late_sign;
  logic [7:0][30:0]       wide_late_magnitude;
  logic [7:0]             wide_late_increment;
  logic [7:0]             wide_late_nan;

  for (genvar b = 0; b < 8; b++) begin : g_round
    if (b != 6) begin : g_used
      localparam bit MAXIMUM = b % 2 == 1;

      logic        rounded_sign;
      logic [7:0]  rounded_exponent;
      logic [23:0] rounded_significand;
      logic        rounded_increment;
      logic        rounded_infinite;

      pcu_fp_round round (
          .sign              (late_sign[b]),
          .exponent          (late_exponent[b]),
          .significand       ({1'b1, late_fraction[b]}),
          .inexact           (late_inexact[b]),
          .zero              (late_zero[b]),
          .tiny              (late_tiny[b]),
          .huge              (late_huge[b]),
          .round_up          (MAXIMUM),
          .result_sign       (rounded_sign),
          .result_exponent   (rounded_exponent),
          .result_significand(rounded_significand),
          .result_increment  (rounded_increment),
          .result_infinite   (rounded_infinite)
      );

      // A pending increment on the largest normal already reads as infinity.
      logic        result_sign;
      logic [30:0] result_magnitude;
      logic        result_increment;

      always_comb begin
        if (late_special[b] | rounded_infinite) begin
          result_sign = late_special[b] ? late_special_sign[b] : rounded_sign;
          result_magnitude = 31'h7F80_0000;
          result_increment = 1'b0;
        end else begin
          result_sign = rounded_sign;
          result_magnitude = {rounded_exponent, rounded_significand[22:0]};
          result_increment = rounded_increment;
        end
      end

      assign wide_late_sign[b] = result_sign;
      assign wide_late_magnitude[b] = result_magnitude;
      assign wide_late_increment[b] = result_increment;
      assign wide_late_nan[b] = late_special_nan[b];
    end else begin : g_unused
      assign wide_late_sign[b] = 1'b0;
      assign wide_late_magnitude[b] = 31'd0;
      assign wide_late_increment[b] = 1'b0;
      assign wide_late_nan[b] = 1'b0;
    end
  end

  // CLIP PLANES
  // x_min > w_max, -w_max > x_max and the same for y and z, then z_max < 0.
  logic [5:0] outside;

  for (genvar axis = 0; axis < 3; axis++) begin : g_plane
    pcu_fp_above low_plane (
        .a_sign     (wide_late_sign[2*axis]),
        .a_magnitude(wide_late_magnitude[2*axis]),
        .a_increment(wide_late_increment[2*axis]),
        .a_nan      (wide_late_nan[2*axis]),
        .b_sign     (wide_late_sign[7]),
        .b_magnitude(wide_late_magnitude[7]),
        .b_increment(wide_late_increment[7]),
        .b_nan      (wide_late_nan[7]),
        .above      (outside[2*axis])
    );

    if (axis < 2) begin : g_high
      pcu_fp_above high_plane (
          .a_sign     (!wide_late_sign[7]),
          .a_magnitude(wide_late_magnitude[7]),
          .a_increment(wide_late_increment[7]),
          .a_nan      (wide_late_nan[7]),
          .b_sign     (wide_late_sign[2*axis+1]),
          .b_magnitude(wide_late_magnitude[2*axis+1]),
          .b_increment(wide_late_increment[2*axis+1]),
          .b_nan      (wide_late_nan[2*axis+1]),
          .above      (outside[2*axis+1])
      );
    end
  end

  assign outside[5] = wide_late_sign[5] & ((wide_late_magnitude[5] != 31'd0) | wide_late_increment[5]) & !wide_late_nan[5];

  // OUTPUT REGISTERS
  always_ff @(posedge stage_clk[STAGES]) begin
    out_tag <= late_tag;
    out_cull <= |outside;
  end

  assign out_valid = valid[STAGES];

  // CHECKS

  always_ff @(posedge clk) begin
    if (!rst) begin
      a_latency: assert (LATENCY == 2 || LATENCY == 3);
    end
  end

endmodule
