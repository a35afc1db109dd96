module nqe_tracker #(
  parameter int TRACKER_DEPTH = 16
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic                                  alloc_valid,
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
  output logic                                  split_abort,

  output logic                                  rest_valid,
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
  output logic [TRACKER_DEPTH-1:0][1:0]         entry_next_slot,
  output logic [TRACKER_DEPTH-1:0][TRACKER_DEPTH-1:0] entry_older,
  input  logic [TRACKER_DEPTH-1:0]              grant,
  input  logic [TRACKER_DEPTH-1:0]              hazard,
  input  logic [TRACKER_DEPTH-1:0]              blocked,
  output logic [TRACKER_DEPTH-1:0]              kill,

  input  logic [TRACKER_DEPTH*4-1:0]            land_slot,
  input  logic [255:0]                          land_data,

  output logic [TRACKER_DEPTH-1:0]              entry_pickable,
  output logic [TRACKER_DEPTH-1:0][3:0]         entry_done_age,
  output logic [TRACKER_DEPTH-1:0][1:0]         entry_wait,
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
  logic [DEPTH-1:0][3:0] done_age;
  logic [DEPTH-1:0][1:0] next_slot;
  logic [DEPTH-1:0][DEPTH-1:0] ancestor;

  logic [DEPTH-1:0] header_tail;
  logic [DEPTH-1:0][9:0] header_word;

  logic [DEPTH-1:0] free_pick;
  logic [DEPTH-1:0] alloc;
  logic [DEPTH-1:0] drop;
  logic [DEPTH-1:0] hold;
  logic [DEPTH-1:0] release_hold;
  logic [DEPTH-1:0] to_rest;
  logic [DEPTH-1:0] rest_pick;
  logic [DEPTH-1:0] rest_free;
  logic [DEPTH-1:0] last_grant;
  logic [1:0] alloc_wait;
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
  // an unsupported request waits as a one-beat chunk would, so every read
  // completes at the same edge when uncontended
  assign alloc_wait = alloc_ur ? 2'd3 : alloc_word[1:0] + ~alloc_last_slot;

  // age order, kept as the upper triangle
  genvar gi;
  genvar gj;
  generate
    for (gi = 0; gi < DEPTH; gi++) begin : g_age_row
      assign entry_older[gi][gi] = 1'b0;
      for (gj = gi + 1; gj < DEPTH; gj++) begin : g_age_col
        logic older_pair;
        always_ff @(posedge control_clk) begin
          if (alloc[gj]) begin
            older_pair <= 1'b1;
          end else if (alloc[gi]) begin
            older_pair <= 1'b0;
          end
        end
        assign entry_older[gi][gj] = older_pair;
        assign entry_older[gj][gi] = ~older_pair;
      end
    end
  endgenerate

  // drop and hold
  // A chunk whose earlier chunk went on hold is dropped one cycle later, so a
  // grant made in between is killed in the read pipeline like any other.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      drop[e] = valid[e] & ~rest[e] & |(ancestor[e] & hold_pulse);
      entry_active[e] = valid[e] & ~rest[e] & ~entry_ur[e] & ~held[e] & ~done_age[e][0] & ~drop[e];
      hold[e] = entry_active[e] & hazard[e];
      release_hold[e] = valid[e] & held[e] & ~blocked[e];
      last_grant[e] = (grant[e] & (next_slot[e] == entry_last_slot[e])) | (valid[e] & entry_ur[e] & ~done_age[e][0]);
      to_rest[e] = finish[e] & held_once[e] & ~header_tail[e];
    end
  end

  assign kill = hold | drop;
  assign split_abort = |(chain & hold_pulse);

  // rest of a held request, oldest first
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      rest_pick[e] = valid[e] & rest[e];
      for (int o = 0; o < DEPTH; o++) begin
        if (o != e && valid[o] && rest[o] && entry_older[o][e]) begin
          rest_pick[e] = 1'b0;
        end
      end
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
  always_ff @(posedge control_clk) begin
    if (reset) begin
      free_any <= 1'b1;
      rest_valid <= 1'b0;
    end else begin
      free_any <= ~&valid_next;
      rest_valid <= |(valid_next & rest_next);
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
        next_slot[e] <= alloc_word[1:0];
        done_age[e] <= 4'b0000;
      end else begin
        if (pick[e]) begin
          started[e] <= 1'b1;
        end
        if (hold[e]) begin
          held_once[e] <= 1'b1;
        end
        if (grant[e]) begin
          next_slot[e] <= next_slot[e] + 2'd1;
        end else if (release_hold[e]) begin
          next_slot[e] <= header_word[e][1:0];
        end
        if (hold[e]) begin
          done_age[e] <= 4'b0000;
        end else if (last_grant[e]) begin
          done_age[e] <= 4'b0001;
        end else begin
          done_age[e] <= {done_age[e][2:0], done_age[e][0]};
        end
      end
    end
  end

  // later chunks of one request: each entry keeps its live, unsent predecessors
  always_ff @(posedge control_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int p = 0; p < DEPTH; p++) begin
        if (p == e) begin
          ancestor[e][p] <= 1'b0;
        end else if (alloc[e]) begin
          ancestor[e][p] <= alloc_link & chain[p] & ~pick[p];
        end else begin
          ancestor[e][p] <= ancestor[e][p] & ~pick[p];
        end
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
        end else if (grant[e] && next_slot[e] == 2'(b)) begin
          landed[e*4+b] <= 1'b0;
        end else if (land_slot[e*4+b]) begin
          landed[e*4+b] <= 1'b1;
        end
      end
    end
  end

  // chunk header, written once per allocation
  generate
    for (gi = 0; gi < DEPTH; gi++) begin : g_header
      logic header_clk;
      logic ur;
      logic prp;
      logic tail;
      logic [9:0] word;
      logic [1:0] last_slot;
      logic [1:0] wait_index;
      logic [4:0] lower_address;
      logic [2:0] end_lane;
      logic [10:0] remaining;
      logic [5:0] dwords;
      logic [15:0] requester_id;
      logic [9:0] tag;

      nqe_clock_gate u_gate_header (
        .clk         (clk),
        .enable      (alloc[gi]),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
      );

      always_ff @(posedge header_clk) begin
        ur <= alloc_ur;
        prp <= alloc_prp;
        tail <= alloc_tail;
        word <= alloc_word;
        last_slot <= alloc_last_slot;
        wait_index <= alloc_wait;
        lower_address <= alloc_lower_address;
        end_lane <= alloc_end_lane;
        remaining <= alloc_remaining;
        dwords <= alloc_dwords;
        requester_id <= alloc_requester_id;
        tag <= alloc_tag;
      end

      assign entry_ur[gi] = ur;
      assign entry_prp[gi] = prp;
      assign header_tail[gi] = tail;
      assign header_word[gi] = word;
      assign entry_last_slot[gi] = last_slot;
      assign entry_wait[gi] = wait_index;
      assign entry_lower_address[gi] = lower_address;
      assign entry_end_lane[gi] = end_lane;
      assign entry_remaining[gi] = remaining;
      assign entry_dwords[gi] = dwords;
      assign entry_requester_id[gi] = requester_id;
      assign entry_tag[gi] = tag;
      assign entry_block[gi] = word[9:2];
      assign entry_start_slot[gi] = word[1:0];
      assign entry_next_slot[gi] = next_slot[gi];
      assign entry_done_age[gi] = done_age[gi];
      assign entry_pickable[gi] = valid[gi] & ~rest[gi] & ~started[gi] & ~|ancestor[gi];
    end
  endgenerate

  // read buffer, one gate per beat slot
  generate
    for (gi = 0; gi < SLOTS; gi++) begin : g_slot
      logic slot_clk;
      logic [255:0] slot_data;

      nqe_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (land_slot[gi]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_data <= land_data;
      end

      assign buffer[gi] = slot_data;
    end
  endgenerate

  // free entries for the status register, counted by groups of four
  always_comb begin
    group_count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      group_count[e/4] = group_count[e/4] + 3'(~valid[e]);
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

  always_ff @(posedge control_clk) begin
    if (!reset) begin
      assert (!(|(alloc & valid)));
      assert ((grant & (grant - 1'b1)) == '0);
      assert ((grant & ~entry_active) == '0);
      assert ((pick & ~valid) == '0);
    end
  end

endmodule
