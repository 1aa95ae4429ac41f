// First half of an FP32 adder: alignment, and the near_path-path difference with its leading zeros.
module pcu_fp_add_align (
    input  logic        a_sign,
    input  logic [7:0]  a_exponent,
    input  logic [23:0] a_significand,   // hidden bit explicit, zero when bit 23 is low
    input  logic        a_increment,     // one unit in the last place still to be added
    input  logic        b_sign,
    input  logic [7:0]  b_exponent,
    input  logic [23:0] b_significand,
    input  logic        b_increment,
    output logic        effective_subtract,
    output logic        near_path,
    output logic        big_sign,
    output logic [7:0]  big_exponent,
    output logic [23:0] far_big,
    output logic [25:0] far_small,
    output logic [23:0] far_small_value,   // the smaller operand before its shift
    output logic [4:0]  far_shift,
    output logic        near_sign,
    output logic [24:0] near_difference,
    output logic [4:0]  near_leading,
    output logic        overflow          // an operand carried into 2^128
);

  // PENDING INCREMENTS
  // An increment that carries out of the significand moves the operand up one binade.
  logic        a_carry;
  logic        b_carry;
  logic [23:0] a_sum;
  logic [23:0] b_sum;
  logic [23:0] a_value;
  logic [23:0] b_value;
  logic [8:0]  a_level;
  logic [8:0]  b_level;

  assign a_carry = a_increment & (&a_significand);
  assign b_carry = b_increment & (&b_significand);

  pcu_fp_prefix_add #(
      .WIDTH(24)
  ) a_round (
      .a        (a_significand),
      .b        (24'd0),
      .carry_in (a_increment),
      .sum      (a_sum),
      .carry_out()
  );

  pcu_fp_prefix_add #(
      .WIDTH(24)
  ) b_round (
      .a        (b_significand),
      .b        (24'd0),
      .carry_in (b_increment),
      .sum      (b_sum),
      .carry_out()
  );

  assign a_value = a_sum | {a_carry, 23'd0};
  assign b_value = b_sum | {b_carry, 23'd0};
  assign a_level = {1'b0, a_exponent & {8{a_significand[23]}}} + 9'(a_carry);
  assign b_level = {1'b0, b_exponent & {8{b_significand[23]}}} + 9'(b_carry);
  assign overflow = a_level[8] | b_level[8] | (a_level[7:0] == 8'hFF) | (b_level[7:0] == 8'hFF);

  // EXPONENT DIFFERENCE
  logic [9:0] above;              // a - b
  logic [9:0] below;              // b - a
  logic       a_bigger;
  logic [9:0] distance;
  logic [4:0] shift;

  pcu_fp_prefix_add #(
      .WIDTH(10)
  ) above_subtract (
      .a        ({1'b0, a_level}),
      .b        (~{1'b0, b_level}),
      .carry_in (1'b1),
      .sum      (above),
      .carry_out()
  );

  pcu_fp_prefix_add #(
      .WIDTH(10)
  ) below_subtract (
      .a        ({1'b0, b_level}),
      .b        (~{1'b0, a_level}),
      .carry_in (1'b1),
      .sum      (below),
      .carry_out()
  );

  assign a_bigger = !above[9];
  assign distance = a_bigger ? above : below;
  assign shift = (distance > 10'd26) ? 5'd26 : distance[4:0];
  assign big_exponent = a_bigger ? a_level[7:0] : b_level[7:0];
  assign big_sign = a_bigger ? a_sign : b_sign;
  assign effective_subtract = a_sign ^ b_sign;
  assign near_path = effective_subtract & (distance <= 10'd1);

  // FAR PATH ALIGNMENT
  // Bits shifted out are ORed into the lowest place, which keeps truncation
  // exact at every place above it for both addition and subtraction.
  logic [23:0] small_value;
  logic [25:0] small_frame;
  logic [25:0] lost_mask;
  logic        lost;

  assign far_big = a_bigger ? a_value : b_value;
  assign small_value = a_bigger ? b_value : a_value;
  assign small_frame = {small_value, 2'b00};
  assign lost_mask = ~(26'h3FF_FFFF << shift);
  assign lost = |(small_frame & lost_mask);
  assign far_small = (small_frame >> shift) | {25'd0, lost};
  assign far_small_value = small_value;
  assign far_shift = shift;

  // NEAR PATH DIFFERENCE
  logic [23:0] equal_ab;
  logic [23:0] equal_ba;
  logic        a_at_least_b;
  logic [24:0] above_ab;
  logic [24:0] above_ba;

  pcu_fp_prefix_add #(
      .WIDTH(24)
  ) equal_ab_subtract (
      .a        (a_value),
      .b        (~b_value),
      .carry_in (1'b1),
      .sum      (equal_ab),
      .carry_out(a_at_least_b)
  );

  pcu_fp_prefix_add #(
      .WIDTH(24)
  ) equal_ba_subtract (
      .a        (b_value),
      .b        (~a_value),
      .carry_in (1'b1),
      .sum      (equal_ba),
      .carry_out()
  );

  pcu_fp_prefix_add #(
      .WIDTH(25)
  ) above_ab_subtract (
      .a        ({a_value, 1'b0}),
      .b        (~{1'b0, b_value}),
      .carry_in (1'b1),
      .sum      (above_ab),
      .carry_out()
  );

  pcu_fp_prefix_add #(
      .WIDTH(25)
  ) above_ba_subtract (
      .a        ({b_value, 1'b0}),
      .b        (~{1'b0, a_value}),
      .carry_in (1'b1),
      .sum      (above_ba),
      .carry_out()
  );

  always_comb begin
    if (distance == 10'd0) begin
      near_sign = a_at_least_b ? a_sign : b_sign;
      near_difference = a_at_least_b ? {equal_ab, 1'b0} : {equal_ba, 1'b0};
    end else if (a_bigger) begin
      near_sign = a_sign;
      near_difference = above_ab;
    end else begin
      near_sign = b_sign;
      near_difference = above_ba;
    end
  end

  pcu_fp_leading_zeros near_zeros (
      .value(near_difference),
      .count(near_leading)
  );

endmodule
