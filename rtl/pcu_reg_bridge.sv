// Four-phase bridge from the cfg_clk register port into the core domain.
module pcu_reg_bridge (
    input  logic        cfg_clk,
    input  logic        cfg_rst,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic        clk,
    input  logic        rst,
    input  logic        cfg_rst_core,   // cfg reset pin seen in the clk domain
    output logic        access_valid,
    output logic        access_write,
    output logic [7:0]  access_address,
    output logic [31:0] access_write_data,
    input  logic [31:0] access_read_data
);

  // CFG SIDE

  logic        request_pin;
  logic        request;           // held until the core acknowledges
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_write_data;
  logic        acknowledge;       // core side
  logic        acknowledge_sync;
  logic [31:0] read_hold;         // core side

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= reg_req;
    end
  end

  // The request is only raised once the core has dropped its acknowledge,
  // so a request cut short by cfg_rst cannot be taken as answered.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request <= 1'b0;
    end else if (!request && !reg_ack) begin
      request <= request_pin && !acknowledge_sync;
    end else if (request && reg_ack) begin
      request <= request_pin;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      reg_ack <= 1'b0;
    end else if (request) begin
      reg_ack <= reg_ack || acknowledge_sync;
    end else begin
      reg_ack <= reg_ack && acknowledge_sync;
    end
  end

  // The pins are stable here because the requester holds them until reg_ack.
  always_ff @(posedge cfg_clk) begin
    if (!request && !reg_ack && request_pin) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      reg_rdata <= '0;
    end else if (request && !reg_ack && acknowledge_sync) begin
      reg_rdata <= held_write ? 32'd0 : read_hold;
    end
  end

  pcu_sync acknowledge_synchronizer (
      .clk(cfg_clk),
      .d  (acknowledge),
      .q  (acknowledge_sync)
  );

  // CORE SIDE

  logic request_sync;

  pcu_sync request_synchronizer (
      .clk(clk),
      .d  (request),
      .q  (request_sync)
  );

  // No access starts while the cfg reset pin is seen low here. The cfg side
  // clears its request only three cfg_clk edges after the pin falls, later
  // than a core reset of minimum length can end, so a request cut by the cfg
  // reset, or one that powered up high, would otherwise be performed after
  // the core reset.
  logic access_start;

  assign access_start = request_sync && !acknowledge && !access_valid && !cfg_rst_core;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= access_start;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write <= held_write;
      access_address <= held_address;
      access_write_data <= held_write_data;
    end
  end

  // A core reset does not clear a raised acknowledge. The access has already
  // taken effect, and dropping the acknowledge early would let the core repeat
  // it and change read_hold while the cfg side samples it. The acknowledge
  // falls with the request, and the cfg reset lowers the request.
  always_ff @(posedge clk) begin
    acknowledge <= request_sync && (acknowledge || (access_valid && !rst));
  end

  always_ff @(posedge clk) begin
    if (access_valid && !rst) begin
      read_hold <= access_read_data;
    end
  end

endmodule
