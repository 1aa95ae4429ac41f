// Cascavel-PCU, the pre-tessellation patch culler.
module cascavel_pcu #(
    parameter int SLOTS = 12
) (
    input  logic         core_clk,
    input  logic         cfg_clk,
    input  logic         core_rst_n,
    input  logic         cfg_rst_n,
    input  logic         hdr_valid,
    output logic         hdr_ready,
    input  logic [511:0] hdr_data,
    input  logic         pt_valid,
    output logic         pt_ready,
    input  logic [511:0] pt_data,
    input  logic [3:0]   pt_lane_valid,
    input  logic [3:0]   pt_lane_last,
    output logic         srv_valid,
    input  logic         srv_ready,
    output logic [511:0] srv_data,
    output logic         srv_header,
    output logic         srv_last,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    input  logic         test_mode,
    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]   scan_out
);

  // RESETS

  logic       core_rst_sync;
  logic       cfg_rst_sync;
  logic       register_rst;              // registers and bridge
  logic       cfg_rst;
  logic       cfg_rst_core;              // cfg reset pin in the core domain

  pcu_reset_sync core_reset_sync (
      .clk        (core_clk),
      .rst_n_async(core_rst_n),
      .test_mode  (test_mode),
      .rst        (core_rst_sync)
  );

  pcu_reset_sync cfg_reset_sync (
      .clk        (cfg_clk),
      .rst_n_async(cfg_rst_n),
      .test_mode  (test_mode),
      .rst        (cfg_rst_sync)
  );

  // Every unit takes its own registered copy of the core reset, all loaded on
  // the same edge. A unit must not register its copy again, because the
  // readies and srv_valid have only one spare cycle against the reset timing.
  pcu_reset_copies #(
      .COPIES(1)
  ) register_reset (
      .clk     (core_clk),
      .rst_sync(core_rst_sync),
      .rst     (register_rst)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_rst <= cfg_rst_sync;
  end

  // The bridge's core side also waits out the cfg reset.
  pcu_reset_sync cfg_reset_core_sync (
      .clk        (core_clk),
      .rst_n_async(cfg_rst_n),
      .test_mode  (test_mode),
      .rst        (cfg_rst_core)
  );

  // SCAN

  // The chains are stitched in the flow.
  assign scan_out = '0;

  // FRONT END

  logic [2:0]    enables;
  logic [31:0]   eye_next_x;
  logic [31:0]   eye_next_y;
  logic [31:0]   eye_next_z;
  logic          hw_valid;
  logic          hw_ready;
  logic [5:0]    hw_sent_entry;
  logic [255:0]  hw_sent_data;
  logic [3:0]    pw_valid;
  logic [3:0]    pw_credit;
  logic [23:0]   pw_sent_entry;
  logic [11:0]   pw_sent_pair;
  logic [11:0]   pw_sent_rot;
  logic [1023:0] pw_sent_data;
  logic          vd_valid;
  logic [5:0]    vd_entry;
  logic          vd_survive;
  logic [4:0]    vd_count;
  logic [255:0]  vd_info;
  logic [6:0]    retired;
  logic          ev_verdict;
  logic          ev_survive;
  logic [2:0]    ev_cull;
  logic [3:0]    ev_latency;
  logic          count_error;

  pcu_front #(
      .SLOTS(SLOTS)
  ) front (
      .clk          (core_clk),
      .rst_sync     (core_rst_sync),
      .scan_en      (scan_en),
      .hdr_valid    (hdr_valid),
      .hdr_ready    (hdr_ready),
      .hdr_data     (hdr_data),
      .pt_valid     (pt_valid),
      .pt_ready     (pt_ready),
      .pt_data      (pt_data),
      .pt_lane_valid(pt_lane_valid),
      .pt_lane_last (pt_lane_last),
      .eye_next_x   (eye_next_x),
      .eye_next_y   (eye_next_y),
      .eye_next_z   (eye_next_z),
      .enables      (enables),
      .hw_valid     (hw_valid),
      .hw_ready     (hw_ready),
      .hw_sent_entry(hw_sent_entry),
      .hw_sent_data (hw_sent_data),
      .pw_valid     (pw_valid),
      .pw_credit    (pw_credit),
      .pw_sent_entry(pw_sent_entry),
      .pw_sent_pair (pw_sent_pair),
      .pw_sent_rot  (pw_sent_rot),
      .pw_sent_data (pw_sent_data),
      .vd_valid     (vd_valid),
      .vd_entry     (vd_entry),
      .vd_survive   (vd_survive),
      .vd_count     (vd_count),
      .vd_info      (vd_info),
      .retired      (retired),
      .ev_verdict   (ev_verdict),
      .ev_survive   (ev_survive),
      .ev_cull      (ev_cull),
      .ev_latency   (ev_latency),
      .count_error  (count_error)
  );

  // STORE AND REISSUE

  pcu_store store (
      .clk       (core_clk),
      .rst_sync  (core_rst_sync),
      .scan_en   (scan_en),
      .hw_valid  (hw_valid),
      .hw_ready  (hw_ready),
      .hw_sent_entry(hw_sent_entry),
      .hw_sent_data(hw_sent_data),
      .pw_valid  (pw_valid),
      .pw_credit (pw_credit),
      .pw_sent_entry(pw_sent_entry),
      .pw_sent_pair(pw_sent_pair),
      .pw_sent_rot(pw_sent_rot),
      .pw_sent_data(pw_sent_data),
      .vd_valid  (vd_valid),
      .vd_entry  (vd_entry),
      .vd_survive(vd_survive),
      .vd_count  (vd_count),
      .vd_info   (vd_info),
      .retired   (retired),
      .srv_valid (srv_valid),
      .srv_ready (srv_ready),
      .srv_data  (srv_data),
      .srv_header(srv_header),
      .srv_last  (srv_last)
  );

  // REGISTERS

  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  pcu_registers registers (
      .clk              (core_clk),
      .rst              (register_rst),
      .access_valid     (access_valid),
      .access_write     (access_write),
      .access_address   (access_address),
      .access_write_data(access_write_data),
      .access_read_data (access_read_data),
      .ev_verdict       (ev_verdict),
      .ev_survive       (ev_survive),
      .ev_cull          (ev_cull),
      .ev_latency       (ev_latency),
      .count_error      (count_error),
      .enables          (enables),
      .eye_next_x       (eye_next_x),
      .eye_next_y       (eye_next_y),
      .eye_next_z       (eye_next_z)
  );

  pcu_reg_bridge bridge (
      .cfg_clk          (cfg_clk),
      .cfg_rst          (cfg_rst),
      .reg_req          (reg_req),
      .reg_write        (reg_write),
      .reg_addr         (reg_addr),
      .reg_wdata        (reg_wdata),
      .reg_ack          (reg_ack),
      .reg_rdata        (reg_rdata),
      .clk              (core_clk),
      .rst              (register_rst),
      .cfg_rst_core     (cfg_rst_core),
      .access_valid     (access_valid),
      .access_write     (access_write),
      .access_address   (access_address),
      .access_write_data(access_write_data),
      .access_read_data (access_read_data)
  );

endmodule
