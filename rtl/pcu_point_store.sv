// Eight point banks with a three-word write queue per lane.
module pcu_point_store (
    input  logic          clk,
    input  logic          rst,
    input  logic          scan_en,
    input  logic [3:0]    pw_valid,        // lane hands a word on, within its credit
    output logic [3:0]    pw_credit,       // a word of the lane went to its bank, one credit back
    output logic [3:0]    sent,            // handshake of the last edge, word in flight
    input  logic [23:0]   sent_entry,
    input  logic [11:0]   sent_pair,
    input  logic [11:0]   sent_rot,
    input  logic [1023:0] sent_data,
    input  logic [7:0]    read_mask,
    input  logic [7:0]    read_mask_next,  // read_mask after this edge
    input  logic [5:0]    read_entry,
    output logic [2047:0] read_data,
    output logic [11:0]   queued_valid,    // lane k head at 3k, then the second and third words
    output logic [71:0]   queued_entry
);

  // LANE QUEUES

  logic [3:0]       head_valid;
  logic [3:0]       head_next_valid;
  logic [2:0]       head_next_bank [4];
  logic [5:0]       head_entry [4];
  logic [2:0]       head_bank [4];
  logic [255:0]     head_data [4];
  logic [3:0]       head_pop;

  // A pair word is taken on one edge and written into its queue on the
  // next, so the queue's gate enables start at a register next to it.
  logic [3:0] queue_ready;

  // The front counts each lane's words from its handshake until the bank
  // takes them, and hands a word on only while the count leaves a place
  // free. Each pop returns a place, so pw_credit leaves the grant flops.
  assign pw_credit = head_pop;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    logic [2:0] bank;
    logic       second_valid;
    logic [5:0] second_entry;
    logic       third_valid;
    logic [5:0] third_entry;

    assign bank = sent_pair[3*lane +: 3] + sent_rot[3*lane +: 3];

    always_ff @(posedge clk) begin
      if (rst) begin
        sent[lane] <= 1'b0;
      end else begin
        sent[lane] <= pw_valid[lane];
      end
    end

    logic [255:0] head_next_data;

    pcu_write_queue #(
        .WIDTH(259),
        .DEPTH(3)
    ) queue (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .in_valid    (sent[lane]),
        .in_entry    (sent_entry[6*lane +: 6]),
        .in_data     ({bank, sent_data[256*lane +: 256]}),
        .in_ready    (queue_ready[lane]),
        .head_valid  (head_valid[lane]),
        .head_entry  (head_entry[lane]),
        .head_data   ({head_bank[lane], head_data[lane]}),
        .head_pop    (head_pop[lane]),
        .head_next_valid(head_next_valid[lane]),
        .head_next_data({head_next_bank[lane], head_next_data}),
        .second_valid(second_valid),
        .second_entry(second_entry),
        .third_valid (third_valid),
        .third_entry (third_entry)
    );

    assign queued_valid[3*lane +: 3] = {third_valid, second_valid, head_valid[lane]};
    assign queued_entry[18*lane +: 18] = {third_entry, second_entry, head_entry[lane]};
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      lane_room: assert ((sent & ~queue_ready) == '0);
      credit_word: assert ((head_pop & ~head_valid) == '0);
    end
  end

  // ARBITRATION

  // Survivor reads take their banks first. The lane checked first moves on
  // every cycle, so a lane waits at most three cycles behind other lanes.
  // Each bank counts the lane in a register of its own, because one shared
  // count ahead of every bank's grant and write data select had too many
  // loads to reach the SRAM pins in time.
  //
  // The grants are worked out a cycle ahead from the next heads, read mask
  // and priority, and registered. The pops then leave flops, because they
  // reach the queues' gate enables.
  logic [7:0][1:0] priority_lane;
  logic [1:0] priority_next [8];
  logic [7:0][3:0] grant;
  logic [3:0] grant_next [8];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      priority_next[bank] = rst ? 2'd0 : priority_lane[bank] + 2'd1;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic       taken;
      logic [1:0] lane;
      grant_next[bank] = '0;
      taken = read_mask_next[bank];
      for (int step = 0; step < 4; step++) begin
        lane = priority_next[bank] + 2'(step);
        if (!taken && head_next_valid[lane] && head_next_bank[lane] == 3'(bank)) begin
          grant_next[bank][lane] = 1'b1;
          taken = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      priority_lane[bank] <= priority_next[bank];
      grant[bank] <= grant_next[bank];
    end
  end

  always_comb begin
    head_pop = '0;
    for (int bank = 0; bank < 8; bank++) begin
      head_pop = head_pop | grant[bank];
    end
  end

  // BANKS

  for (genvar bank = 0; bank < 8; bank++) begin : banks
    logic         write;
    logic [5:0]   address;
    logic [255:0] write_data;

    assign write = |grant[bank];

    // Grants are one-hot, so the lane words are merged with AND-OR.
    always_comb begin
      address = read_mask[bank] ? read_entry : 6'd0;
      write_data = '0;
      for (int lane = 0; lane < 4; lane++) begin
        address = address | ({6{grant[bank][lane]}} & head_entry[lane]);
        write_data = write_data | ({256{grant[bank][lane]}} & head_data[lane]);
      end
    end

    pcu_sram_64x256 sram (
        .clk       (clk),
        .enable    (read_mask[bank] || write),
        .write     (write),
        .address   (address),
        .write_data(write_data),
        .read_data (read_data[256*bank +: 256])
    );
  end

endmodule
