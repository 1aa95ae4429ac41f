// Two-word write queue whose head stays in one register.
module pcu_write_queue #(
    parameter int WIDTH = 256,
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
    output logic [5:0]       second_entry
);

  logic [WIDTH-1:0] second_data;
  logic             push;
  logic             pop;
  logic             load_head;
  logic             load_second;
  logic             head_clk;
  logic             second_clk;

  // With TAKE_WHILE_FULL the queue takes a word while full if the head
  // leaves in the same cycle. in_ready then depends on head_pop.
  assign in_ready = !second_valid || (TAKE_WHILE_FULL && head_pop);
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

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= head_next_valid;
      second_valid <= (second_valid && !pop) || load_second;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid_gate <= 1'b0;
    end else begin
      second_valid_gate <= (second_valid && !pop) || load_second;
    end
  end

  // WORDS

  // The second word loads on every push, because a word that goes straight
  // to the head leaves second_valid low, and nothing reads the second word
  // then. Its gate waits on no pop.
  logic [WIDTH-1:0] head_load_data;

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
      .enable     (push || rst),
      .test_enable(scan_en),
      .gated_clk  (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= second_valid ? second_entry : in_entry;
    head_data <= head_load_data;
  end

  always_ff @(posedge second_clk) begin
    second_entry <= in_entry;
    second_data <= in_data;
  end

endmodule
