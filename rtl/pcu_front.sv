// Front end: patch numbering, bounds, completion and the verdict.
module pcu_front #(
    parameter int SLOTS = 16,
    parameter int CONE_LATENCY = 8,         // pcu_cone_test pipeline
    parameter int FRUSTUM_LATENCY = 3       // pcu_frustum_test pipeline
) (
    input  logic          clk,
    input  logic          rst_sync,        // synchronized reset, before its copies
    input  logic          scan_en,
    input  logic          hdr_valid,
    output logic          hdr_ready,
    input  logic [511:0]  hdr_data,
    input  logic          pt_valid,
    output logic          pt_ready,
    input  logic [511:0]  pt_data,
    input  logic [3:0]    pt_lane_valid,
    input  logic [3:0]    pt_lane_last,
    input  logic [31:0]   eye_next_x,      // live eye after this edge
    input  logic [31:0]   eye_next_y,
    input  logic [31:0]   eye_next_z,
    input  logic [2:0]    enables,
    output logic          hw_valid,
    input  logic          hw_ready,
    output logic [5:0]    hw_sent_entry,   // header word that the store took on the last edge
    output logic [255:0]  hw_sent_data,
    output logic [3:0]    pw_valid,        // lane hands a word on, within its credit
    input  logic [3:0]    pw_credit,       // a word of the lane went to its bank
    output logic [23:0]   pw_sent_entry,   // pair words that the store took on the last edge
    output logic [11:0]   pw_sent_pair,
    output logic [11:0]   pw_sent_rot,
    output logic [1023:0] pw_sent_data,
    output logic          vd_valid,
    output logic [5:0]    vd_entry,
    output logic          vd_survive,
    output logic [4:0]    vd_count,
    output logic [255:0]  vd_info,
    input  logic [6:0]    retired,
    output logic          ev_verdict,
    output logic          ev_survive,
    output logic [2:0]    ev_cull,
    output logic [3:0]    ev_latency,
    output logic          count_error
);

  localparam int TAG_BITS = $clog2(SLOTS);

  // A header's patch may enter the frustum test once its cone result is
  // due no later than the frustum result. Until then it is late.
  localparam int LATE = CONE_LATENCY - FRUSTUM_LATENCY - 1;

  // Queue entries allowed when a completion arrives: a last point accepted
  // on edge 0 completes in cycle 2 and must enter the frustum test by cycle
  // 9 - FRUSTUM_LATENCY.
  localparam int BUDGET = 7 - FRUSTUM_LATENCY;

  // RESETS

  // One copy for each unit: header input, point input, slot allocation, the
  // four bound lanes, accumulator, cone test, patch table, completion queue
  // and verdict, in that order.
  logic [11:0] unit_rst;

  pcu_reset_copies #(
      .COPIES(12)
  ) reset_copies (
      .clk     (clk),
      .rst_sync(rst_sync),
      .rst     (unit_rst)
  );

  // THROTTLE

  logic [3:0]  lane_valid;
  logic [3:0]  lane_gate_valid;
  logic [3:0]  lane_read_valid;
  logic [3:0]  lane_last;
  logic        stop_points;
  logic        stop_headers;
  logic [4:0]  queue_waiting;
  logic [1:0]  queue_ready;
  logic [2:0]  arriving_ready;
  logic [2:0]  arriving_late;
  logic [3:0]  lane_active;
  logic [27:0] lane_patch;
  logic [19:0] lane_index;
  logic [6:0]  accepted;
  logic [6:0]  point_next;
  logic         header_valid;
  logic [511:0] header_data;
  logic        header_grant;
  logic [6:0]  header_patch;
  logic [4:0]  done_valid;
  logic [4:0]  may_be_done;
  logic [3:0]  queue_backlog;

  pcu_throttle #(
      .BUDGET(BUDGET)
  ) throttle (
      .clk          (clk),
      .header_taken (header_grant),
      .header_count (header_data[39:32]),
      .lane_index   (lane_index),
      .waiting      (queue_waiting),
      .waiting_ready (queue_ready),
      .arriving_ready(arriving_ready),
      .arriving_late (arriving_late),
      .lane_valid   (lane_valid),
      .lane_last    (lane_last),
      .lane_active  (lane_active),
      .lane_patch   (lane_patch),
      .header_ready (hdr_ready),
      .header_now   (header_valid),
      .header_next  (header_patch),
      .point_next   (point_next),
      .accepted     (accepted),
      .queue_backlog(queue_backlog),
      .stop_points  (stop_points),
      .stop_headers (stop_headers)
  );

  // HEADER INPUT

  logic [95:0]         header_eye;
  logic [3:0]          header_age;
  logic                header_may_be_valid;
  logic [31:0]         header_cutoff;
  logic [TAG_BITS-1:0] header_slot;

  pcu_header_in header_in (
      .clk       (clk),
      .rst       (unit_rst[0]),
      .rst_next  (rst_sync),
      .scan_en   (scan_en),
      .hdr_valid (hdr_valid),
      .hdr_ready (hdr_ready),
      .hdr_data  (hdr_data),
      .stop      (stop_headers),
      .eye_next  ({eye_next_z, eye_next_y, eye_next_x}),
      .accepted  (accepted),
      .head_valid(header_valid),
      .head_data (header_data),
      .head_eye  (header_eye),
      .head_cutoff(header_cutoff),
      .head_age  (header_age),
      .head_may_be_valid(header_may_be_valid),
      .head_take (header_grant),
      .hw_valid  (hw_valid),
      .hw_ready  (hw_ready),
      .sent_entry(hw_sent_entry),
      .sent_data (hw_sent_data)
  );

  // POINT INPUT

  logic [3:0]   lane_younger;
  logic [3:0]   lane_start_hold;
  logic [511:0] lane_data;
  logic [511:0] lane_sent_data;
  logic [15:0]  lane_age;
  logic [15:0]  lane_beat;
  logic [3:0]   lane_take;

  pcu_point_in point_in (
      .clk          (clk),
      .rst          (unit_rst[1]),
      .rst_next     (rst_sync),
      .scan_en      (scan_en),
      .pt_valid     (pt_valid),
      .pt_ready     (pt_ready),
      .pt_data      (pt_data),
      .pt_lane_valid(pt_lane_valid),
      .pt_lane_last (pt_lane_last),
      .stop         (stop_points),
      .take         (lane_take),
      .lane_valid   (lane_valid),
      .lane_gate_valid(lane_gate_valid),
      .lane_read_valid(lane_read_valid),
      .lane_last    (lane_last),
      .lane_younger (lane_younger),
      .lane_start_hold(lane_start_hold),
      .lane_data    (lane_data),
      .lane_sent_data(lane_sent_data),
      .lane_age     (lane_age),
      .lane_beat    (lane_beat)
  );

  // SLOT ALLOCATION

  logic [3:0]            start_request;
  logic [3:0]            start_grant;
  logic [4*TAG_BITS-1:0] start_slot;
  logic [27:0]           start_patch;
  logic                  free_valid;
  logic [TAG_BITS-1:0]   free_slot;

  pcu_slot_alloc #(
      .SLOTS(SLOTS)
  ) slot_alloc (
      .clk           (clk),
      .rst           (unit_rst[2]),
      .start_request (start_request),
      .start_younger (lane_younger),
      .start_grant   (start_grant),
      .start_slot    (start_slot),
      .start_patch   (start_patch),
      .header_request(header_valid),
      .header_grant  (header_grant),
      .header_slot   (header_slot),
      .header_patch  (header_patch),
      .point_next    (point_next),
      .retired       (retired),
      .free_valid    (free_valid),
      .free_slot     (free_slot)
  );

  // WRITE QUEUE CREDITS

  // Each lane counts its pair words from the handshake until a bank takes
  // them, the word in flight included, against the three places of its
  // queue. A word is handed on while a place is free after this cycle's
  // pop, so the lanes keep the rate of a queue that takes words on the
  // handshake.
  logic [3:0] lane_pw_valid;
  logic [3:0] lane_room;
  logic [1:0] queue_words [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_credit
    assign lane_room[lane] = queue_words[lane] != 2'd3 || pw_credit[lane];
    assign pw_valid[lane] = lane_pw_valid[lane] && lane_room[lane];
    assign queue_backlog[lane] = queue_words[lane] == 2'd3 || (queue_words[lane] == 2'd2 && !pw_credit[lane]);

    always_ff @(posedge clk) begin
      if (unit_rst[3+lane]) begin
        queue_words[lane] <= '0;
      end else begin
        queue_words[lane] <= queue_words[lane] + 2'(pw_valid[lane]) - 2'(pw_credit[lane]);
      end
    end
  end

  // BOUND LANES

  logic [4*SLOTS-1:0]    read_select_lane;
  logic [3:0]            fold;
  logic [3:0]            fold_first;
  logic [3:0]            fold_bypass;
  logic [4*SLOTS-1:0]    fold_select;
  logic [511:0]          fold_bound;
  logic [3:0]            fold_non_finite;
  logic [3:0]            point_done;
  logic [4*TAG_BITS-1:0] point_slot;
  logic [27:0]           point_patch;
  logic [19:0]           point_count;
  logic [15:0]           point_age;
  logic [3:0]            overflow;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    pcu_bound_lane #(
        .LANE (lane),
        .SLOTS(SLOTS)
    ) bound_lane (
        .clk            (clk),
        .rst            (unit_rst[3+lane]),
        .rst_next       (rst_sync),
        .scan_en        (scan_en),
        .in_valid       (lane_valid[lane]),
        .in_gate_valid  (lane_gate_valid[lane]),
        .in_data        (lane_data[128*lane +: 128]),
        .in_sent_data   (lane_sent_data[128*lane +: 128]),
        .in_last        (lane_last[lane]),
        .in_beat        (lane_beat[4*lane +: 4]),
        .in_age         (lane_age[4*lane +: 4]),
        .in_start_hold  (lane_start_hold[lane]),
        .take           (lane_take[lane]),
        .start_request  (start_request[lane]),
        .start_grant    (start_grant[lane]),
        .start_slot     (start_slot[TAG_BITS*lane +: TAG_BITS]),
        .start_patch    (start_patch[7*lane +: 7]),
        .pw_valid       (lane_pw_valid[lane]),
        .pw_ready       (lane_room[lane]),
        .pw_sent_entry  (pw_sent_entry[6*lane +: 6]),
        .pw_sent_pair   (pw_sent_pair[3*lane +: 3]),
        .pw_sent_rot    (pw_sent_rot[3*lane +: 3]),
        .pw_sent_data   (pw_sent_data[256*lane +: 256]),
        .active         (lane_active[lane]),
        .patch          (lane_patch[7*lane +: 7]),
        .index          (lane_index[5*lane +: 5]),
        .read_select    (read_select_lane[SLOTS*lane +: SLOTS]),
        .fold           (fold[lane]),
        .fold_first     (fold_first[lane]),
        .fold_bypass    (fold_bypass[lane]),
        .fold_select    (fold_select[SLOTS*lane +: SLOTS]),
        .fold_bound     (fold_bound[128*lane +: 128]),
        .fold_non_finite(fold_non_finite[lane]),
        .event_valid    (point_done[lane]),
        .event_slot     (point_slot[TAG_BITS*lane +: TAG_BITS]),
        .event_patch    (point_patch[7*lane +: 7]),
        .event_count    (point_count[5*lane +: 5]),
        .event_age      (point_age[4*lane +: 4]),
        .overflow       (overflow[lane])
    );
  end

  // ACCUMULATOR

  logic [SLOTS-1:0] read_select;
  logic [127:0]     read_bound;
  logic             read_non_finite;

  pcu_accumulator #(
      .SLOTS(SLOTS)
  ) accumulator (
      .clk            (clk),
      .rst            (unit_rst[7]),
      .scan_en        (scan_en),
      .offered        (lane_read_valid),
      .take_select    (read_select_lane),
      .fold           (fold),
      .fold_first     (fold_first),
      .fold_bypass    (fold_bypass),
      .fold_select    (fold_select),
      .fold_bound     (fold_bound),
      .fold_non_finite(fold_non_finite),
      .read_select    (read_select),
      .read_bound     (read_bound),
      .read_non_finite(read_non_finite)
  );

  // CONE TEST

  logic                cone_valid;
  logic [TAG_BITS-1:0] cone_tag;
  logic                cone_cull;
  logic                zero_cull;

  // Its d' outputs are left open, because the frustum test needs d' before
  // the cone result is out. The patch table derives d' at the header stage.
  pcu_cone_test #(
      .TAG_BITS    (TAG_BITS),
      .LATENCY     (CONE_LATENCY),
      .EARLY_INPUTS(1'b1)
  ) cone_test (
      .clk          (clk),
      .rst          (unit_rst[8]),
      .rst_next     (rst_sync),
      .scan_en      (scan_en),
      .in_valid     (header_grant),
      .in_may_be_valid(header_may_be_valid),
      .in_tag       (header_slot),
      .in_header    (header_data),
      .in_cutoff    (header_cutoff),
      .eye_x        (header_eye[31:0]),
      .eye_y        (header_eye[63:32]),
      .eye_z        (header_eye[95:64]),
      .out_valid    (cone_valid),
      .out_tag      (cone_tag),
      .out_cone_cull(cone_cull),
      .out_zero_cull(zero_cull),
      .out_disp     (),
      .out_disp_nan ()
  );

  // PATCH TABLE AND COMPLETION QUEUE

  logic [5*TAG_BITS-1:0] done_slot;
  logic [34:0]           done_patch;
  logic                  event_valid;
  logic [TAG_BITS-1:0]   event_slot;
  logic                  issue_valid;
  logic [TAG_BITS-1:0]   issue_slot;
  logic [SLOTS-1:0]      issue_select;
  logic [31:0]           issue_disp;
  logic [TAG_BITS-1:0]   verdict_slot;
  logic [5:0]            verdict_entry;
  logic [4:0]            verdict_count;
  logic [31:0]           verdict_disp;
  logic                  verdict_disp_nan;
  logic                  verdict_cone_cull;
  logic                  verdict_zero_cull;
  logic [3:0]            verdict_age;

  pcu_patch_table #(
      .SLOTS(SLOTS)
  ) patch_table (
      .clk              (clk),
      .rst              (unit_rst[9]),
      .header_valid     (header_grant),
      .header_slot      (header_slot),
      .header_patch     (header_patch),
      .header_count     (header_data[39:32]),
      .header_disp      (header_data[511:480]),
      .header_age       (header_age),
      .point_valid      (point_done),
      .point_slot       (point_slot),
      .point_select     (fold_select),
      .point_patch      (point_patch),
      .point_count      (point_count),
      .point_age        (point_age),
      .overflow         (overflow),
      .cone_valid       (cone_valid),
      .cone_tag         (cone_tag),
      .cone_cull        (cone_cull),
      .zero_cull        (zero_cull),
      .free_valid       (free_valid),
      .free_slot        (free_slot),
      .done_valid       (done_valid),
      .may_be_done      (may_be_done),
      .done_slot        (done_slot),
      .done_patch       (done_patch),
      .event_valid      (event_valid),
      .event_slot       (event_slot),
      .issue_slot       (issue_slot),
      .issue_disp       (issue_disp),
      .verdict_slot     (verdict_slot),
      .verdict_entry    (verdict_entry),
      .verdict_count    (verdict_count),
      .verdict_disp     (verdict_disp),
      .verdict_disp_nan (verdict_disp_nan),
      .verdict_cone_cull(verdict_cone_cull),
      .verdict_zero_cull(verdict_zero_cull),
      .verdict_age      (verdict_age),
      .count_error      (count_error)
  );

  pcu_completion_queue #(
      .SLOTS(SLOTS),
      .LATE (LATE)
  ) completion_queue (
      .clk          (clk),
      .rst          (unit_rst[10]),
      .event_valid  (event_valid),
      .event_slot   (event_slot),
      .done_valid   (done_valid),
      .may_be_done  (may_be_done),
      .done_slot    (done_slot),
      .done_patch   (done_patch),
      .issue_valid  (issue_valid),
      .issue_slot   (issue_slot),
      .issue_select (issue_select),
      .waiting      (queue_waiting),
      .waiting_ready (queue_ready),
      .arriving_ready(arriving_ready),
      .arriving_late (arriving_late)
  );

  // VERDICT

  pcu_verdict #(
      .SLOTS          (SLOTS),
      .FRUSTUM_LATENCY(FRUSTUM_LATENCY)
  ) verdict (
      .clk              (clk),
      .rst              (unit_rst[11]),
      .rst_next         (rst_sync),
      .scan_en          (scan_en),
      .enables          (enables),
      .issue_valid      (issue_valid),
      .issue_slot       (issue_slot),
      .issue_select     (issue_select),
      .read_select      (read_select),
      .read_bound       (read_bound),
      .read_non_finite  (read_non_finite),
      .issue_disp       (issue_disp),
      .verdict_slot     (verdict_slot),
      .verdict_entry    (verdict_entry),
      .verdict_count    (verdict_count),
      .verdict_disp     (verdict_disp),
      .verdict_disp_nan (verdict_disp_nan),
      .verdict_cone_cull(verdict_cone_cull),
      .verdict_zero_cull(verdict_zero_cull),
      .verdict_age      (verdict_age),
      .count_error      (count_error),
      .free_valid       (free_valid),
      .free_slot        (free_slot),
      .vd_valid         (vd_valid),
      .vd_entry         (vd_entry),
      .vd_survive       (vd_survive),
      .vd_count         (vd_count),
      .vd_info          (vd_info),
      .ev_verdict       (ev_verdict),
      .ev_survive       (ev_survive),
      .ev_cull          (ev_cull),
      .ev_latency       (ev_latency)
  );

endmodule
