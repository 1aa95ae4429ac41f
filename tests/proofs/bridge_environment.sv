module bridge_environment (
    input logic cfg_clk,
    input logic clk,
    input logic cfg_rst
);
  logic       cfg_clk_last = 1'b0;
  logic       clk_last = 1'b0;
  logic       cfg_rst_last = 1'b0;
  logic [2:0] core_edges = 3'd4;    // core rising edges since the last cfg rising edge, held at 4
  logic       sampled_last = 1'b0;  // cfg_rst as the last cfg rising edge took it
  logic [3:0] reset_run = 4'd8;     // cfg rising edges in a row that took cfg_rst high, held at 8

  wire cfg_rise = cfg_clk && !cfg_clk_last;
  wire core_rise = clk && !clk_last;

  always @($global_clock) begin
    cfg_clk_last <= cfg_clk;
    clk_last <= clk;
    cfg_rst_last <= cfg_rst;
    if (cfg_rise) begin
      core_edges <= 3'd0;
      sampled_last <= cfg_rst_last;
      reset_run <= !cfg_rst_last ? 4'd0 : (reset_run == 4'd8 ? 4'd8 : reset_run + 4'd1);
    end else if (core_rise && core_edges != 3'd4) begin
      core_edges <= core_edges + 3'd1;
    end
  end

  always @* begin
    if (cfg_rise) assume (core_edges == 3'd4 && !core_rise);
    if (cfg_rise && sampled_last && reset_run != 4'd8) assume (cfg_rst_last);
  end
endmodule

module bridge_proof (
    input logic        cfg_clk,
    input logic        cfg_rst,
    input logic        reg_req,
    input logic        reg_write,
    input logic [7:0]  reg_addr,
    input logic [31:0] reg_wdata,
    input logic        clk,
    input logic        rst,
    input logic        cfg_rst_core,
    input logic [31:0] access_read_data
);
  bridge_miter miter (.cfg_clk, .cfg_rst, .reg_req, .reg_write, .reg_addr, .reg_wdata, .clk, .rst, .cfg_rst_core, .access_read_data);
  bridge_environment environment (.cfg_clk, .clk, .cfg_rst);
endmodule
