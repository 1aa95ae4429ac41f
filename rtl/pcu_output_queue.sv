// Survivor output queue whose head register drives the srv port.
module pcu_output_queue (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         arrival_valid,
    input  logic [511:0] arrival_data,
    input  logic         arrival_header,
    input  logic         arrival_last,
    output logic         srv_valid,
    input  logic         srv_ready,
    output logic [511:0] srv_data,
    output logic         srv_header,
    output logic         srv_last,
    output logic         pop
);

  // CONTROL

  localparam int WORDS = 3;

  logic [513:0]     buffer [WORDS];
  logic [WORDS-1:0] buffer_valid;
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic         buffer_empty;
  logic         head_free;
  logic         head_load;
  logic         buffer_read;
  logic         buffer_write;

  // srv_ready arrives late in the cycle, so it only steers enables and the
  // pointers, never a data select.
  assign pop = srv_valid && srv_ready;
  assign head_free = !srv_valid || pop;
  assign buffer_empty = buffer_valid == '0;
  assign head_load = head_free && (!buffer_empty || arrival_valid);
  assign buffer_read = head_free && !buffer_empty;
  assign buffer_write = arrival_valid && !(head_free && buffer_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      srv_valid <= 1'b0;
      buffer_valid <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      srv_valid <= head_load || !head_free;
      if (buffer_read) begin
        buffer_valid[read_pointer] <= 1'b0;
        read_pointer <= read_pointer == 2'(WORDS - 1) ? 2'd0 : read_pointer + 2'd1;
      end
      if (buffer_write) begin
        buffer_valid[write_pointer] <= 1'b1;
        write_pointer <= write_pointer == 2'(WORDS - 1) ? 2'd0 : write_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      buffer_room: assert (!buffer_write || !buffer_valid[write_pointer]);
    end
  end

  // HEAD REGISTER

  logic         head_clk;
  logic [513:0] head_source;

  assign head_source = buffer_empty ? {arrival_header, arrival_last, arrival_data} : buffer[read_pointer];

  pcu_clock_gate head_gate (
      .clk        (clk),
      .enable     (head_load || rst),
      .test_enable(scan_en),
      .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      srv_header <= 1'b0;
      srv_last <= 1'b0;
    end else begin
      srv_header <= head_source[513];
      srv_last <= head_source[512];
    end
    srv_data <= head_source[511:0];
  end

  // BUFFER

  for (genvar index = 0; index < WORDS; index++) begin : entries
    logic         entry_clk;
    logic [513:0] word;

    pcu_clock_gate gate (
        .clk        (clk),
        .enable     ((buffer_write && write_pointer == 2'(index)) || rst),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {arrival_header, arrival_last, arrival_data};
    end

    assign buffer[index] = word;
  end

endmodule
