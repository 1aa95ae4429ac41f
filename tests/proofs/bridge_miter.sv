module bridge_miter (
    input  logic        cfg_clk,
    input  logic        cfg_rst,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    input  logic        clk,
    input  logic        rst,
    input  logic        cfg_rst_core,
    input  logic [31:0] access_read_data
);
  logic        gold_ack, gate_ack;
  logic [31:0] gold_rdata, gate_rdata;
  logic        gold_valid, gate_valid;
  logic        gold_write, gate_write;
  logic [7:0]  gold_address, gate_address;
  logic [31:0] gold_data, gate_data;

  pcu_reg_bridge gold (.cfg_clk, .cfg_rst, .reg_req, .reg_write, .reg_addr, .reg_wdata,
      .reg_ack(gold_ack), .reg_rdata(gold_rdata), .clk, .rst, .cfg_rst_core,
      .access_valid(gold_valid), .access_write(gold_write), .access_address(gold_address),
      .access_write_data(gold_data), .access_read_data);
  pcu_reg_bridge_changed gate (.cfg_clk, .cfg_rst, .reg_req, .reg_write, .reg_addr, .reg_wdata,
      .reg_ack(gate_ack), .reg_rdata(gate_rdata), .clk, .rst, .cfg_rst_core,
      .access_valid(gate_valid), .access_write(gate_write), .access_address(gate_address),
      .access_write_data(gate_data), .access_read_data);

  always_comb begin
    assert (gold_ack == gate_ack);
    assert (gold_rdata == gate_rdata);
    assert (gold_valid == gate_valid);
    assert (gold_write == gate_write);
    assert (gold_address == gate_address);
    assert (gold_data == gate_data);
  end
endmodule
