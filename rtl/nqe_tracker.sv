module nqe_tracker #(
  parameter int TRACKER_DEPTH = 16
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic                                  alloc_valid,
  output logic [TRACKER_DEPTH-1:0]              alloc_entry,
  input  logic                                  alloc_link,
  input  logic                                  alloc_ur,
  input  logic                                  alloc_prp,
  input  logic                                  alloc_tail,
  input  logic [9:0]                            alloc_word,
  input  logic [1:0]                            alloc_last_slot,
  input  logic [4:0]                            alloc_lower_address,
  input  logic [2:0]                            alloc_end_lane,
  input  logic [10:0]                           alloc_remaining,
  input  logic [5:0]                            alloc_dwords,
  input  logic [15:0]                           alloc_requester_id,
  input  logic [9:0]                            alloc_tag,
  output logic                                  free_any,
  output logic                                  free_any_next,
  output logic                                  split_abort,

  output logic                                  rest_valid,
  output logic                                  rest_valid_next,
  output logic                                  rest_prp,
  output logic [7:0]                            rest_block,
  output logic [10:0]                           rest_remaining,
  output logic [5:0]                            rest_dwords,
  output logic [15:0]                           rest_requester_id,
  output logic [9:0]                            rest_tag,
  input  logic                                  rest_take,

  output logic [TRACKER_DEPTH-1:0]              entry_active,
  output logic [TRACKER_DEPTH-1:0]              entry_prp,
  output logic [TRACKER_DEPTH-1:0][7:0]         entry_block,
  output logic [TRACKER_DEPTH-1:0][3:0]         entry_beats,
  output logic [TRACKER_DEPTH-1:0][3:0]         entry_granted,
  output logic [TRACKER_DEPTH-1:0][TRACKER_DEPTH-1:0] entry_older,
  input  logic [TRACKER_DEPTH-1:0]              grant,
  input  logic [TRACKER_DEPTH*4-1:0]            grant_beat,
  input  logic [TRACKER_DEPTH-1:0]              hazard,
  input  logic [TRACKER_DEPTH-1:0]              blocked,
  output logic [TRACKER_DEPTH-1:0]              kill,

  input  logic [TRACKER_DEPTH*4-1:0]            land_slot,
  input  logic [255:0]                          land_data,

  output logic [TRACKER_DEPTH-1:0]              entry_pickable,
  output logic [TRACKER_DEPTH*4-1:0][3:0]       slot_age,
  output logic [TRACKER_DEPTH-1:0]              entry_ur,
  output logic [TRACKER_DEPTH-1:0][1:0]         entry_start_slot,
  output logic [TRACKER_DEPTH-1:0][1:0]         entry_last_slot,
  output logic [TRACKER_DEPTH-1:0][4:0]         entry_lower_address,
  output logic [TRACKER_DEPTH-1:0][2:0]         entry_end_lane,
  output logic [TRACKER_DEPTH-1:0][10:0]        entry_remaining,
  output logic [TRACKER_DEPTH-1:0][5:0]         entry_dwords,
  output logic [TRACKER_DEPTH-1:0][15:0]        entry_requester_id,
  output logic [TRACKER_DEPTH-1:0][9:0]         entry_tag,
  output logic [TRACKER_DEPTH*4-1:0][255:0]     buffer,
  output logic [TRACKER_DEPTH*4-1:0]            landed,
  input  logic [TRACKER_DEPTH-1:0]              pick,
  input  logic [TRACKER_DEPTH-1:0]              finish,

  output logic [4:0]                            free_entries
);

  localparam int DEPTH = TRACKER_DEPTH;
  localparam int SLOTS = TRACKER_DEPTH * 4;
  localparam int GROUPS = (TRACKER_DEPTH + 3) / 4;
  localparam int HEADER_WIDTH = 66;

  logic control_clk;

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] rest;
  logic [DEPTH-1:0] rest_next;
  logic [DEPTH-1:0] started;
  logic [DEPTH-1:0] held;
  logic [DEPTH-1:0] held_once;
  logic [DEPTH-1:0] hold_pulse;
  logic [DEPTH-1:0] chain;
  logic [3:0] age [SLOTS];
  logic [3:0] granted [DEPTH];
  logic [DEPTH-1:0] ancestor [DEPTH];

  logic [DEPTH*DEPTH-1:0] older_pair;
  wire [HEADER_WIDTH-1:0] header_q [DEPTH];
  wire [3:0] beats_q [DEPTH];
  wire [255:0] slot_q [SLOTS];
  logic [DEPTH-1:0] header_tail;

  logic [DEPTH-1:0] free_pick;
  logic [DEPTH-1:0] older_row;
  logic [DEPTH-1:0] alloc;
  logic [DEPTH-1:0] drop;
  logic [DEPTH-1:0] hold;
  logic [DEPTH-1:0] release_hold;
  logic [DEPTH-1:0] to_rest;
  logic [DEPTH-1:0] rest_pick;
  logic [DEPTH-1:0] rest_free;
  logic [DEPTH-1:0] all_granted;
  logic [DEPTH-1:0] self_grant;
  logic [1:0] alloc_start;
  logic [1:0] alloc_last;
  logic [3:0] alloc_beats;
  logic [4:0] free_count;
  logic [GROUPS-1:0][2:0] group_count;

  nqe_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // free entry, lowest index first
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      free_pick[e] = ~valid[e] & &(valid | ~DEPTH'((1 << e) - 1));
    end
  end

  assign alloc = free_pick & {DEPTH{alloc_valid}};
  assign alloc_entry = alloc;
  assign alloc_start = alloc_ur ? 2'd0 : alloc_word[1:0];
  assign alloc_last = alloc_ur ? 2'd0 : alloc_last_slot;

  // beat slots of the chunk, kept as a mask so that the grant cycle does not
  // decode the first and last slot
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      alloc_beats[b] = (2'(b) >= alloc_start) && (2'(b) <= alloc_last);
    end
  end

  // age order, kept as the upper triangle
  // bit i * DEPTH + j with i < j is set while entry i is older than entry j
  always_ff @(posedge control_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (alloc[j]) begin
          older_pair[i*DEPTH+j] <= 1'b1;
        end else if (alloc[i]) begin
          older_pair[i*DEPTH+j] <= 1'b0;
        end
      end
    end
  end

  // row e holds the entries older than entry e
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      older_row = '0;
      for (int o = 0; o < DEPTH; o++) begin
        if (o < e) begin
          older_row[o] = older_pair[o*DEPTH+e];
        end else if (o > e) begin
          older_row[o] = ~older_pair[e*DEPTH+o];
        end
      end
      entry_older[e] = older_row;
    end
  end

  // drop and hold
  // a chunk whose earlier chunk went on hold is dropped one cycle later, and a
  // grant made in between is killed in the read pipeline like any other
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int b = 0; b < 4; b++) begin
        granted[e][b] = age[e*4+b][0];
      end
      all_granted[e] = (beats_q[e] & ~granted[e]) == 4'b0000;
      drop[e] = valid[e] & ~rest[e] & |(ancestor[e] & hold_pulse);
      entry_active[e] = valid[e] & ~rest[e] & ~entry_ur[e] & ~held[e] & ~all_granted[e] & ~drop[e];
      self_grant[e] = valid[e] & entry_ur[e] & ~granted[e][0];
      to_rest[e] = finish[e] & held_once[e] & ~header_tail[e];
    end
  end

  assign hold = entry_active & hazard;
  assign release_hold = valid & held & ~blocked;

  assign kill = hold | drop;
  assign split_abort = |(chain & hold_pulse);

  // rest of a held request, oldest first
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      rest_pick[e] = valid[e] & rest[e] & ~|(valid & rest & entry_older[e]);
    end
  end

  assign rest_free = rest_pick & {DEPTH{rest_take}};

  always_comb begin
    rest_prp = 1'b0;
    rest_block = '0;
    rest_remaining = '0;
    rest_dwords = '0;
    rest_requester_id = '0;
    rest_tag = '0;
    for (int e = 0; e < DEPTH; e++) begin
      rest_prp = rest_prp | (rest_pick[e] & entry_prp[e]);
      rest_block = rest_block | ({8{rest_pick[e]}} & entry_block[e]);
      rest_remaining = rest_remaining | ({11{rest_pick[e]}} & entry_remaining[e]);
      rest_dwords = rest_dwords | ({6{rest_pick[e]}} & entry_dwords[e]);
      rest_requester_id = rest_requester_id | ({16{rest_pick[e]}} & entry_requester_id[e]);
      rest_tag = rest_tag | ({10{rest_pick[e]}} & entry_tag[e]);
    end
  end

  // entry state
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      if (alloc[e]) begin
        valid_next[e] = 1'b1;
      end else if (drop[e] | rest_free[e] | (finish[e] & ~to_rest[e])) begin
        valid_next[e] = 1'b0;
      end else begin
        valid_next[e] = valid[e];
      end
      rest_next[e] = ~alloc[e] & (rest[e] | to_rest[e]);
    end
  end

  // the decoder's ready path starts from these two flags, kept one cycle ahead
  assign free_any_next = ~&valid_next;
  assign rest_valid_next = |(valid_next & rest_next);

  always_ff @(posedge control_clk) begin
    if (reset) begin
      free_any <= 1'b1;
      rest_valid <= 1'b0;
    end else begin
      free_any <= free_any_next;
      rest_valid <= rest_valid_next;
    end
  end

  always_ff @(posedge control_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (reset) begin
        valid[e] <= 1'b0;
        held[e] <= 1'b0;
        hold_pulse[e] <= 1'b0;
      end else begin
        valid[e] <= valid_next[e];
        if (alloc[e] | release_hold[e]) begin
          held[e] <= 1'b0;
        end else if (hold[e]) begin
          held[e] <= 1'b1;
        end
        hold_pulse[e] <= hold[e];
      end
    end
  end

  always_ff @(posedge control_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      rest[e] <= rest_next[e];
      if (alloc[e]) begin
        started[e] <= 1'b0;
        held_once[e] <= 1'b0;
      end else begin
        if (pick[e]) begin
          started[e] <= 1'b1;
        end
        if (hold[e]) begin
          held_once[e] <= 1'b1;
        end
      end
    end
  end

  // grant age of every beat slot, bit k set once granted k edges ago
  // an unsupported request grants its slot 0 to itself one cycle after it is
  // written, so that it leaves at the same edge as an uncontended one-beat read
  always_ff @(posedge control_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int b = 0; b < 4; b++) begin
        if (alloc[e] | hold[e]) begin
          age[e*4+b] <= 4'b0000;
        end else if (grant_beat[e*4+b] || (self_grant[e] && b == 0)) begin
          age[e*4+b] <= 4'b0001;
        end else begin
          age[e*4+b] <= {age[e*4+b][2:0], age[e*4+b][0]};
        end
      end
    end
  end

  // earlier chunks of the same request not yet chosen
  always_ff @(posedge control_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (alloc[e]) begin
        ancestor[e] <= chain & ~pick & {DEPTH{alloc_link}} & ~DEPTH'(1 << e);
      end else begin
        ancestor[e] <= ancestor[e] & ~pick;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      chain <= '0;
    end else if (alloc_valid & alloc_link) begin
      chain <= (chain & ~pick) | alloc;
    end else if (alloc_valid) begin
      chain <= alloc;
    end else begin
      chain <= chain & ~pick;
    end
  end

  // landed flags, checked when a beat leaves
  always_ff @(posedge control_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int b = 0; b < 4; b++) begin
        if (alloc[e] | kill[e]) begin
          landed[e*4+b] <= 1'b0;
        end else if (grant_beat[e*4+b]) begin
          landed[e*4+b] <= 1'b0;
        end else if (land_slot[e*4+b]) begin
          landed[e*4+b] <= 1'b1;
        end
      end
    end
  end

  // chunk header, written once per allocation
  generate
    for (genvar g = 0; g < DEPTH; g++) begin : g_header
      logic header_clk;

      nqe_clock_gate u_gate_header (
        .clk         (clk),
        .enable      (alloc[g]),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
      );

      logic [HEADER_WIDTH-1:0] header;
      logic [3:0] beats;

      always_ff @(posedge header_clk) begin
        header <= {alloc_ur, alloc_prp, alloc_tail, alloc_word[9:2], alloc_start, alloc_last, alloc_lower_address, alloc_end_lane, alloc_remaining, alloc_dwords, alloc_requester_id, alloc_tag};
        beats <= alloc_beats;
      end

      assign header_q[g] = header;
      assign beats_q[g] = beats;
    end
  endgenerate

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      {entry_ur[e], entry_prp[e], header_tail[e], entry_block[e], entry_start_slot[e], entry_last_slot[e], entry_lower_address[e], entry_end_lane[e], entry_remaining[e], entry_dwords[e], entry_requester_id[e], entry_tag[e]} = header_q[e];
      entry_granted[e] = granted[e];
      entry_beats[e] = beats_q[e];
      entry_pickable[e] = valid[e] & ~rest[e] & ~started[e] & ~|ancestor[e];
    end
  end

  // read buffer, one gate per beat slot
  generate
    for (genvar g = 0; g < SLOTS; g++) begin : g_slot
      logic slot_clk;

      nqe_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (land_slot[g]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      logic [255:0] slot;

      always_ff @(posedge slot_clk) begin
        slot <= land_data;
      end

      assign slot_q[g] = slot;
    end
  endgenerate

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      buffer[s] = slot_q[s];
      slot_age[s] = age[s];
    end
  end

  // free entries for the status register, counted by groups of four
  always_comb begin
    group_count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      group_count[e/4] = group_count[e/4] + {2'b00, ~valid[e]};
    end
    free_count = '0;
    for (int g = 0; g < GROUPS; g++) begin
      free_count = free_count + 5'(group_count[g]);
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      free_entries <= 5'(DEPTH);
    end else begin
      free_entries <= free_count;
    end
  end

  // invariants, judged once a reset has been seen so that a random start does
  // not trip them
  // the start value serves simulation alone, and synthesis drops the flop
  /* verilator lint_off PROCASSINIT */
  logic checking = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge control_clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge control_clk) begin
    if (checking && !reset) begin
      assert (!(|(alloc & valid)));
      assert ((grant & (grant - 1'b1)) == '0);
      assert ((grant & ~entry_active) == '0);
      assert ((pick & ~valid) == '0);
    end
  end

endmodule
