// Write queue of two or three words whose head stays in one register.
module pcu_write_queue #(
    parameter int WIDTH = 256,
    parameter int DEPTH = 2,
    parameter bit TAKE_WHILE_FULL = 1'b0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             in_valid,
    input  logic [5:0]       in_entry,
    input  logic [WIDTH-1:0] in_data,
    output logic             in_ready,
    output logic             head_valid,
    output logic [5:0]       head_entry,
    output logic [WIDTH-1:0] head_data,
    input  logic             head_pop,
    output logic             head_next_valid,  // head after this edge
    output logic [WIDTH-1:0] head_next_data,
    output logic             second_valid,
    output logic [5:0]       second_entry,
    output logic             third_valid,      // low when DEPTH is 2
    output logic [5:0]       third_entry
);

  logic [WIDTH-1:0] second_data;
  logic             push;
  logic             pop;
  logic             load_head;
  logic             load_second;
  logic             head_clk;
  logic             second_clk;
  logic             full;

  // With TAKE_WHILE_FULL the queue takes a word while full if the head
  // leaves in the same cycle. in_ready then depends on head_pop.
  assign full = DEPTH == 3 ? third_valid : second_valid;
  assign in_ready = !full || (TAKE_WHILE_FULL && head_pop);
  assign push = in_valid && in_ready;
  assign pop = head_pop && head_valid;
  assign load_head = (pop && second_valid) || (push && (!head_valid || pop));

  // The head gate takes second_valid from a copy of its own, because the
  // flag also selects every bit of the head's input word and its buffer tree
  // came too late for the gate's clock pin.
  logic second_valid_gate;
  logic head_gate_enable;

  assign head_gate_enable = (pop && second_valid_gate) || (push && (!head_valid || pop)) || rst;
  assign load_second = push && head_valid && (!pop || second_valid);

  // VALID FLAGS

  logic second_valid_next;

  assign second_valid_next = third_valid || (second_valid && !pop) || load_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= head_next_valid;
      second_valid <= second_valid_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid_gate <= 1'b0;
    end else begin
      second_valid_gate <= second_valid_next;
    end
  end

  // WORDS

  logic [WIDTH-1:0] head_load_data;
  logic [WIDTH-1:0] second_load_data;
  logic [5:0]       second_load_entry;
  logic             second_gate_enable;

  assign head_load_data = second_valid ? second_data : in_data;
  assign head_next_valid = !rst && (second_valid || push || (head_valid && !pop));
  assign head_next_data = (load_head || rst) ? head_load_data : head_data;

  pcu_clock_gate head_gate (
      .clk        (clk),
      .enable     (head_gate_enable),
      .test_enable(scan_en),
      .gated_clk  (head_clk)
  );

  pcu_clock_gate second_gate (
      .clk        (clk),
      .enable     (second_gate_enable),
      .test_enable(scan_en),
      .gated_clk  (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= second_valid ? second_entry : in_entry;
    head_data <= head_load_data;
  end

  always_ff @(posedge second_clk) begin
    second_entry <= second_load_entry;
    second_data <= second_load_data;
  end

  // THIRD WORD

  if (DEPTH == 3) begin : g_third
    logic [WIDTH-1:0] third_data;
    logic             third_clk;
    logic             load_third;
    logic             third_valid_next;
    logic             third_valid_gate;

    assign load_third = push && second_valid && (!pop || third_valid);
    assign third_valid_next = (third_valid && !pop) || load_third;

    always_ff @(posedge clk) begin
      if (rst) begin
        third_valid <= 1'b0;
      end else begin
        third_valid <= third_valid_next;
      end
    end

    // The second word now holds a word that may stay while another arrives,
    // so its gate waits on the pop. It takes third_valid from a copy of its
    // own for the same reason as the head gate.
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        third_valid_gate <= 1'b0;
      end else begin
        third_valid_gate <= third_valid_next;
      end
    end

    assign second_gate_enable = (pop && (third_valid_gate || push)) || (push && !second_valid_gate) || rst;
    assign second_load_data = third_valid ? third_data : in_data;
    assign second_load_entry = third_valid ? third_entry : in_entry;

    // The third word loads on every push, as the second word does in a
    // queue of two.
    pcu_clock_gate third_gate (
        .clk        (clk),
        .enable     (push || rst),
        .test_enable(scan_en),
        .gated_clk  (third_clk)
    );

    always_ff @(posedge third_clk) begin
      third_entry <= in_entry;
      third_data <= in_data;
    end
  end else begin : g_two
    // The second word loads on every push, because a word that goes straight
    // to the head leaves second_valid low, and nothing reads the second word
    // then. Its gate waits on no pop.
    assign third_valid = 1'b0;
    assign third_entry = '0;
    assign second_gate_enable = push || rst;
    assign second_load_data = in_data;
    assign second_load_entry = in_entry;
  end

endmodule
