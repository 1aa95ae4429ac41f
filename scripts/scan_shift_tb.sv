module scan_shift_tb;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  int         cycles;

  // Both clocks run in phase, so that every chain shifts on the same edge.
  always #5 clk = !clk;

  cascavel_pcu dut (
      .core_clk     (clk),
      .cfg_clk      (clk),
      .core_rst_n   (1'b1),
      .cfg_rst_n    (1'b1),
      .hdr_valid    (1'b0),
      .hdr_ready    (),
      .hdr_data     ('0),
      .pt_valid     (1'b0),
      .pt_ready     (),
      .pt_data      ('0),
      .pt_lane_valid('0),
      .pt_lane_last ('0),
      .srv_valid    (),
      .srv_ready    (1'b1),
      .srv_data     (),
      .srv_header   (),
      .srv_last     (),
      .reg_req      (1'b0),
      .reg_write    (1'b0),
      .reg_addr     ('0),
      .reg_wdata    ('0),
      .reg_ack      (),
      .reg_rdata    (),
      .test_mode    (1'b1),
      .scan_en      (1'b1),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
  );

  // One line a cycle: the bits shifted in and the chain outputs before that edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = 8'($urandom);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $finish;
  end

endmodule
