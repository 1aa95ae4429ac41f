// Header port skid registers, each with the eye that its accepting edge leaves.
module pcu_header_in (
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_next,         // reset after this edge
    input  logic         scan_en,
    input  logic         hdr_valid,
    output logic         hdr_ready,
    input  logic [511:0] hdr_data,
    input  logic         stop,             // completion throttle
    input  logic [95:0]  eye_next,         // live eye after this edge, z:y:x
    output logic [6:0]   accepted,         // headers accepted, modulo 128
    output logic         head_valid,       // oldest header not yet taken
    output logic [511:0] head_data,
    output logic [95:0]  head_eye,
    output logic [31:0]  head_cutoff,      // the cutoff word of head_data, from a flop
    output logic [3:0]   head_age,         // cycles since acceptance, less one, held at 15
    output logic         head_may_be_valid, // registered, set whenever head_valid is
    input  logic         head_take,
    output logic         hw_valid,
    input  logic         hw_ready,
    output logic [5:0]   sent_entry,       // word taken by the store on the last edge
    output logic [255:0] sent_data
);

  // ENTRIES

  logic         valid [2];
  logic         taken [2];             // handed to the header stage
  logic         written [2];           // low half sent to header bank 0
  logic [511:0] data [2];
  logic [3:0]   age [2];
  logic [6:0]   number [2];
  logic [95:0]  held_eye [2];
  logic         accept;
  logic         tail;                  // entry for the next accepted header
  logic         take_pointer;          // entry for the next header stage
  logic [15:0]  take_copy;             // the same, one per word of the data select
  logic [2:0]   eye_take_copy;         // the same, one per eye coordinate
  logic         write_pointer;         // entry for the next bank 0 write

  // Entries are filled, taken and written in turn, so each side keeps its
  // own pointer. The header stage then reads its data through a select
  // straight from a flop, and hdr_valid reaches only the valid flags and
  // the counters.
  assign accept = hdr_valid && hdr_ready;

  // A ready port always has the tail entry free, so the tail is loaded on
  // every ready cycle and becomes valid only when a header came. It takes
  // the eye that the accepting edge leaves, so an eye commit on that edge
  // is already in.
  logic       ready_next;
  logic [1:0] load_enable;               // entry is the tail of a ready port, or reset

  // Each entry's gate enable is a register of its own, worked out a cycle
  // ahead, because the gate's clock pin comes well before its flops' and the
  // enable fans out to every copy of the gate. hdr_valid only picks which
  // entry becomes the tail.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (hdr_valid) begin
        load_enable[entry] <= rst_next || (ready_next && (tail ^ hdr_ready) == 1'(entry));
      end else begin
        load_enable[entry] <= rst_next || (ready_next && tail == 1'(entry));
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic data_clk;

    pcu_clock_gate data_gate (
        .clk        (clk),
        .enable     (load_enable[entry]),
        .test_enable(scan_en),
        .gated_clk  (data_clk)
    );

    logic [511:0] data_q;
    logic [6:0]   number_q;
    logic [95:0]  eye_q;

    always_ff @(posedge data_clk) begin
      data_q <= hdr_data;
      number_q <= accepted;
      eye_q <= eye_next;
    end

    assign data[entry] = data_q;
    assign number[entry] = number_q;
    assign held_eye[entry] = eye_q;
  end

  // HAND-OFF

  logic take_now [2];
  logic write_now [2];
  logic release_now [2];

  assign head_valid = valid[take_pointer] && !taken[take_pointer];

  // The header and eye selects start the cone test's first stage, so every
  // 32-bit word of them has its own copy of the take pointer. A shared
  // pointer put a buffer tree of about 350 ps in front of the subtractors.
  // The copies toggle on their own, which keeps synthesis from merging them.
  always_comb begin
    for (int word = 0; word < 16; word++) begin
      head_data[32*word +: 32] = data[take_copy[word]][32*word +: 32];
    end
    for (int coordinate = 0; coordinate < 3; coordinate++) begin
      head_eye[32*coordinate +: 32] = held_eye[eye_take_copy[coordinate]][32*coordinate +: 32];
    end
  end
  assign head_age = age[take_pointer];

  // The cutoff square starts stage 1 of the cone test with a deep tree, so
  // the cutoff word of the next head is selected a cycle ahead into a
  // register of its own, from the entries' next values.
  logic        take_next;
  logic [31:0] cutoff_next [2];

  assign take_next = !rst && (take_pointer ^ head_take);

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      cutoff_next[entry] = load_enable[entry] ? hdr_data[383:352] : data[entry][383:352];
    end
  end

  always_ff @(posedge clk) begin
    head_cutoff <= cutoff_next[take_next];
  end

  // The store registers the handshake next to its queue and reads the word
  // from here on the next cycle. The entry cannot be reloaded before the end
  // of that cycle, because its gate enable is worked out a cycle ahead.
  assign hw_valid = valid[write_pointer] && !written[write_pointer]
                  && (taken[write_pointer] || (head_take && take_pointer == write_pointer));
  assign sent_entry = number[!write_pointer][5:0];
  assign sent_data = data[!write_pointer][255:0];

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      take_now[entry] = head_take && take_pointer == 1'(entry);
      write_now[entry] = hw_valid && hw_ready && write_pointer == 1'(entry);
      release_now[entry] = valid[entry] && (taken[entry] || take_now[entry]) && (written[entry] || write_now[entry]);
    end
  end

  // STATE

  // A free entry keeps its flags and age at zero, so a new header needs no
  // clear on the accepting edge.
  logic [1:0] held;

  assign held = {1'b0, valid[0] && !release_now[0]} + {1'b0, valid[1] && !release_now[1]};

  // hdr_valid comes late and far from the port, so it only selects between
  // the next valid flags and tail worked out for either case.
  logic [1:0] valid_with_header;
  logic [1:0] valid_without_header;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      valid_without_header[entry] = !rst && valid[entry] && !release_now[entry];
      valid_with_header[entry] = valid_without_header[entry] || (!rst && hdr_ready && tail == 1'(entry));
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      valid[0] <= valid_with_header[0];
      valid[1] <= valid_with_header[1];
      tail <= !rst && (tail ^ hdr_ready);
    end else begin
      valid[0] <= valid_without_header[0];
      valid[1] <= valid_without_header[1];
      tail <= !rst && tail;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taken[0] <= 1'b0;
      taken[1] <= 1'b0;
      written[0] <= 1'b0;
      written[1] <= 1'b0;
      age[0] <= '0;
      age[1] <= '0;
      take_pointer <= 1'b0;
      take_copy <= '0;
      eye_take_copy <= '0;
      write_pointer <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        logic stays;
        stays = valid[entry] && !release_now[entry];
        taken[entry] <= stays && (taken[entry] || take_now[entry]);
        written[entry] <= stays && (written[entry] || write_now[entry]);
        age[entry] <= !valid[entry] ? 4'd0 : (age[entry] == 4'd15 ? 4'd15 : age[entry] + 4'd1);
      end
      take_pointer <= take_pointer ^ head_take;
      take_copy <= take_copy ^ {16{head_take}};
      eye_take_copy <= eye_take_copy ^ {3{head_take}};
      write_pointer <= write_pointer ^ (hw_valid && hw_ready);
    end
  end

  // CONE TEST GATE

  // The cone test's first stage is clocked whenever a header may be taken,
  // from this register alone, and its valid follows the exact take. A header
  // held on the next cycle was either accepted now or is held and not taken.
  always_ff @(posedge clk) begin
    head_may_be_valid <= rst_next || accept || (valid[0] && !taken[0]) || (valid[1] && !taken[1]);
  end

  // ACCEPTED COUNT

  // The acceptance is registered first and the count follows a cycle
  // later, with the count and its successor both kept. The output selects
  // between them with the registered acceptance, so it is unchanged. With
  // hdr_valid as the count's enable, synthesis folded it into the carry of
  // the increment, behind the long wire from the port.
  logic       accept_q;
  logic [6:0] count;
  logic [6:0] count_plus_one;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_q <= 1'b0;
      count <= '0;
      count_plus_one <= 7'd1;
    end else begin
      accept_q <= accept;
      if (accept_q) begin
        count <= count_plus_one;
        count_plus_one <= count_plus_one + 7'd1;
      end
    end
  end

  assign accepted = accept_q ? count_plus_one : count;

  // READY

  assign ready_next = !rst && !stop && (held + {1'b0, hdr_ready}) <= 2'd1;

  always_ff @(posedge clk) begin
    hdr_ready <= ready_next;
  end

endmodule
