// Point and header banks, reissue of survivors and the survivor port.
module pcu_store (
    input  logic          clk,
    input  logic          rst_sync,        // synchronized reset, before its copies
    input  logic          scan_en,
    input  logic          hw_valid,
    output logic          hw_ready,
    input  logic [5:0]    hw_sent_entry,   // word of the last edge's handshake
    input  logic [255:0]  hw_sent_data,
    input  logic [3:0]    pw_valid,        // lane hands a word on, within its credit
    output logic [3:0]    pw_credit,       // a word of the lane went to its bank
    input  logic [23:0]   pw_sent_entry,   // words of the last edge's handshakes
    input  logic [11:0]   pw_sent_pair,
    input  logic [11:0]   pw_sent_rot,
    input  logic [1023:0] pw_sent_data,
    input  logic          vd_valid,
    input  logic [5:0]    vd_entry,
    input  logic          vd_survive,
    input  logic [4:0]    vd_count,
    input  logic [255:0]  vd_info,
    output logic [6:0]    retired,
    output logic          srv_valid,
    input  logic          srv_ready,
    output logic [511:0]  srv_data,
    output logic          srv_header,
    output logic          srv_last
);

  // RESETS

  // One copy each for the reissue unit, the point banks, the two header
  // queues and the output queue.
  logic [4:0] unit_rst;

  pcu_reset_copies #(
      .COPIES(5)
  ) reset_copies (
      .clk     (clk),
      .rst_sync(rst_sync),
      .rst     (unit_rst)
  );

  // REISSUE

  logic [3:0] point_sent;
  logic [5:0] next_entry;
  logic       next_drained;
  logic [5:0] retire_entry;
  logic       retire_drained;
  logic       header_read_allowed;
  logic       header_take;
  logic       pop;
  logic       read_valid;
  logic       read_header;
  logic [5:0] read_entry;
  logic [7:0] read_mask;
  logic [7:0] read_mask_next;
  logic       data_valid;
  logic       data_header;
  logic       data_last;
  logic [35:0] data_select;

  pcu_reissue reissue (
      .clk                (clk),
      .rst                (unit_rst[0]),
      .vd_valid           (vd_valid),
      .vd_entry           (vd_entry),
      .vd_survive         (vd_survive),
      .vd_count           (vd_count),
      .rotation_write     (point_sent),
      .rotation_entry     (pw_sent_entry),
      .rotation_value     (pw_sent_rot),
      .next_entry         (next_entry),
      .next_drained       (next_drained),
      .retire_entry       (retire_entry),
      .retire_drained     (retire_drained),
      .header_read_allowed(header_read_allowed),
      .header_take        (header_take),
      .pop                (pop),
      .retired            (retired),
      .read_valid         (read_valid),
      .read_header        (read_header),
      .read_entry         (read_entry),
      .read_mask          (read_mask),
      .read_mask_next     (read_mask_next),
      .data_valid         (data_valid),
      .data_header        (data_header),
      .data_last          (data_last),
      .data_select        (data_select)
  );

  // POINT BANKS

  logic [2047:0] point_read;
  logic [11:0]   point_queued_valid;
  logic [71:0]   point_queued_entry;

  pcu_point_store point_store (
      .clk         (clk),
      .rst         (unit_rst[1]),
      .scan_en     (scan_en),
      .pw_valid    (pw_valid),
      .pw_credit   (pw_credit),
      .sent        (point_sent),
      .sent_entry  (pw_sent_entry),
      .sent_pair   (pw_sent_pair),
      .sent_rot    (pw_sent_rot),
      .sent_data   (pw_sent_data),
      .read_mask   (read_mask),
      .read_mask_next(read_mask_next),
      .read_entry  (read_entry),
      .read_data   (point_read),
      .queued_valid(point_queued_valid),
      .queued_entry(point_queued_entry)
  );

  // HEADER BANKS

  logic         header_read;
  logic         header_valid;
  logic [5:0]   header_entry;
  logic [255:0] header_data;
  logic         header_second_valid;
  logic [5:0]   header_second_entry;
  logic [255:0] header_low;
  logic         info_push;
  logic         info_ready;
  logic         info_valid;
  logic [5:0]   info_entry;
  logic [255:0] info_data;
  logic         info_second_valid;
  logic [5:0]   info_second_entry;
  logic [255:0] header_high;

  assign header_read = read_valid && read_header;

  // The queues' gate enables take header_read from copies of their own,
  // loaded from the reissue's take, because the reissue's read flags fan out
  // to every bank and arrive too late for the gates' clock pins.
  logic header_queue_read;
  logic info_queue_read;

  (* keep *)
  always_ff @(posedge clk) begin
    header_queue_read <= !unit_rst[2] && header_take;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    info_queue_read <= !unit_rst[3] && header_take;
  end

  // A header word is taken on one edge and written into its queue on the
  // next, from a register next to the queue, and its data is read from the
  // header input on that cycle. Room is judged after this cycle's push and
  // pop, so the queue always has room for the word in flight.
  logic header_sent;
  logic header_queue_ready;
  logic header_pop;

  assign header_pop = header_valid && !header_queue_read;
  assign hw_ready = header_second_valid ? header_pop : !(header_sent && header_valid && !header_pop);

  always_ff @(posedge clk) begin
    if (unit_rst[2]) begin
      header_sent <= 1'b0;
    end else begin
      header_sent <= hw_valid && hw_ready;
    end
  end

  pcu_write_queue #(
      .WIDTH(256)
  ) header_queue (
      .clk         (clk),
      .rst         (unit_rst[2]),
      .scan_en     (scan_en),
      .in_valid    (header_sent),
      .in_entry    (hw_sent_entry),
      .in_data     (hw_sent_data),
      .in_ready    (header_queue_ready),
      .head_valid  (header_valid),
      .head_entry  (header_entry),
      .head_data   (header_data),
      .head_pop    (!header_queue_read),
      .second_valid(header_second_valid),
      .second_entry(header_second_entry),
      .third_valid (),
      .third_entry ()
  );

  pcu_sram_64x256 header_bank_low (
      .clk       (clk),
      .enable    (header_read || header_valid),
      .write     (!header_read),
      .address   (header_read ? read_entry : header_entry),
      .write_data(header_data),
      .read_data (header_low)
  );

  // Only survivors write bank 1. The reissue plans a header read only while
  // this queue will hold at most one word, and bank 1 is never read in two
  // cycles running, so a verdict always finds room.
  assign info_push = vd_valid && vd_survive;

  pcu_write_queue #(
      .WIDTH          (256),
      .TAKE_WHILE_FULL(1'b1)
  ) info_queue (
      .clk         (clk),
      .rst         (unit_rst[3]),
      .scan_en     (scan_en),
      .in_valid    (info_push),
      .in_entry    (vd_entry),
      .in_data     (vd_info),
      .in_ready    (info_ready),
      .head_valid  (info_valid),
      .head_entry  (info_entry),
      .head_data   (info_data),
      .head_pop    (!info_queue_read),
      .second_valid(info_second_valid),
      .second_entry(info_second_entry),
      .third_valid (),
      .third_entry ()
  );

  assign header_read_allowed = !info_second_valid && !(info_valid && header_read && info_push);

  pcu_sram_64x256 header_bank_high (
      .clk       (clk),
      .enable    (header_read || info_valid),
      .write     (!header_read),
      .address   (header_read ? read_entry : info_entry),
      .write_data(info_data),
      .read_data (header_high)
  );

  // WRITES IN FLIGHT

  // A word counts from the cycle after its handshake until its bank has
  // taken it. The handshake cycle itself is left out, because it waits on the
  // slot allocation, and no patch can have its verdict by then: a header is
  // written on its take, and a pair no later than the take of its point.
  logic [20:0] pending_valid;
  logic [5:0]  pending_entry [21];

  always_comb begin
    for (int index = 0; index < 12; index++) begin
      pending_valid[index] = point_queued_valid[index];
      pending_entry[index] = point_queued_entry[6*index +: 6];
    end
    for (int lane = 0; lane < 4; lane++) begin
      pending_valid[12+lane] = point_sent[lane];
      pending_entry[12+lane] = pw_sent_entry[6*lane +: 6];
    end
    pending_valid[16] = header_sent;
    pending_entry[16] = hw_sent_entry;
    pending_valid[17] = header_valid;
    pending_entry[17] = header_entry;
    pending_valid[18] = header_second_valid;
    pending_entry[18] = header_second_entry;
    pending_valid[19] = info_valid;
    pending_entry[19] = info_entry;
    pending_valid[20] = info_second_valid;
    pending_entry[20] = info_second_entry;
  end

  always_comb begin
    next_drained = 1'b1;
    retire_drained = 1'b1;
    for (int index = 0; index < 21; index++) begin
      if (pending_valid[index] && pending_entry[index] == next_entry) begin
        next_drained = 1'b0;
      end
      if (pending_valid[index] && pending_entry[index] == retire_entry) begin
        retire_drained = 1'b0;
      end
    end
  end

  // SURVIVOR BEAT

  // Points at or above the count are zeroed, because the bank still holds
  // the pair that an older patch left there.
  logic [511:0] beat;

  always_comb begin
    beat = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 8; bank++) begin
        beat[128*lane +: 128] = beat[128*lane +: 128] | ({128{data_select[9*lane+bank]}} & point_read[256*bank + 128*(lane%2) +: 128]);
      end
      if (lane < 2) begin
        beat[128*lane +: 128] = beat[128*lane +: 128] | ({128{data_select[9*lane+8]}} & header_low[128*(lane%2) +: 128]);
      end else begin
        beat[128*lane +: 128] = beat[128*lane +: 128] | ({128{data_select[9*lane+8]}} & header_high[128*(lane%2) +: 128]);
      end
    end
  end

  pcu_output_queue output_queue (
      .clk           (clk),
      .rst           (unit_rst[4]),
      .scan_en       (scan_en),
      .arrival_valid (data_valid),
      .arrival_data  (beat),
      .arrival_header(data_header),
      .arrival_last  (data_last),
      .srv_valid     (srv_valid),
      .srv_ready     (srv_ready),
      .srv_data      (srv_data),
      .srv_header    (srv_header),
      .srv_last      (srv_last),
      .pop           (pop)
  );

  // CHECKS

  always_ff @(posedge clk) begin
    if (!unit_rst[3]) begin
      info_room: assert (!info_push || info_ready);
    end
    if (!unit_rst[2]) begin
      header_room: assert (!header_sent || header_queue_ready);
    end
    if (!unit_rst[0]) begin
      read_copies: assert (header_queue_read == header_read && info_queue_read == header_read);
    end
  end

endmodule
