// Register map of the core domain: enables, eye position, status and counters.
module pcu_registers (
    input  logic        clk,
    input  logic        rst,
    input  logic        access_valid,
    input  logic        access_write,
    input  logic [7:0]  access_address,
    input  logic [31:0] access_write_data,
    output logic [31:0] access_read_data,
    input  logic        ev_verdict,
    input  logic        ev_survive,
    input  logic [2:0]  ev_cull,          // frustum, cone, zero
    input  logic [3:0]  ev_latency,
    input  logic        count_error,
    output logic [2:0]  enables,
    output logic [31:0] eye_next_x,       // the live eye after this edge
    output logic [31:0] eye_next_y,
    output logic [31:0] eye_next_z
);

  // ADDRESSES

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] EYE_X = 8'h01;
  localparam logic [7:0] EYE_Y = 8'h02;
  localparam logic [7:0] EYE_Z = 8'h03;
  localparam logic [7:0] EYE_COMMIT = 8'h04;
  localparam logic [7:0] EYE_LIVE_X = 8'h05;
  localparam logic [7:0] EYE_LIVE_Y = 8'h06;
  localparam logic [7:0] EYE_LIVE_Z = 8'h07;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] LATENCY = 8'h09;
  localparam logic [7:0] CULLED_FRUSTUM = 8'h10;
  localparam logic [7:0] CULLED_CONE = 8'h11;
  localparam logic [7:0] CULLED_ZERO = 8'h12;
  localparam logic [7:0] PATCHES = 8'h13;
  localparam logic [7:0] SURVIVORS = 8'h14;
  localparam logic [7:0] ID = 8'h1F;

  localparam logic [31:0] ID_VALUE = 32'h5043_5501;

  logic write;

  assign write = access_valid && access_write;

  // CONTROL AND EYE

  logic [31:0] shadow_x;
  logic [31:0] shadow_y;
  logic [31:0] shadow_z;

  always_ff @(posedge clk) begin
    if (rst) begin
      enables <= 3'b111;
    end else if (write && access_address == CONTROL) begin
      enables <= access_write_data[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_x <= '0;
      shadow_y <= '0;
      shadow_z <= '0;
    end else if (write) begin
      if (access_address == EYE_X) begin
        shadow_x <= access_write_data;
      end
      if (access_address == EYE_Y) begin
        shadow_y <= access_write_data;
      end
      if (access_address == EYE_Z) begin
        shadow_z <= access_write_data;
      end
    end
  end

  logic [31:0] eye_x;
  logic [31:0] eye_y;
  logic [31:0] eye_z;
  logic        commit;

  assign commit = write && access_address == EYE_COMMIT;

  always_ff @(posedge clk) begin
    if (rst) begin
      eye_x <= '0;
      eye_y <= '0;
      eye_z <= '0;
    end else if (commit) begin
      eye_x <= shadow_x;
      eye_y <= shadow_y;
      eye_z <= shadow_z;
    end
  end

  // A header accepted on this edge takes the eye that the edge leaves.
  assign eye_next_x = commit ? shadow_x : eye_x;
  assign eye_next_y = commit ? shadow_y : eye_y;
  assign eye_next_z = commit ? shadow_z : eye_z;

  // LATENCY

  logic [3:0] latency_max;

  always_ff @(posedge clk) begin
    if (rst) begin
      latency_max <= '0;
    end else if (write && access_address == LATENCY) begin
      latency_max <= '0;
    end else if (ev_verdict && ev_latency > latency_max) begin
      latency_max <= ev_latency;
    end
  end

  // COUNTERS

  logic [31:0] culled_frustum;
  logic [31:0] culled_cone;
  logic [31:0] culled_zero;
  logic [31:0] patches;
  logic [31:0] survivors;

  // A write in the cycle of an increment stands and the increment is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      culled_frustum <= '0;
    end else if (write && access_address == CULLED_FRUSTUM) begin
      culled_frustum <= access_write_data;
    end else if (ev_cull[0]) begin
      culled_frustum <= culled_frustum + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      culled_cone <= '0;
    end else if (write && access_address == CULLED_CONE) begin
      culled_cone <= access_write_data;
    end else if (ev_cull[1]) begin
      culled_cone <= culled_cone + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      culled_zero <= '0;
    end else if (write && access_address == CULLED_ZERO) begin
      culled_zero <= access_write_data;
    end else if (ev_cull[2]) begin
      culled_zero <= culled_zero + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      patches <= '0;
    end else if (write && access_address == PATCHES) begin
      patches <= access_write_data;
    end else if (ev_verdict) begin
      patches <= patches + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      survivors <= '0;
    end else if (write && access_address == SURVIVORS) begin
      survivors <= access_write_data;
    end else if (ev_survive) begin
      survivors <= survivors + 32'd1;
    end
  end

  // READ MUX

  always_comb begin
    case (access_address)
      CONTROL: access_read_data = {29'd0, enables};
      EYE_X: access_read_data = shadow_x;
      EYE_Y: access_read_data = shadow_y;
      EYE_Z: access_read_data = shadow_z;
      EYE_LIVE_X: access_read_data = eye_x;
      EYE_LIVE_Y: access_read_data = eye_y;
      EYE_LIVE_Z: access_read_data = eye_z;
      STATUS: access_read_data = {31'd0, count_error};
      LATENCY: access_read_data = {28'd0, latency_max};
      CULLED_FRUSTUM: access_read_data = culled_frustum;
      CULLED_CONE: access_read_data = culled_cone;
      CULLED_ZERO: access_read_data = culled_zero;
      PATCHES: access_read_data = patches;
      SURVIVORS: access_read_data = survivors;
      ID: access_read_data = ID_VALUE;
      default: access_read_data = '0;
    endcase
  end

endmodule
