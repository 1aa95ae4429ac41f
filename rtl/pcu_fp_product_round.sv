// Sum of a carry-save significand product, rounded in one direction.
module pcu_fp_product_round (
    input  logic [48:0]       sum,
    input  logic [48:0]       carry,
    input  logic signed [9:0] exponent,      // sum of the biased exponents less 127
    input  logic              sign,
    input  logic              zero,
    input  logic              round_up,
    output logic              result_sign,
    output logic [7:0]        result_exponent,
    output logic [23:0]       result_significand,
    output logic              result_increment,
    output logic              result_infinite
);

  logic [48:0]       product;
  logic [23:0]       significand;
  logic              inexact;
  logic signed [9:0] normal_exponent;

  pcu_fp_prefix_add #(
      .WIDTH(49)
  ) product_add (
      .a        (sum),
      .b        (carry),
      .carry_in (1'b0),
      .sum      (product),
      .carry_out()
  );

  // NORMALIZE
  // Only the square of 2^24 reaches bit 48, and it is exact. The exponent
  // and its range flags are formed for all three cases while the sum is
  // still in its carry chain, so the top product bits only select.
  logic signed [9:0] exponent_plus [3];
  logic [2:0]        tiny_case;
  logic [2:0]        huge_case;
  logic              tiny;
  logic              huge;

  always_comb begin
    for (int step = 0; step < 3; step++) begin
      exponent_plus[step] = exponent + 10'(step);
      tiny_case[step] = exponent_plus[step] <= 10'sd0;
      huge_case[step] = exponent_plus[step] >= 10'sd255;
    end
  end

  always_comb begin
    if (product[48]) begin
      significand = 24'h800000;
      inexact = 1'b0;
      normal_exponent = exponent_plus[2];
      tiny = tiny_case[2];
      huge = huge_case[2];
    end else if (product[47]) begin
      significand = product[47:24];
      inexact = |product[23:0];
      normal_exponent = exponent_plus[1];
      tiny = tiny_case[1];
      huge = huge_case[1];
    end else begin
      significand = product[46:23];
      inexact = |product[22:0];
      normal_exponent = exponent_plus[0];
      tiny = tiny_case[0];
      huge = huge_case[0];
    end
  end

  // ROUND
  pcu_fp_round round (
      .sign              (sign),
      .exponent          (normal_exponent[7:0]),
      .significand       (significand),
      .inexact           (inexact),
      .zero              (zero),
      .tiny              (tiny),
      .huge              (huge),
      .round_up          (round_up),
      .result_sign       (result_sign),
      .result_exponent   (result_exponent),
      .result_significand(result_significand),
      .result_increment  (result_increment),
      .result_infinite   (result_infinite)
  );

endmodule
