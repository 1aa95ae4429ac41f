// Point port skid registers, handed on lane by lane.
module pcu_point_in (
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_next,         // reset after this edge
    input  logic         scan_en,
    input  logic         pt_valid,
    output logic         pt_ready,
    input  logic [511:0] pt_data,
    input  logic [3:0]   pt_lane_valid,
    input  logic [3:0]   pt_lane_last,
    input  logic         stop,             // completion throttle
    input  logic [3:0]   take,             // lane hands its point on this cycle
    output logic [3:0]   lane_valid,
    output logic [3:0]   lane_gate_valid,  // copies of lane_valid for clock gates
    output logic [3:0]   lane_read_valid,
    output logic [3:0]   lane_last,
    output logic [3:0]   lane_younger,     // point comes from the younger beat
    output logic [3:0]   lane_start_hold,  // a start here would overtake a lower lane
    output logic [511:0] lane_data,
    output logic [511:0] lane_sent_data,   // each lane's point of the last cycle
    output logic [15:0]  lane_age,         // cycles since acceptance, less one, held at 15
    output logic [15:0]  lane_beat
);

  // ENTRIES

  logic [3:0]   last [2];
  logic [511:0] data [2];
  logic [3:0]   age [2];
  logic [3:0]   beat [2];
  logic         newest;                // entry of the last accepted beat
  logic [3:0]   beat_count;            // accepted beats, modulo 16
  logic         used;                  // entry 0 holds points
  logic         accept;
  logic         tail;
  logic [1:0]   write;

  assign accept = pt_valid && pt_ready;
  assign tail = used;
  assign write[0] = accept && !tail;
  assign write[1] = accept && tail;

  // A ready port always has the tail entry free, so the tail is loaded on
  // every ready cycle. Each entry's gate enable is a register of its own,
  // worked out a cycle ahead, because the gate's clock pin comes well before
  // its flops' and the enable fans out to every copy of the gate.
  logic [1:0] load_enable;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         gated_clk;
    logic [511:0] data_q;
    logic [3:0]   last_q;
    logic [3:0]   beat_q;

    pcu_clock_gate gate (
        .clk        (clk),
        .enable     (load_enable[entry]),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= pt_data;
      last_q <= pt_lane_last;
      beat_q <= beat_count;
    end

    assign data[entry] = data_q;
    assign last[entry] = last_q;
    assign beat[entry] = beat_q;
  end

  // LANE HAND-OFF

  // Each lane keeps its own view of the two entries in flops: the point it
  // offers now and whether a younger point of it waits behind.
  logic [3:0] first_valid;
  logic [3:0] first_entry;
  logic [3:0] second_valid;

  assign lane_valid = first_valid;

  // An entry is reloaded one cycle after its last point leaves at the
  // earliest, so a point taken on the last edge can still be read here.
  logic [3:0] sent_entry;

  always_ff @(posedge clk) begin
    sent_entry <= first_entry;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_sent_data[128*lane +: 128] = data[sent_entry[lane]][128*lane +: 128];
      lane_last[lane] = last[first_entry[lane]][lane];
      lane_data[128*lane +: 128] = data[first_entry[lane]][128*lane +: 128];
      lane_age[4*lane +: 4] = age[first_entry[lane]];
      lane_beat[4*lane +: 4] = beat[first_entry[lane]];
    end
  end

  // A younger point hidden behind a held lane may start a patch, so starts
  // on higher lanes of the younger beat wait to keep the patch numbering.
  // Both flags are registered, from the state after this cycle.
  logic [3:0] younger_next;
  logic [3:0] start_hold_next;
  logic       newest_next;

  // OCCUPANCY

  logic [3:0] first_valid_next;
  logic [3:0] first_entry_next;
  logic [3:0] second_valid_next;
  logic [1:0] used_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic arriving;
      arriving = accept && pt_lane_valid[lane];
      if (first_valid[lane] && !take[lane]) begin
        first_valid_next[lane] = 1'b1;
        first_entry_next[lane] = first_entry[lane];
        second_valid_next[lane] = second_valid[lane] || arriving;
      end else if (second_valid[lane]) begin
        first_valid_next[lane] = 1'b1;
        first_entry_next[lane] = !first_entry[lane];
        second_valid_next[lane] = 1'b0;
      end else begin
        first_valid_next[lane] = arriving;
        first_entry_next[lane] = tail;
        second_valid_next[lane] = 1'b0;
      end
    end
    newest_next = accept ? tail : newest;
  end

  // LANE FLAGS

  // The port inputs come late, so the flags are worked out for each case of
  // the beat from registered state alone, and pt_valid and pt_lane_valid
  // only pick the case. An arriving point always lands in the tail entry.
  logic [3:0] lane_kept;
  logic [1:0] used_idle;
  logic [1:0] used_beat;
  logic [3:0] younger_idle;
  logic [3:0] younger_beat;
  logic [3:0] second_idle;
  logic [3:0] second_beat;
  logic [3:0] start_hold_idle;
  logic [3:0] start_hold_beat;
  logic       any_lane;

  assign any_lane = |pt_lane_valid;

  always_comb begin
    used_idle = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_kept[lane] = first_valid[lane] && !take[lane];
      if (lane_kept[lane] || second_valid[lane]) begin
        used_idle[first_entry_next[lane]] = 1'b1;
      end
      if (lane_kept[lane] && second_valid[lane]) begin
        used_idle[!first_entry_next[lane]] = 1'b1;
      end
    end
    used_beat = used_idle;
    used_beat[tail] = 1'b1;

    for (int lane = 0; lane < 4; lane++) begin
      younger_idle[lane] = (&used_idle) && first_entry_next[lane] == newest;
      younger_beat[lane] = (any_lane ? (&used_beat) : (&used_idle)) && first_entry_next[lane] == tail;
      second_idle[lane] = lane_kept[lane] && second_valid[lane];
      second_beat[lane] = lane_kept[lane] && (second_valid[lane] || pt_lane_valid[lane]);
    end

    start_hold_idle[0] = 1'b0;
    start_hold_idle[1] = younger_idle[1] && second_idle[0];
    start_hold_idle[2] = younger_idle[2] && (|second_idle[1:0]);
    start_hold_idle[3] = younger_idle[3] && (|second_idle[2:0]);
    start_hold_beat[0] = 1'b0;
    start_hold_beat[1] = younger_beat[1] && second_beat[0];
    start_hold_beat[2] = younger_beat[2] && (|second_beat[1:0]);
    start_hold_beat[3] = younger_beat[3] && (|second_beat[2:0]);

    younger_next = accept ? younger_beat : younger_idle;
    start_hold_next = accept ? start_hold_beat : start_hold_idle;
    used_next = (accept && any_lane) ? used_beat : used_idle;
  end

  // Without the beat of this edge, which the ready cannot wait for.
  logic [1:0] kept;
  logic       none_kept;

  always_comb begin
    kept = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (first_valid[lane] && !take[lane]) begin
        kept[first_entry[lane]] = 1'b1;
      end
      if (second_valid[lane]) begin
        kept[!first_entry[lane]] = 1'b1;
      end
    end
    none_kept = !(|second_valid) && (&(~first_valid | take));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= '0;
      first_entry <= '0;
      second_valid <= '0;
      used <= 1'b0;
      age[0] <= '0;
      age[1] <= '0;
      newest <= 1'b0;
      lane_younger <= '0;
      lane_start_hold <= '0;
      beat_count <= '0;
    end else begin
      first_valid <= first_valid_next;
      first_entry <= first_entry_next;
      second_valid <= second_valid_next;
      used <= used_next[0];
      for (int entry = 0; entry < 2; entry++) begin
        if (write[entry]) begin
          age[entry] <= '0;
        end else if (age[entry] != 4'd15) begin
          age[entry] <= age[entry] + 4'd1;
        end
      end
      newest <= newest_next;
      lane_younger <= younger_next;
      lane_start_hold <= start_hold_next;
      if (accept) begin
        beat_count <= beat_count + 4'd1;
      end
    end
  end

  // Two more copies of lane_valid drive the clock gates of the lanes and of
  // the accumulator's early reads. Those gates open on every offered point
  // and not only on the taken ones, so the enables leave a flop directly.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_gate_valid <= '0;
    end else begin
      lane_gate_valid <= first_valid_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_read_valid <= '0;
    end else begin
      lane_read_valid <= first_valid_next;
    end
  end

  // A beat is assumed to arrive whenever the ready is high, because the
  // ready is decided before the valid of this cycle has reached a flop.
  logic ready_next;

  assign ready_next = !rst && !stop && (pt_ready ? none_kept : !(&kept));

  always_ff @(posedge clk) begin
    pt_ready <= ready_next;
  end

  // The next tail is the entry that stays free, so the ports only pick
  // between the two cases of the beat.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (accept && any_lane) begin
        load_enable[entry] <= rst_next || (ready_next && used_beat[0] == 1'(entry));
      end else begin
        load_enable[entry] <= rst_next || (ready_next && used_idle[0] == 1'(entry));
      end
    end
  end

endmodule
