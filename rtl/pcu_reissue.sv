// Reissue of surviving patches in patch order, and the freeing of their entries.
module pcu_reissue (
    input  logic        clk,
    input  logic        rst,
    input  logic        vd_valid,
    input  logic [5:0]  vd_entry,
    input  logic        vd_survive,
    input  logic [4:0]  vd_count,
    input  logic [3:0]  rotation_write,
    input  logic [23:0] rotation_entry,
    input  logic [11:0] rotation_value,
    output logic [5:0]  next_entry,
    input  logic        next_drained,
    output logic [5:0]  retire_entry,
    input  logic        retire_drained,
    input  logic        header_read_allowed,
    output logic        header_take,       // header read on the next cycle
    input  logic        pop,
    output logic [6:0]  retired,
    output logic        read_valid,
    output logic        read_header,
    output logic [5:0]  read_entry,
    output logic [7:0]  read_mask,
    output logic [7:0]  read_mask_next,    // read_mask after this edge
    output logic        data_valid,
    output logic        data_header,
    output logic        data_last,
    output logic [35:0] data_select      // per lane, one-hot: point banks 0 to 7, header bank 8
);

  // ENTRY TABLES

  logic       survive [64];
  logic [4:0] count [64];
  logic [2:0] rotation [64];

  always_ff @(posedge clk) begin
    if (vd_valid) begin
      survive[vd_entry] <= vd_survive;
      count[vd_entry] <= vd_count;
    end
  end

  // Every pair of a patch carries the same rotation, and the four lanes
  // never hold the same entry, so the lane values are merged with AND-OR.
  logic [63:0] rotation_hit;
  logic [2:0]  rotation_next [64];

  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      rotation_hit[entry] = 1'b0;
      rotation_next[entry] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (rotation_write[lane] && rotation_entry[6*lane +: 6] == 6'(entry)) begin
          rotation_hit[entry] = 1'b1;
        end
        rotation_next[entry] = rotation_next[entry] | ({3{rotation_write[lane] && rotation_entry[6*lane +: 6] == 6'(entry)}} & rotation_value[3*lane +: 3]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 64; entry++) begin
      if (rotation_hit[entry]) begin
        rotation[entry] <= rotation_next[entry];
      end
    end
  end

  // PATCH POINTERS

  // Verdicts come in completion order, so a short patch can pass an older
  // long one. Each entry keeps a flag from its verdict until it is freed.
  logic [63:0] decided;
  logic [6:0]  next;             // oldest patch not yet taken or skipped
  logic        next_at_limit;    // 64 patches ahead of the oldest entry
  logic        next_has_verdict;
  logic        next_survive;
  logic        retire_passed;
  logic        retire_survive;
  logic        retire_done;

  assign next_entry = next[5:0];
  assign retire_entry = retired[5:0];
  assign next_at_limit = next == retired + 7'd64;
  assign next_has_verdict = decided[next_entry] && !next_at_limit;
  assign next_survive = survive[next_entry];
  assign retire_passed = retired != next;
  assign retire_survive = survive[retire_entry];

  always_ff @(posedge clk) begin
    if (!rst) begin
      verdict_fresh: assert (!vd_valid || !decided[vd_entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decided <= '0;
    end else begin
      for (int entry = 0; entry < 64; entry++) begin
        if (vd_valid && vd_entry == 6'(entry)) begin
          decided[entry] <= 1'b1;
        end else if (retire_done && retire_entry == 6'(entry)) begin
          decided[entry] <= 1'b0;
        end
      end
    end
  end

  // ISSUE ENGINE

  localparam logic [2:0] QUEUE_DEPTH = 3'd4;  // output head register and three buffer words

  logic       busy;              // point beats of the taken patch remain
  logic [6:0] engine_patch;
  logic [4:0] engine_count;
  logic [1:0] beat;
  logic [2:0] low_bank;
  logic [2:0] pending;           // beats planned and not yet left the block
  logic       issue_ok;
  logic       take;
  logic       skip;
  logic       plan_point;
  logic [4:0] first_point;
  logic       last_point_beat;

  // A beat leaves four cycles after its plan at the earliest. With a word
  // to spare in the output queue, a full rate needs no credit from a beat
  // leaving in the same cycle, so srv_ready only counts beats out here and
  // never reaches the issue decisions.
  assign issue_ok = pending < QUEUE_DEPTH;
  assign plan_point = issue_ok && busy;
  assign take = issue_ok && !busy && next_has_verdict && next_survive && next_drained && header_read_allowed;
  assign skip = next_has_verdict && !next_survive;
  assign header_take = take;
  assign first_point = {1'b0, beat, 2'b00};
  assign last_point_beat = engine_count <= first_point + 5'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      next <= '0;
    end else if (take || skip) begin
      next <= next + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
    end else if (plan_point && last_point_beat) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      engine_patch <= next;
      engine_count <= count[next_entry];
      beat <= '0;
      low_bank <= rotation[next_entry];
    end else if (plan_point) begin
      beat <= beat + 2'd1;
      low_bank <= low_bank + 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= pending + 3'(take || plan_point) - 3'(pop);
    end
  end

  // RETIREMENT

  // A culled patch frees its entry only after its queued writes are in the
  // banks, or they could land on the next patch in that entry.
  assign retire_done = retire_passed && (retire_survive ? !(busy && engine_patch == retired) : retire_drained);

  always_ff @(posedge clk) begin
    if (rst) begin
      retired <= '0;
    end else if (retire_done) begin
      retired <= retired + 7'd1;
    end
  end

  // READ PLAN

  logic [2:0] high_bank;
  logic       high_used;
  logic [3:0] keep;

  assign high_bank = low_bank + 3'd1;
  assign high_used = engine_count > first_point + 5'd2;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      keep[lane] = engine_count > first_point + 5'(lane);
    end
  end

  logic       read_last;
  logic [2:0] read_low_bank;
  logic [2:0] read_high_bank;
  logic [3:0] read_keep;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      read_mask_next[bank] = !rst && plan_point && (low_bank == 3'(bank) || (high_used && high_bank == 3'(bank)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= take || plan_point;
    end
    read_mask <= read_mask_next;
  end

  always_ff @(posedge clk) begin
    read_header <= take;
    read_last <= !take && last_point_beat;
    read_entry <= take ? next_entry : engine_patch[5:0];
    read_low_bank <= low_bank;
    read_high_bank <= high_bank;
    read_keep <= keep;
  end

  // DATA STAGE

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  // Lanes 0 and 1 come from the low bank and lanes 2 and 3 from the high
  // bank. A lane with no select bit set is sent as zero.
  always_ff @(posedge clk) begin
    data_header <= read_header;
    data_last <= read_last;
    for (int lane = 0; lane < 4; lane++) begin
      for (int source = 0; source < 9; source++) begin
        if (source == 8) begin
          data_select[9*lane+source] <= read_header;
        end else if (lane < 2) begin
          data_select[9*lane+source] <= !read_header && read_keep[lane] && read_low_bank == 3'(source);
        end else begin
          data_select[9*lane+source] <= !read_header && read_keep[lane] && read_high_bank == 3'(source);
        end
      end
    end
  end

endmodule
