// Registered copies of the synchronized reset, one for each unit that it drives.
module pcu_reset_copies #(
    parameter int COPIES = 2
) (
    input  logic              clk,
    input  logic              rst_sync,
    output logic [COPIES-1:0] rst
);

  // Every copy is loaded on the same edge, so each unit leaves reset in the
  // same cycle as before. The keep attribute stops synthesis from merging
  // the copies back into one register with a fan-out of the whole block.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      rst[copy] <= rst_sync;
    end
  end

endmodule
