// Back-face cone test, zero-factor rule and effective displacement of one header per cycle.
module pcu_cone_test #(
    parameter int TAG_BITS = 4,
    parameter int LATENCY = 8,
    parameter bit EARLY_INPUTS = 1'b0   // stage 1 takes in_may_be_valid and in_cutoff
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                rst_next,   // reset after this edge
    input  logic                scan_en,
    input  logic                in_valid,
    input  logic                in_may_be_valid, // registered, set whenever in_valid is
    input  logic [TAG_BITS-1:0] in_tag,
    input  logic [511:0]        in_header,
    input  logic [31:0]         in_cutoff,       // in_header[383:352] from a flop
    input  logic [31:0]         eye_x,
    input  logic [31:0]         eye_y,
    input  logic [31:0]         eye_z,
    output logic                out_valid,
    output logic [TAG_BITS-1:0] out_tag,
    output logic                out_cone_cull,
    output logic                out_zero_cull,
    output logic [31:0]         out_disp,
    output logic                out_disp_nan
);

  // Two stages each for the differences, the products, the sums and the
  // final compare. Fewer put one of these whole into a stage of about 1.5 ns.
  localparam int STAGES = 8;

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

  // Each gate enable is a register of its own. From stage 2 on it is loaded
  // a cycle ahead of the valid that it follows. The gate's clock pin comes
  // well before its flops', so the enable cannot wait on the reset tree or
  // on a valid's fan-out. With EARLY_INPUTS, stage 1 is clocked by a
  // registered superset of in_valid, because in_valid is decided late and
  // far away. Its flops then load on cycles without a header, and the stage 1
  // valid marks those.
  logic [STAGES:2] stage_enable;

  always_ff @(posedge clk) begin
    stage_enable <= {(STAGES-1){rst_next}} | ({(STAGES-1){!rst}} & valid[STAGES-2:0]);
  end

  for (genvar s = 1; s <= STAGES; s++) begin : g_gate
    logic enable;

    if (s == 1) begin : g_first
      assign enable = EARLY_INPUTS ? in_may_be_valid : (valid[0] | rst);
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

  // STAGE 1 CLASSIFY, ALIGN AND SQUARE THE CUTOFF

  logic [2:0][31:0] apex;
  logic [2:0][31:0] eye;
  logic [2:0][31:0] axis;
  logic [31:0]      cutoff;
  logic [31:0]      displacement;
  logic [3:0]       edge_bad;
  logic             inputs_bad;
  logic             zero_cull;
  logic [31:0]      disp;
  logic             disp_nan;

  assign eye[0] = eye_x;
  assign eye[1] = eye_y;
  assign eye[2] = eye_z;
  assign cutoff = EARLY_INPUTS ? in_cutoff : in_header[383:352];
  assign displacement = in_header[511:480];

  for (genvar i = 0; i < 3; i++) begin : g_fields
    assign axis[i] = in_header[256+32*i +: 32];
    assign apex[i] = in_header[384+32*i +: 32];
  end

  // Zero or normal is the only class the arithmetic takes.
  function automatic logic unusable(input logic [31:0] bits);
    return (bits[30:23] == 8'hFF) | ((bits[30:23] == 8'h00) & (bits[22:0] != 23'd0));
  endfunction

  function automatic logic is_nan(input logic [31:0] bits);
    return (bits[30:23] == 8'hFF) & (bits[22:0] != 23'd0);
  endfunction

  assign inputs_bad = unusable(apex[0]) | unusable(apex[1]) | unusable(apex[2])
                    | unusable(eye[0]) | unusable(eye[1]) | unusable(eye[2])
                    | unusable(axis[0]) | unusable(axis[1]) | unusable(axis[2])
                    | unusable(cutoff);

  // ZERO-FACTOR RULE
  // An edge factor culls when it is NaN, carries a sign bit or is +0.
  for (genvar j = 0; j < 4; j++) begin : g_edge
    logic [31:0] factor;
    assign factor = in_header[64+32*j +: 32];
    assign edge_bad[j] = is_nan(factor) | factor[31] | (factor[30:0] == 31'd0);
  end

  assign zero_cull = edge_bad[0] | edge_bad[1] | edge_bad[2] | (in_header[40] & edge_bad[3]);

  // EFFECTIVE DISPLACEMENT
  always_comb begin
    disp_nan = is_nan(displacement);
    if (disp_nan | displacement[31] | (displacement[30:0] == 31'd0)) begin
      disp = 32'd0;
    end else if (displacement[30:23] == 8'h00) begin
      disp = 32'h0080_0000;
    end else begin
      disp = displacement;
    end
  end

  // APEX MINUS EYE
  logic [2:0]       align_subtract;
  logic [2:0]       align_near;
  logic [2:0]       align_big_sign;
  logic [2:0][7:0]  align_big_exponent;
  logic [2:0][23:0] align_far_big;
  logic [2:0][25:0] align_far_small;
  logic [2:0]       align_near_sign;
  logic [2:0][24:0] align_near_difference;
  logic [2:0][4:0]  align_near_leading;

  for (genvar i = 0; i < 3; i++) begin : g_align
    pcu_fp_add_align align (
        .a_sign            (apex[i][31]),
        .a_exponent        (apex[i][30:23]),
        .a_significand     ({apex[i][30:23] != 8'd0, apex[i][22:0]}),
        .a_increment       (1'b0),
        .b_sign            (!eye[i][31]),
        .b_exponent        (eye[i][30:23]),
        .b_significand     ({eye[i][30:23] != 8'd0, eye[i][22:0]}),
        .b_increment       (1'b0),
        .effective_subtract(align_subtract[i]),
        .near_path         (align_near[i]),
        .big_sign          (align_big_sign[i]),
        .big_exponent      (align_big_exponent[i]),
        .far_big           (align_far_big[i]),
        .far_small         (align_far_small[i]),
        .far_small_value   (),
        .far_shift         (),
        .near_sign         (align_near_sign[i]),
        .near_difference   (align_near_difference[i]),
        .near_leading      (align_near_leading[i]),
        .overflow          ()
    );
  end

  // CUTOFF SQUARE
  logic [48:0] cutoff_sum;
  logic [48:0] cutoff_carry;

  pcu_fp_product_tree #(
      .SQUARE(1'b1)
  ) cutoff_tree (
      .x          ({cutoff[30:23] != 8'd0, cutoff[22:0]}),
      .x_increment(1'b0),
      .y          (24'd0),
      .sum        (cutoff_sum),
      .carry      (cutoff_carry)
  );

  // STAGE 1 REGISTERS
  logic [TAG_BITS-1:0] s1_tag;
  logic                s1_bad;
  logic                s1_zero_cull;
  logic [31:0]         s1_disp;
  logic                s1_disp_nan;
  logic [2:0][31:0]    s1_axis;
  logic [2:0]          s1_subtract;
  logic [2:0]          s1_near;
  logic [2:0]          s1_big_sign;
  logic [2:0][7:0]     s1_big_exponent;
  logic [2:0][23:0]    s1_far_big;
  logic [2:0][25:0]    s1_far_small;
  logic [2:0]          s1_near_sign;
  logic [2:0][24:0]    s1_near_difference;
  logic [2:0][4:0]     s1_near_leading;
  logic                s1_cutoff_negative;   // c < 0, so RD products and the second rule
  logic                s1_cutoff_zero;
  logic [7:0]          s1_cutoff_exponent;
  logic [48:0]         s1_cutoff_sum;
  logic [48:0]         s1_cutoff_carry;

  always_ff @(posedge stage_clk[1]) begin
    s1_tag <= in_tag;
    s1_bad <= inputs_bad;
    s1_zero_cull <= zero_cull;
    s1_disp <= disp;
    s1_disp_nan <= disp_nan;
    s1_axis <= axis;
    s1_subtract <= align_subtract;
    s1_near <= align_near;
    s1_big_sign <= align_big_sign;
    s1_big_exponent <= align_big_exponent;
    s1_far_big <= align_far_big;
    s1_far_small <= align_far_small;
    s1_near_sign <= align_near_sign;
    s1_near_difference <= align_near_difference;
    s1_near_leading <= align_near_leading;
    s1_cutoff_negative <= cutoff[31] & (cutoff[30:23] != 8'd0);
    s1_cutoff_zero <= cutoff[30:23] == 8'd0;
    s1_cutoff_exponent <= cutoff[30:23];
    s1_cutoff_sum <= cutoff_sum;
    s1_cutoff_carry <= cutoff_carry;
  end

  // STAGE 2 DIFFERENCES, FACTORS AND Q

  logic [2:0]       difference_sign;
  logic [2:0][7:0]  difference_exponent;
  logic [2:0][23:0] difference_significand;
  logic [2:0]       difference_inexact;
  logic [2:0]       difference_zero;
  logic [2:0]       difference_tiny;
  logic [2:0]       difference_huge;
  logic [2:0]       difference_infinite;

  // Factors u (against the axis) and m (for |v|^2)
  logic [2:0]       u_sign;
  logic [2:0][7:0]  u_exponent;
  logic [2:0][23:0] u_significand;
  logic [2:0]       u_increment;
  logic [2:0][7:0]  m_exponent;
  logic [2:0][23:0] m_significand;
  logic [2:0]       m_increment;

  for (genvar i = 0; i < 3; i++) begin : g_difference
    pcu_fp_add_normalize normalize (
        .effective_subtract(s1_subtract[i]),
        .near_path         (s1_near[i]),
        .big_sign          (s1_big_sign[i]),
        .big_exponent      (s1_big_exponent[i]),
        .far_big           (s1_far_big[i]),
        .far_small         (s1_far_small[i]),
        .near_sign         (s1_near_sign[i]),
        .near_difference   (s1_near_difference[i]),
        .near_leading      (s1_near_leading[i]),
        .result_sign       (difference_sign[i]),
        .result_exponent   (difference_exponent[i]),
        .result_significand(difference_significand[i]),
        .result_inexact    (difference_inexact[i]),
        .result_zero       (difference_zero[i]),
        .result_tiny       (difference_tiny[i]),
        .result_huge       (difference_huge[i])
    );

    // lo or hi is infinite when the difference passes the largest normal.
    assign difference_infinite[i] = difference_huge[i]
        | ((difference_exponent[i] == 8'd254) & (&difference_significand[i]) & difference_inexact[i]);

    // u is the bound away from zero exactly when u n is negative.
    logic toward_axis;
    assign toward_axis = difference_sign[i] ^ s1_axis[i][31];

    always_comb begin
      u_sign[i] = difference_sign[i];
      u_exponent[i] = difference_exponent[i];
      u_significand[i] = difference_significand[i];
      u_increment[i] = difference_inexact[i] & toward_axis;
      if (difference_zero[i] | (difference_tiny[i] & !toward_axis)) begin
        u_significand[i] = 24'd0;
        u_increment[i] = 1'b0;
      end else if (difference_tiny[i]) begin
        u_exponent[i] = 8'd1;
        u_significand[i] = 24'h800000;
        u_increment[i] = 1'b0;
      end
    end

    // m is the larger magnitude for c >= 0 and the smaller for c < 0.
    always_comb begin
      m_exponent[i] = difference_exponent[i];
      m_significand[i] = difference_significand[i];
      m_increment[i] = difference_inexact[i] & !s1_cutoff_negative;
      if (difference_zero[i] | (difference_tiny[i] & s1_cutoff_negative)) begin
        m_significand[i] = 24'd0;
        m_increment[i] = 1'b0;
      end else if (difference_tiny[i]) begin
        m_exponent[i] = 8'd1;
        m_significand[i] = 24'h800000;
        m_increment[i] = 1'b0;
      end
    end
  end

  logic [7:0]  q_exponent;
  logic [23:0] q_significand;
  logic        q_increment;
  logic        q_infinite;

  pcu_fp_product_round cutoff_round (
      .sum               (s1_cutoff_sum),
      .carry             (s1_cutoff_carry),
      .exponent          ($signed({2'b00, s1_cutoff_exponent}) + $signed({2'b00, s1_cutoff_exponent})
                          - 10'sd127),
      .sign              (1'b0),
      .zero              (s1_cutoff_zero),
      .round_up          (!s1_cutoff_negative),
      .result_sign       (),
      .result_exponent   (q_exponent),
      .result_significand(q_significand),
      .result_increment  (q_increment),
      .result_infinite   (q_infinite)
  );

  // STAGE 2 REGISTERS
  // The overflow flags are kept apart and joined in stage 3, because the OR
  // behind the normalize step was the longest path of this stage.
  logic [TAG_BITS-1:0] s2_tag;
  logic                s2_bad;
  logic [2:0]          s2_difference_infinite;
  logic                s2_q_infinite;
  logic                s2_zero_cull;
  logic [31:0]         s2_disp;
  logic                s2_disp_nan;
  logic                s2_cutoff_negative;
  logic [2:0]          s2_u_sign;
  logic [2:0][7:0]     s2_u_exponent;
  logic [2:0][23:0]    s2_u_significand;
  logic [2:0]          s2_u_increment;
  logic [2:0][31:0]    s2_axis;
  logic [2:0][7:0]     s2_m_exponent;
  logic [2:0][23:0]    s2_m_significand;
  logic [2:0]          s2_m_increment;
  logic [7:0]          s2_q_exponent;
  logic [23:0]         s2_q_significand;
  logic                s2_q_increment;

  always_ff @(posedge stage_clk[2]) begin
    s2_tag <= s1_tag;
    s2_bad <= s1_bad;
    s2_difference_infinite <= difference_infinite;
    s2_q_infinite <= q_infinite;
    s2_zero_cull <= s1_zero_cull;
    s2_disp <= s1_disp;
    s2_disp_nan <= s1_disp_nan;
    s2_cutoff_negative <= s1_cutoff_negative;
    s2_u_sign <= u_sign;
    s2_u_exponent <= u_exponent;
    s2_u_significand <= u_significand;
    s2_u_increment <= u_increment;
    s2_axis <= s1_axis;
    s2_m_exponent <= m_exponent;
    s2_m_significand <= m_significand;
    s2_m_increment <= m_increment;
    s2_q_exponent <= q_exponent;
    s2_q_significand <= q_significand;
    s2_q_increment <= q_increment;
  end

  // STAGE 3 PRODUCT TREES

  logic [2:0][48:0] p_sum;
  logic [2:0][48:0] p_carry;
  logic [2:0][9:0]  p_exponent;
  logic [2:0]       p_sign;
  logic [2:0]       p_zero;
  logic [2:0][48:0] s_sum;
  logic [2:0][48:0] s_carry;
  logic [2:0][9:0]  s_exponent;
  logic [2:0]       s_zero;

  for (genvar i = 0; i < 3; i++) begin : g_tree
    pcu_fp_product_tree #(
        .SQUARE(1'b0)
    ) u_tree (
        .x          (s2_u_significand[i]),
        .x_increment(s2_u_increment[i]),
        .y          ({s2_axis[i][30:23] != 8'd0, s2_axis[i][22:0]}),
        .sum        (p_sum[i]),
        .carry      (p_carry[i])
    );

    pcu_fp_product_tree #(
        .SQUARE(1'b1)
    ) m_tree (
        .x          (s2_m_significand[i]),
        .x_increment(s2_m_increment[i]),
        .y          (24'd0),
        .sum        (s_sum[i]),
        .carry      (s_carry[i])
    );

    assign p_exponent[i] = $signed({2'b00, s2_u_exponent[i]}) + $signed({2'b00, s2_axis[i][30:23]})
                         - 10'sd127;
    assign p_sign[i] = s2_u_sign[i] ^ s2_axis[i][31];
    assign p_zero[i] = !s2_u_significand[i][23] | (s2_axis[i][30:23] == 8'd0);
    assign s_exponent[i] = $signed({2'b00, s2_m_exponent[i]}) + $signed({2'b00, s2_m_exponent[i]})
                         - 10'sd127;
    assign s_zero[i] = !s2_m_significand[i][23];
  end

  // Q takes its pending increment here, far ahead of the compare.
  logic        q_carry;
  logic [23:0] q_value;

  assign q_carry = s2_q_increment & (&s2_q_significand);
  assign q_value = (s2_q_significand + 24'(s2_q_increment)) | {q_carry, 23'd0};

  // STAGE 3 REGISTERS
  logic [TAG_BITS-1:0] s3_tag;
  logic                s3_bad;
  logic                s3_zero_cull;
  logic [31:0]         s3_disp;
  logic                s3_disp_nan;
  logic                s3_cutoff_negative;
  logic [2:0][48:0]    s3_p_sum;
  logic [2:0][48:0]    s3_p_carry;
  logic [2:0][9:0]     s3_p_exponent;
  logic [2:0]          s3_p_sign;
  logic [2:0]          s3_p_zero;
  logic [2:0][48:0]    s3_s_sum;
  logic [2:0][48:0]    s3_s_carry;
  logic [2:0][9:0]     s3_s_exponent;
  logic [2:0]          s3_s_zero;
  logic [7:0]          s3_q_exponent;
  logic [23:0]         s3_q_significand;

  always_ff @(posedge stage_clk[3]) begin
    s3_tag <= s2_tag;
    s3_bad <= s2_bad | (|s2_difference_infinite) | s2_q_infinite | (q_carry & (s2_q_exponent == 8'd254));
    s3_zero_cull <= s2_zero_cull;
    s3_disp <= s2_disp;
    s3_disp_nan <= s2_disp_nan;
    s3_cutoff_negative <= s2_cutoff_negative;
    s3_p_sum <= p_sum;
    s3_p_carry <= p_carry;
    s3_p_exponent <= p_exponent;
    s3_p_sign <= p_sign;
    s3_p_zero <= p_zero;
    s3_s_sum <= s_sum;
    s3_s_carry <= s_carry;
    s3_s_exponent <= s_exponent;
    s3_s_zero <= s_zero;
    s3_q_exponent <= s2_q_exponent + 8'(q_carry);
    s3_q_significand <= q_value;
  end

  // STAGE 4 PRODUCT ROUNDING

  logic [2:0]       p_round_sign;
  logic [2:0][7:0]  p_round_exponent;
  logic [2:0][23:0] p_round_significand;
  logic [2:0]       p_round_increment;
  logic [2:0]       p_infinite;
  logic [2:0][7:0]  s_round_exponent;
  logic [2:0][23:0] s_round_significand;
  logic [2:0]       s_round_increment;
  logic [2:0]       s_infinite;

  for (genvar i = 0; i < 3; i++) begin : g_round
    pcu_fp_product_round p_round (
        .sum               (s3_p_sum[i]),
        .carry             (s3_p_carry[i]),
        .exponent          (s3_p_exponent[i]),
        .sign              (s3_p_sign[i]),
        .zero              (s3_p_zero[i]),
        .round_up          (1'b0),
        .result_sign       (p_round_sign[i]),
        .result_exponent   (p_round_exponent[i]),
        .result_significand(p_round_significand[i]),
        .result_increment  (p_round_increment[i]),
        .result_infinite   (p_infinite[i])
    );

    pcu_fp_product_round s_round (
        .sum               (s3_s_sum[i]),
        .carry             (s3_s_carry[i]),
        .exponent          (s3_s_exponent[i]),
        .sign              (1'b0),
        .zero              (s3_s_zero[i]),
        .round_up          (!s3_cutoff_negative),
        .result_sign       (),
        .result_exponent   (s_round_exponent[i]),
        .result_significand(s_round_significand[i]),
        .result_increment  (s_round_increment[i]),
        .result_infinite   (s_infinite[i])
    );
  end

  // STAGE 4 REGISTERS
  logic [TAG_BITS-1:0] s4_tag;
  logic                s4_bad;
  logic                s4_zero_cull;
  logic [31:0]         s4_disp;
  logic                s4_disp_nan;
  logic                s4_cutoff_negative;
  logic [2:0]          s4_p_sign;
  logic [2:0][7:0]     s4_p_exponent;
  logic [2:0][23:0]    s4_p_significand;
  logic [2:0]          s4_p_increment;
  logic [2:0][7:0]     s4_s_exponent;
  logic [2:0][23:0]    s4_s_significand;
  logic [2:0]          s4_s_increment;
  logic [7:0]          s4_q_exponent;
  logic [23:0]         s4_q_significand;

  always_ff @(posedge stage_clk[4]) begin
    s4_tag <= s3_tag;
    s4_bad <= s3_bad | (|p_infinite) | (|s_infinite);
    s4_zero_cull <= s3_zero_cull;
    s4_disp <= s3_disp;
    s4_disp_nan <= s3_disp_nan;
    s4_cutoff_negative <= s3_cutoff_negative;
    s4_p_sign <= p_round_sign;
    s4_p_exponent <= p_round_exponent;
    s4_p_significand <= p_round_significand;
    s4_p_increment <= p_round_increment;
    s4_s_exponent <= s_round_exponent;
    s4_s_significand <= s_round_significand;
    s4_s_increment <= s_round_increment;
    s4_q_exponent <= s3_q_exponent;
    s4_q_significand <= s3_q_significand;
  end

  // STAGE 5 SUM ALIGNMENT

  logic [34:0] t_partial_sum;
  logic [34:0] t_partial_carry;
  logic [7:0]  t_largest;
  logic        t_overflow_term;
  logic [34:0] v_partial_sum;
  logic [34:0] v_partial_carry;
  logic [7:0]  v_largest;
  logic        v_overflow_term;

  pcu_fp_sum3_align t_align (
      .sign       ({s4_p_sign[2], s4_p_sign[1], s4_p_sign[0]}),
      .exponent   ({s4_p_exponent[2], s4_p_exponent[1], s4_p_exponent[0]}),
      .significand({s4_p_significand[2], s4_p_significand[1], s4_p_significand[0]}),
      .increment  ({s4_p_increment[2], s4_p_increment[1], s4_p_increment[0]}),
      .round_up   (1'b0),
      .sum        (t_partial_sum),
      .carry      (t_partial_carry),
      .largest    (t_largest),
      .overflow   (t_overflow_term)
  );

  pcu_fp_sum3_align v_align (
      .sign       (3'b000),
      .exponent   ({s4_s_exponent[2], s4_s_exponent[1], s4_s_exponent[0]}),
      .significand({s4_s_significand[2], s4_s_significand[1], s4_s_significand[0]}),
      .increment  ({s4_s_increment[2], s4_s_increment[1], s4_s_increment[0]}),
      .round_up   (!s4_cutoff_negative),
      .sum        (v_partial_sum),
      .carry      (v_partial_carry),
      .largest    (v_largest),
      .overflow   (v_overflow_term)
  );

  // STAGE 5 REGISTERS
  logic [TAG_BITS-1:0] s5_tag;
  logic                s5_bad;
  logic                s5_zero_cull;
  logic [31:0]         s5_disp;
  logic                s5_disp_nan;
  logic                s5_cutoff_negative;
  logic [34:0]         s5_t_sum;
  logic [34:0]         s5_t_carry;
  logic [7:0]          s5_t_largest;
  logic [34:0]         s5_v_sum;
  logic [34:0]         s5_v_carry;
  logic [7:0]          s5_v_largest;
  logic [7:0]          s5_q_exponent;
  logic [23:0]         s5_q_significand;

  always_ff @(posedge stage_clk[5]) begin
    s5_tag <= s4_tag;
    s5_bad <= s4_bad | t_overflow_term | v_overflow_term;
    s5_zero_cull <= s4_zero_cull;
    s5_disp <= s4_disp;
    s5_disp_nan <= s4_disp_nan;
    s5_cutoff_negative <= s4_cutoff_negative;
    s5_t_sum <= t_partial_sum;
    s5_t_carry <= t_partial_carry;
    s5_t_largest <= t_largest;
    s5_v_sum <= v_partial_sum;
    s5_v_carry <= v_partial_carry;
    s5_v_largest <= v_largest;
    s5_q_exponent <= s4_q_exponent;
    s5_q_significand <= s4_q_significand;
  end

  // STAGE 6 SUM ROUNDING, T AND |v|^2

  logic        t_sign;
  logic [7:0]  t_exponent;
  logic [23:0] t_significand;
  logic        t_increment;
  logic        t_infinite;
  logic [7:0]  v_exponent;
  logic [23:0] v_significand;
  logic        v_increment;
  logic        v_infinite;

  pcu_fp_sum3_finish t_finish (
      .sum               (s5_t_sum),
      .carry             (s5_t_carry),
      .largest           (s5_t_largest),
      .round_up          (1'b0),
      .result_sign       (t_sign),
      .result_exponent   (t_exponent),
      .result_significand(t_significand),
      .result_increment  (t_increment),
      .result_infinite   (t_infinite)
  );

  pcu_fp_sum3_finish v_finish (
      .sum               (s5_v_sum),
      .carry             (s5_v_carry),
      .largest           (s5_v_largest),
      .round_up          (!s5_cutoff_negative),
      .result_sign       (),
      .result_exponent   (v_exponent),
      .result_significand(v_significand),
      .result_increment  (v_increment),
      .result_infinite   (v_infinite)
  );

  // STAGE 6 REGISTERS
  logic [TAG_BITS-1:0] s6_tag;
  logic                s6_bad;
  logic                s6_zero_cull;
  logic [31:0]         s6_disp;
  logic                s6_disp_nan;
  logic                s6_cutoff_negative;
  logic                s6_t_sign;
  logic [7:0]          s6_t_exponent;
  logic [23:0]         s6_t_significand;
  logic                s6_t_increment;
  logic [7:0]          s6_v_exponent;
  logic [23:0]         s6_v_significand;
  logic                s6_v_increment;
  logic [7:0]          s6_q_exponent;
  logic [23:0]         s6_q_significand;

  always_ff @(posedge stage_clk[6]) begin
    s6_tag <= s5_tag;
    s6_bad <= s5_bad | t_infinite | v_infinite;
    s6_zero_cull <= s5_zero_cull;
    s6_disp <= s5_disp;
    s6_disp_nan <= s5_disp_nan;
    s6_cutoff_negative <= s5_cutoff_negative;
    s6_t_sign <= t_sign;
    s6_t_exponent <= t_exponent;
    s6_t_significand <= t_significand;
    s6_t_increment <= t_increment;
    s6_v_exponent <= v_exponent;
    s6_v_significand <= v_significand;
    s6_v_increment <= v_increment;
    s6_q_exponent <= s5_q_exponent;
    s6_q_significand <= s5_q_significand;
  end

  // STAGE 7 T^2 AND Q |v|^2 TREES

  logic [51:0] tt_sum;
  logic [51:0] tt_carry;
  logic [51:0] qv_sum;
  logic [51:0] qv_carry;

  pcu_fp_product_tree #(
      .SQUARE(1'b1),
      .WIDTH (52)
  ) tt_tree (
      .x          (s6_t_significand),
      .x_increment(s6_t_increment),
      .y          (24'd0),
      .sum        (tt_sum),
      .carry      (tt_carry)
  );

  pcu_fp_product_tree #(
      .SQUARE(1'b0),
      .WIDTH (52)
  ) qv_tree (
      .x          (s6_v_significand),
      .x_increment(s6_v_increment),
      .y          (s6_q_significand),
      .sum        (qv_sum),
      .carry      (qv_carry)
  );

  // A pending increment on the largest significand at the top exponent is 2^128.
  logic t_overflow;
  logic v_overflow;

  assign t_overflow = s6_t_increment & (&s6_t_significand) & (s6_t_exponent == 8'd254);
  assign v_overflow = s6_v_increment & (&s6_v_significand) & (s6_v_exponent == 8'd254);

  // STAGE 7 REGISTERS
  logic [TAG_BITS-1:0] s7_tag;
  logic                s7_bad;
  logic                s7_zero_cull;
  logic [31:0]         s7_disp;
  logic                s7_disp_nan;
  logic                s7_cutoff_negative;
  logic                s7_t_sign;
  logic signed [10:0]  s7_tt_exponent;
  logic signed [10:0]  s7_qv_exponent;
  logic                s7_t_zero;
  logic                s7_qv_zero;
  logic [51:0]         s7_tt_sum;
  logic [51:0]         s7_tt_carry;
  logic [51:0]         s7_qv_sum;
  logic [51:0]         s7_qv_carry;

  always_ff @(posedge stage_clk[7]) begin
    s7_tag <= s6_tag;
    s7_bad <= s6_bad | t_overflow | v_overflow;
    s7_zero_cull <= s6_zero_cull;
    s7_disp <= s6_disp;
    s7_disp_nan <= s6_disp_nan;
    s7_cutoff_negative <= s6_cutoff_negative;
    s7_t_sign <= s6_t_sign;
    s7_tt_exponent <= $signed({3'b000, s6_t_exponent}) + $signed({3'b000, s6_t_exponent});
    s7_qv_exponent <= $signed({3'b000, s6_q_exponent}) + $signed({3'b000, s6_v_exponent});
    s7_t_zero <= !s6_t_significand[23];
    s7_qv_zero <= !s6_q_significand[23] | !s6_v_significand[23];
    s7_tt_sum <= tt_sum;
    s7_tt_carry <= tt_carry;
    s7_qv_sum <= qv_sum;
    s7_qv_carry <= qv_carry;
  end

  // STAGE 8 EXACT COMPARE

  logic at_least;
  logic at_most;
  logic cone_cull;

  pcu_fp_product_compare compare (
      .left_sum      (s7_tt_sum),
      .left_carry    (s7_tt_carry),
      .left_exponent (s7_tt_exponent),
      .left_zero     (s7_t_zero),
      .right_sum     (s7_qv_sum),
      .right_carry   (s7_qv_carry),
      .right_exponent(s7_qv_exponent),
      .right_zero    (s7_qv_zero),
      .left_at_least (at_least),
      .left_at_most  (at_most)
  );

  always_comb begin
    if (s7_bad) begin
      cone_cull = 1'b0;
    end else if (s7_cutoff_negative) begin
      cone_cull = !s7_t_sign | s7_t_zero | at_most;
    end else begin
      cone_cull = (!s7_t_sign | s7_t_zero) & at_least;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge stage_clk[8]) begin
    out_tag <= s7_tag;
    out_cone_cull <= cone_cull;
    out_zero_cull <= s7_zero_cull;
    out_disp <= s7_disp;
    out_disp_nan <= s7_disp_nan;
  end

  assign out_valid = valid[STAGES];

  // CHECKS

  always_ff @(posedge clk) begin
    if (!rst) begin
      a_latency: assert (LATENCY == STAGES);
    end
  end

endmodule
