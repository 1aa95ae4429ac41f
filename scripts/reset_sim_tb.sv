`timescale 1ps / 1ps

module reset_sim_tb;

  localparam int CORE_HALF_PS = 556;
  localparam int CFG_HALF_PS = 2500;
  localparam int RESET_CYCLES = 8;  // minimum length in cycles of each reset's own clock
  localparam int WATCH_CYCLES = 64;  // core_clk cycles checked after both resets end

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        hdr_ready;
  logic        pt_ready;
  logic        srv_valid;
  logic        srv_header;
  logic        srv_last;
  logic        reg_ack;
  logic [7:0]  scan_out;
  logic        watching = 1'b0;
  int          unknowns = 0;

  always #CORE_HALF_PS core_clk = !core_clk;
  always #CFG_HALF_PS cfg_clk = !cfg_clk;

  // DESIGN WITH IDLE INPUTS
  cascavel_pcu dut (
      .core_clk     (core_clk),
      .cfg_clk      (cfg_clk),
      .core_rst_n   (core_rst_n),
      .cfg_rst_n    (cfg_rst_n),
      .hdr_valid    (1'b0),
      .hdr_ready    (hdr_ready),
      .hdr_data     ('0),
      .pt_valid     (1'b0),
      .pt_ready     (pt_ready),
      .pt_data      ('0),
      .pt_lane_valid('0),
      .pt_lane_last ('0),
      .srv_valid    (srv_valid),
      .srv_ready    (1'b1),
      .srv_data     (),
      .srv_header   (srv_header),
      .srv_last     (srv_last),
      .reg_req      (1'b0),
      .reg_write    (1'b0),
      .reg_addr     ('0),
      .reg_wdata    ('0),
      .reg_ack      (reg_ack),
      .reg_rdata    (),
      .test_mode    (1'b0),
      .scan_en      (1'b0),
      .scan_in      ('0),
      .scan_out     (scan_out)
  );

  // RESETS
  // Each pin is released away from its clock's edges, as an asynchronous pin may be.
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_HALF_PS / 2) core_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    #(CFG_HALF_PS / 2) cfg_rst_n = 1'b1;
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge core_clk);
    $display("RESET_SIM DONE %0d unknown samples", unknowns);
    $finish;
  end

  // CHECKS
  task automatic sample(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("RESET_SIM UNKNOWN %s = %b at %0t ps", name, value, $time);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (watching) begin
      sample("hdr_ready", 8'(hdr_ready));
      sample("pt_ready", 8'(pt_ready));
      sample("srv_valid", 8'(srv_valid));
      sample("srv_header", 8'(srv_header));
      sample("srv_last", 8'(srv_last));
      sample("scan_out", scan_out);
    end
  end

  always @(negedge cfg_clk) begin
    if (watching) begin
      sample("reg_ack", 8'(reg_ack));
    end
  end

endmodule
