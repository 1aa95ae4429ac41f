// Input throttle that keeps every queued completion within the verdict bound.
module pcu_throttle #(
    parameter int BUDGET = 5            // queue entries allowed when the newest arrives
) (
    input  logic        clk,
    input  logic        header_taken,   // header stage takes a header
    input  logic [7:0]  header_count,
    input  logic [4:0]  waiting,        // completion queue behind its issue register
    input  logic [1:0]  waiting_ready,  // of them, entries free to go, up to 3
    input  logic [2:0]  arriving_ready, // completions entering the queue this cycle
    input  logic [2:0]  arriving_late,
    input  logic [3:0]  lane_valid,     // lane has a point waiting in the skid
    input  logic [3:0]  lane_last,
    input  logic [3:0]  lane_active,    // lane is inside a patch
    input  logic [27:0] lane_patch,
    input  logic [19:0] lane_index,     // points of the lane's patch handed on so far
    input  logic        header_ready,   // hdr_ready, registered
    input  logic        header_now,     // a header waits for the header stage
    input  logic [6:0]  header_next,    // next header for the header stage
    input  logic [6:0]  point_next,     // next patch to start on a lane
    input  logic [6:0]  accepted,       // headers accepted so far
    input  logic [3:0]  queue_backlog,  // lane write queue has fewer than two places after this cycle
    output logic        stop_points,
    output logic        stop_headers
);

  function automatic logic older(input logic [6:0] a, input logic [6:0] b);
    return 7'(a - b) >= 7'd64;
  endfunction

  // The readies act three edges later, so the count is taken at the first
  // cycle in which a completion from a beat accepted next could leave the
  // queue: the entries and arrivals, the completions already in flight and
  // every completion that the next two beats of each port could bring, less
  // what the queue drains in three cycles. It assumes that every waiting
  // point is handed on.
  // A lane needs three points for a patch, so it finishes at most once in
  // that span. A lane point completes a patch only if its header came first,
  // and a header only a patch that has started on a lane.
  function automatic logic [2:0] ones(input logic [3:0] bits);
    return 3'({1'b0, bits[0]} + {1'b0, bits[1]}) + 3'({1'b0, bits[2]} + {1'b0, bits[3]});
  endfunction

  // HEADER COUNTS

  // The count of every patch whose header has passed the header stage, by
  // patch number. Fewer than 32 patches are in flight, so an entry stays
  // until its patch is done. A lane whose count is known and far away cannot
  // finish in the span.
  logic [4:0] count_of [32];

  always_ff @(posedge clk) begin
    if (header_taken) begin
      count_of[header_next[4:0]] <= header_count < 8'd3 ? 5'd3 : (header_count > 8'd16 ? 5'd16 : header_count[4:0]);
    end
  end

  function automatic logic far(input logic [6:0] patch, input logic [4:0] index);
    return older(patch, header_next) && 6'(index) + 6'd3 < 6'(count_of[patch[4:0]]);
  endfunction

  // A starting lane takes one of the next four patches.
  logic [3:0] start_far;
  logic       starts_far;

  always_comb begin
    for (int rank = 0; rank < 4; rank++) begin
      start_far[rank] = far(point_next + 7'(rank), 5'd0);
    end
    starts_far = &start_far;
  end

  // LANES AND HEADERS

  logic [3:0] finishing;
  logic [3:0] continuing;
  logic [3:0] starting;
  logic [2:0] lane_soon;
  logic [1:0] header_soon;
  logic       header_in_flight;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic has_header;
      has_header = older(lane_active[lane] ? lane_patch[7*lane +: 7] : point_next, accepted);
      finishing[lane] = lane_valid[lane] && lane_last[lane] && has_header;
      starting[lane] = lane_valid[lane] && !lane_active[lane];
      continuing[lane] = (lane_active[lane] || lane_valid[lane]) && !(lane_valid[lane] && lane_last[lane]) && has_header
                       && !(lane_active[lane] ? far(lane_patch[7*lane +: 7], lane_index[5*lane +: 5]) : starts_far);
    end
    lane_soon = ones(continuing);
    header_in_flight = header_now && older(header_next, point_next);
  end

  // Counting from the header now waiting covers the case where it goes. The
  // patches that start now are too young to finish.
  logic [1:0] header_ahead [5];

  always_comb begin
    for (int started = 0; started <= 4; started++) begin
      header_ahead[started] = 2'(older(header_next, point_next + 7'(started)))
                            + 2'(older(header_next + 7'd1, point_next + 7'(started)));
    end
    header_soon = header_ahead[ones(starting)];
  end

  // Arrivals add one each, but those free to go also drain while the three
  // cycles are not used up by the waiting entries. They come last in the
  // cycle, so everything else is first folded into the room they have.
  logic [1:0] drain_room;
  logic [3:0] lane_total;
  logic [2:0] header_total;
  logic [6:0] margin;                  // arrivals that still fit, negative when over already
  logic [3:0] arriving_kept;
  logic       over;

  assign drain_room = 2'd3 - waiting_ready;
  assign lane_total = 4'(ones(finishing)) + 4'(lane_soon);
  assign header_total = 3'(header_in_flight) + 3'(header_soon);
  assign margin = 7'(BUDGET) + 7'(waiting_ready) - 7'(waiting) - 7'(lane_total) - 7'(header_total);
  assign arriving_kept = 4'(arriving_late) + (arriving_ready > 3'(drain_room) ? 4'(arriving_ready - 3'(drain_room)) : 4'd0);
  assign over = margin >= 7'd64 || 7'(arriving_kept) > margin;

  // POINTS ALONE

  // Holding both ports can stop the block for good, as three lanes near
  // their ends and two headers of finished patches overrun the budget with
  // an empty queue. The point port therefore goes on alone while the queue
  // is empty, nothing arrives and the header port is not ready and holds no
  // header. Only patches whose headers are in can then complete, on at most
  // three lanes, which leaves a place to spare.
  logic points_alone;

  assign points_alone = !header_ready && !header_now && waiting == 5'd0 && arriving_ready == 3'd0
                      && arriving_late == 3'd0 && lane_total < 4'(BUDGET);

  // LAST POINTS

  // A last point that waits for its lane's write queue completes behind
  // patches that the count above has already let in. A beat admitted now
  // reaches the skid two cycles later, with a point at most two places past
  // the lane's hand-off index, and the lane sends at most one pair word
  // before a last point there. The port is therefore held while a lane that
  // may end in that beat has fewer than two free places in its queue.
  logic [3:0] may_end;
  logic       hold_last;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      may_end[lane] = lane_active[lane] ? !far(lane_patch[7*lane +: 7], lane_index[5*lane +: 5])
                                        : lane_valid[lane] && !starts_far;
    end
    hold_last = |(may_end & queue_backlog);
  end

  // A port is held only when its next beat could add a completion.
  assign stop_points = (over && lane_soon != 3'd0 && !points_alone) || hold_last;
  assign stop_headers = over && header_soon != 2'd0;

endmodule
