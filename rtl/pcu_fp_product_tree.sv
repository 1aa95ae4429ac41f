// Radix-4 Booth product of two 24-bit significands, reduced to carry-save form.
module pcu_fp_product_tree #(
    parameter bit SQUARE = 1'b0,         // multiply x + x_increment by itself, ignore y
    parameter int WIDTH = 49             // sum + carry equals the product modulo 2^WIDTH
) (
    input  logic [23:0]      x,
    input  logic             x_increment,
    input  logic [23:0]      y,
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry
);

  localparam int ROWS = SQUARE ? 14 : 13;

  // BOOTH DIGITS
  // For a plain product the increment enters as the bit below x, so the digits
  // encode x + x_increment at no cost. A square needs it as an operand too, and
  // takes it as the extra row x_increment * (2x + 1) instead.
  logic [25:-1] digits_source;
  logic [23:0]  multiplicand;
  logic [WIDTH-1:0] rows [ROWS];

  assign digits_source = {2'b00, x, SQUARE ? 1'b0 : x_increment};
  assign multiplicand = SQUARE ? x : y;

  for (genvar k = 0; k < 13; k++) begin : g_digit
    logic        negative;
    logic        one;
    logic        two;
    logic [24:0] magnitude;
    logic [24:0] partial;

    assign negative = digits_source[2*k+1];
    assign one = digits_source[2*k] ^ digits_source[2*k-1];
    assign two = (digits_source[2*k+1] & !digits_source[2*k] & !digits_source[2*k-1])
               | (!digits_source[2*k+1] & digits_source[2*k] & digits_source[2*k-1]);
    assign magnitude = ({25{one}} & {1'b0, multiplicand}) | ({25{two}} & {multiplicand, 1'b0});
    assign partial = magnitude ^ {25{negative}};

    // Row 0 carries the folded sign-extension constant, and each row k + 1
    // carries the +1 that completes the negation of row k. The top digit is
    // never negative, so row 12 needs neither.
    if (k == 0) begin : g_first
      logic [WIDTH-1:0] row;
      always_comb begin
        row = '1;
        for (int bit_index = 29; bit_index < 48; bit_index += 2) row[bit_index] = 1'b0;
        row[27:0] = {!negative, negative, negative, partial};
      end
      assign rows[0] = row;
    end else if (k < 12) begin : g_middle
      assign rows[k] = WIDTH'({!negative, partial, 1'b0, g_digit[k-1].negative}) << (2 * k - 2);
    end else begin : g_top
      assign rows[k] = WIDTH'({partial, 1'b0, g_digit[k-1].negative}) << (2 * k - 2);
    end
  end

  if (SQUARE) begin : g_square_row
    assign rows[13] = WIDTH'({{24{x_increment}} & x, x_increment});
  end

  // CARRY-SAVE REDUCTION
  // Rows are reduced in 3:2 layers until two remain.
  localparam int LEVELS = SQUARE ? 6 : 5;

  function automatic int row_count(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) count = count - count / 3;
    return count;
  endfunction

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN = row_count(level);
    localparam int GROUPS = IN / 3;

    logic [WIDTH-1:0] inputs [IN];
    logic [WIDTH-1:0] outputs [row_count(level + 1)];

    for (genvar r = 0; r < IN; r++) begin : g_input
      if (level == 0) begin : g_rows
        assign inputs[r] = rows[r];
      end else begin : g_previous
        assign inputs[r] = g_level[level-1].outputs[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] p;
      logic [WIDTH-1:0] q;
      logic [WIDTH-1:0] r;
      assign p = inputs[3*g];
      assign q = inputs[3*g+1];
      assign r = inputs[3*g+2];
      assign outputs[2*g] = p ^ q ^ r;
      assign outputs[2*g+1] = {(p[WIDTH-2:0] & q[WIDTH-2:0]) | (p[WIDTH-2:0] & r[WIDTH-2:0])
                               | (q[WIDTH-2:0] & r[WIDTH-2:0]), 1'b0};
    end

    for (genvar t = 3 * GROUPS; t < IN; t++) begin : g_pass
      assign outputs[t-GROUPS] = inputs[t];
    end
  end

  assign sum = g_level[LEVELS-1].outputs[0];
  assign carry = g_level[LEVELS-1].outputs[1];

endmodule
