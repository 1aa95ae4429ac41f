// Two-word write queue whose head stays in one register.
module pcu_write_queue #(
    parameter int WIDTH = 256,
    parameter bit TAKE_WHILE_FULL = 1'b0,
    parameter bit LATE_POP = 1'b0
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
  assign load_second = push && head_valid && (!pop || second_valid);

  // VALID FLAGS

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= second_valid || push || (head_valid && !pop);
      second_valid <= (second_valid && !pop) || load_second;
    end
  end

  // WORDS

  // The second word loads on every push, because a word that goes straight
  // to the head leaves second_valid low, and nothing reads the second word
  // then. Its gate waits on no pop.
  //
  // With LATE_POP the head gate opens on every push or held second word,
  // whether or not the head leaves, and a head that stays is held by a select
  // at its D inputs. The pop then reaches only that select, which has the
  // whole cycle, and not the gate's enable.
  logic head_enable;
  logic head_hold;

  if (LATE_POP) begin : g_late_pop
    assign head_enable = push || second_valid || rst;
    assign head_hold = head_valid && !pop && !rst;
  end else begin : g_early_pop
    assign head_enable = load_head || rst;
    assign head_hold = 1'b0;
  end

  pcu_clock_gate head_gate (
      .clk        (clk),
      .enable     (head_enable),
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
    if (head_hold) begin
      head_entry <= head_entry;
      head_data <= head_data;
    end else if (second_valid) begin
      head_entry <= second_entry;
      head_data <= second_data;
    end else begin
      head_entry <= in_entry;
      head_data <= in_data;
    end
  end

  always_ff @(posedge second_clk) begin
    second_entry <= in_entry;
    second_data <= in_data;
  end

endmodule
