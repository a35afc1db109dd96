module nqe_read_responder #(
  parameter int TRACKER_DEPTH = 16
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic [TRACKER_DEPTH-1:0]              entry_active,
  input  logic [TRACKER_DEPTH-1:0]              entry_prp,
  input  logic [TRACKER_DEPTH-1:0][7:0]         entry_block,
  input  logic [TRACKER_DEPTH-1:0][3:0]         entry_beats,
  input  logic [TRACKER_DEPTH-1:0][3:0]         entry_granted,
  input  logic [TRACKER_DEPTH-1:0][TRACKER_DEPTH-1:0] entry_older,
  input  logic [TRACKER_DEPTH-1:0]              kill,
  output logic [TRACKER_DEPTH-1:0]              grant,
  output logic [TRACKER_DEPTH*4-1:0]            grant_beat,
  output logic [TRACKER_DEPTH-1:0]              hazard,
  output logic [TRACKER_DEPTH-1:0]              blocked,

  input  logic [TRACKER_DEPTH-1:0]              alloc_entry,
  input  logic [7:0]                            alloc_block,

  input  logic                                  build_wr_valid,
  input  logic                                  build_wr_prp,
  input  logic [1:0]                            build_wr_bank,
  input  logic [7:0]                            build_wr_addr,
  input  logic [255:0]                          build_wr_data,
  output logic                                  build_wr_accept,
  input  logic                                  build_wr_valid_next,
  input  logic                                  build_wr_load,
  input  logic                                  build_wr_load_prp,
  input  logic [1:0]                            build_wr_load_bank,
  input  logic [7:0]                            build_wr_load_addr,

  input  logic [3:0]                            busy_valid,
  input  logic [3:0]                            busy_prp,
  input  logic [3:0][8:0]                       busy_index,
  input  logic [3:0]                            busy_valid_next,
  input  logic [3:0]                            busy_load,
  input  logic [3:0][8:0]                       busy_load_index,

  output logic [5:0]                            bank_ce,
  output logic [5:0]                            bank_we,
  output logic [5:0][7:0]                       bank_addr,
  output logic [5:0][255:0]                     bank_wdata,

  output logic [5:0]                            read_select,
  output logic [TRACKER_DEPTH*4-1:0]            land_slot
);

  localparam int DEPTH = TRACKER_DEPTH;
  localparam int INDEX_WIDTH = $clog2(TRACKER_DEPTH);

  logic control_clk;
  logic write_data_clk;

  logic [3:0] in_range;
  logic [3:0] done;
  logic [3:0] remaining;
  logic [1:0] busy_half;
  logic [1:0] write_half;
  logic [1:0] begun_half;
  logic [1:0] left_half;
  logic [1:0] within_half;
  logic busy_slot;
  logic write_slot;
  logic [3:0] slot_free [DEPTH];
  logic [3:0] slot_wanted [DEPTH];
  logic [3:0] slot_pick [DEPTH];
  logic [DEPTH-1:0] more_left;
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] first_choice;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] preferred;
  logic [DEPTH-1:0] pick_any;
  logic [DEPTH-1:0] pick_bank;
  logic [3:0] first_slot;
  logic [3:0] bank_slot;
  logic [7:0] row_block;
  logic [1:0] pick_index [DEPTH];
  logic [DEPTH-1:0] continued;
  logic [DEPTH-1:0] granted_last;
  logic [5:0] request_bank;
  logic [5:0] refused_bank;
  logic [5:0] write_block;
  logic [5:0] read_want;
  logic [5:0] read_first;
  logic refused_last;
  logic use_preferred;

  logic offer_valid;
  logic [5:0] offer_banks;
  logic [5:0] load_banks;
  logic [2:0] write_match [DEPTH];
  logic [2:0] write_match_next [DEPTH];
  logic [3:0][2:0] busy_match [DEPTH];
  logic [3:0][2:0] busy_match_next [DEPTH];
  logic [2:0] load_alloc_match;
  logic [2:0] stay_alloc_match;
  logic [2:0] load_entry_match;
  logic [2:0] busy_load_alloc_match [4];
  logic [2:0] busy_stay_alloc_match [4];
  logic [2:0] busy_load_entry_match;

  logic grant_any;
  logic [1:0] grant_slot;

  logic grant_stage_valid;
  logic [DEPTH-1:0] grant_stage_onehot;
  logic [INDEX_WIDTH-1:0] grant_stage_entry;
  logic [1:0] grant_stage_slot;
  logic [5:0] grant_stage_bank;
  logic [7:0] grant_stage_row;

  logic write_valid;
  logic [5:0] write_bank;
  logic [7:0] write_addr;
  logic [255:0] write_data;

  logic bank_stage_valid;
  logic [INDEX_WIDTH-1:0] bank_stage_entry;
  logic [1:0] bank_stage_slot;
  logic [5:0] bank_stage_bank;

  logic macro_stage_valid;
  logic [INDEX_WIDTH-1:0] macro_stage_entry;
  logic [1:0] macro_stage_slot;

  nqe_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // hazard flags, one cycle ahead
  // every entry is compared with the builder's write and busy set one cycle
  // early, on the next state of both, and the result is kept in flops beside
  // the grant logic, so the grant cycle starts from flops north of the macros
  // a flag carries its member's valid bit, which lets a flag that is not
  // reloaded stay exact while its member and its entry are unchanged
  // match bits are {slot, upper half, lower half}
  function automatic logic [2:0] write_compare(logic [7:0] block, logic prp, logic upper, logic [7:0] addr);
    write_compare = {prp & (addr[7:1] == block[6:0]), ~prp & upper & (addr == block), ~prp & ~upper & (addr == block)};
  endfunction

  function automatic logic [2:0] busy_compare(logic [7:0] block, logic [8:0] index);
    busy_compare = {index[6:0] == block[6:0], index[0] & (index[8:1] == block), ~index[0] & (index[8:1] == block)};
  endfunction

  function automatic logic [5:0] bank_decode(logic prp, logic [1:0] bank);
    bank_decode = prp ? {bank[0], ~bank[0], 4'b0000} : {2'b00, 4'b0001 << bank};
  endfunction

  assign load_banks = bank_decode(build_wr_load_prp, build_wr_load_bank);
  assign load_alloc_match = write_compare(alloc_block, build_wr_load_prp, build_wr_load_bank[1], build_wr_load_addr);
  assign stay_alloc_match = write_compare(alloc_block, build_wr_prp, build_wr_bank[1], build_wr_addr);

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      busy_load_alloc_match[m] = busy_compare(alloc_block, busy_load_index[m]);
      busy_stay_alloc_match[m] = busy_compare(alloc_block, busy_index[m]);
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      load_entry_match = write_compare(entry_block[e], build_wr_load_prp, build_wr_load_bank[1], build_wr_load_addr);
      if (!build_wr_valid_next) begin
        write_match_next[e] = 3'b000;
      end else if (build_wr_load) begin
        write_match_next[e] = alloc_entry[e] ? load_alloc_match : load_entry_match;
      end else begin
        write_match_next[e] = alloc_entry[e] ? stay_alloc_match : write_match[e];
      end
      for (int m = 0; m < 4; m++) begin
        busy_load_entry_match = busy_compare(entry_block[e], busy_load_index[m]);
        if (!busy_valid_next[m]) begin
          busy_match_next[e][m] = 3'b000;
        end else if (busy_load[m]) begin
          busy_match_next[e][m] = alloc_entry[e] ? busy_load_alloc_match[m] : busy_load_entry_match;
        end else begin
          busy_match_next[e][m] = alloc_entry[e] ? busy_stay_alloc_match[m] : busy_match[e][m];
        end
      end
    end
  end

  always_ff @(posedge control_clk) begin
    offer_valid <= build_wr_valid_next;
    if (!build_wr_valid_next) begin
      offer_banks <= '0;
    end else if (build_wr_load) begin
      offer_banks <= load_banks;
    end
    for (int e = 0; e < DEPTH; e++) begin
      write_match[e] <= write_match_next[e];
      for (int m = 0; m < 4; m++) begin
        busy_match[e][m] <= busy_match_next[e][m];
      end
    end
  end

  // bank arbitration against the builder
  // the accept comes from registers alone, and the builder waits once after a
  // read found no bank at all because of its write, never two cycles in a row
  assign request_bank = bank_decode(build_wr_prp, build_wr_bank);
  assign build_wr_accept = offer_valid & (refused_last | ~|(offer_banks & read_first));
  assign write_block = offer_banks & {6{build_wr_accept}};
  assign refused_bank = offer_banks & {6{offer_valid & ~build_wr_accept}};

  // beats of each entry that may be read now
  // the beats of a chunk are read in any order, so that a chunk not yet begun
  // can start in any bank it needs, since aligned reads all begin in bank 0
  // an SQ entry not yet begun is not read while it is busy, and one that is
  // begun is finished unless a write to it is accepted first, because the
  // words read so far are the whole old entry until then
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      in_range = entry_beats[e];
      done = entry_granted[e];
      remaining = in_range & ~done;
      busy_half = '0;
      busy_slot = 1'b0;
      for (int m = 0; m < 4; m++) begin
        busy_slot = busy_slot | (busy_prp[m] & busy_match[e][m][2]);
        busy_half = busy_half | ({2{~busy_prp[m]}} & busy_match[e][m][1:0]);
      end
      write_slot = build_wr_accept & write_match[e][2];
      write_half = {2{build_wr_accept}} & write_match[e][1:0];
      begun_half = {|(in_range[3:2] & done[3:2]), |(in_range[1:0] & done[1:0])};
      left_half = {|remaining[3:2], |remaining[1:0]};
      within_half = {|in_range[3:2], |in_range[1:0]};
      if (entry_prp[e]) begin
        hazard[e] = |remaining & (|done ? write_slot : busy_slot);
        blocked[e] = busy_slot;
        slot_free[e] = remaining & ~{write_block[5], write_block[4], write_block[5], write_block[4]};
      end else begin
        hazard[e] = |(left_half & ((begun_half & write_half) | (~begun_half & busy_half)));
        blocked[e] = |(within_half & busy_half);
        slot_free[e] = remaining & ~write_block[3:0];
      end
      slot_wanted[e] = remaining;
      candidate[e] = entry_active[e] & ~hazard[e];
      eligible[e] = candidate[e] & |slot_free[e];
      if (entry_prp[e]) begin
        preferred[e] = eligible[e] & |(slot_free[e] & {refused_bank[5], refused_bank[4], refused_bank[5], refused_bank[4]});
      end else begin
        preferred[e] = eligible[e] & |(slot_free[e] & refused_bank[3:0]);
      end
    end
  end

  // a read loses a bank only when the write takes the bank that the grant
  // would have read without it and the grant finds no beat at all
  always_comb begin
    read_want = '0;
    for (int e = 0; e < DEPTH; e++) begin
      first_choice[e] = candidate[e] & ~|(candidate & entry_older[e]);
      if (first_choice[e] && entry_prp[e]) begin
        read_want = read_want | {|(slot_wanted[e] & 4'b1010), |(slot_wanted[e] & 4'b0101), 4'b0000};
      end else if (first_choice[e]) begin
        read_want = read_want | {2'b00, slot_wanted[e]};
      end
    end
  end

  always_ff @(posedge control_clk) begin
    for (int m = 0; m < 6; m++) begin
      if (reset) begin
        read_first[m] <= 1'b0;
      end else if (offer_valid && offer_banks[m]) begin
        if (read_first[m]) begin
          read_first[m] <= 1'b0;
        end else if (read_want[m] && !(|eligible)) begin
          read_first[m] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      refused_last <= 1'b0;
    end else begin
      refused_last <= offer_valid & ~build_wr_accept;
    end
  end

  // one beat among all entries
  // a chunk granted in the last cycle goes on first, so that a chunk started
  // out of age order around a builder write completes whole and takes the
  // output turn of the one it passed
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      pick_any[e] = eligible[e] & ~|(eligible & entry_older[e]);
      pick_bank[e] = preferred[e] & ~|(preferred & entry_older[e]);
    end
    continued = eligible & granted_last;
    use_preferred = ~|continued & |preferred;
    if (|continued) begin
      grant = continued;
    end else if (use_preferred) begin
      grant = pick_bank;
    end else begin
      grant = pick_any;
    end
  end

  // first free beat of each entry in address order, or its beat in the bank
  // that the builder left
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      first_slot = '0;
      bank_slot = '0;
      for (int b = 3; b >= 0; b--) begin
        if (slot_free[e][b]) begin
          first_slot = 4'(1 << b);
        end
        if (slot_free[e][b] && ((entry_prp[e] && refused_bank[4 + b % 2]) || (!entry_prp[e] && refused_bank[b]))) begin
          bank_slot = 4'(1 << b);
        end
      end
      slot_pick[e] = use_preferred ? bank_slot : first_slot;
      more_left[e] = |(slot_wanted[e] & ~slot_pick[e]);
      pick_index[e] = {slot_pick[e][3] | slot_pick[e][2], slot_pick[e][3] | slot_pick[e][1]};
    end
  end

  always_comb begin
    grant_any = |eligible;
    grant_slot = '0;
    for (int e = 0; e < DEPTH; e++) begin
      grant_slot = grant_slot | ({2{grant[e]}} & pick_index[e]);
      grant_beat[e*4 +: 4] = {4{grant[e]}} & (4'b0001 << pick_index[e]);
    end
  end

  // entry, bank and row of the registered grant
  // the row is selected after the grant register to keep it out of the grant
  // cycle, which is safe because a granted entry's header cannot change in the
  // cycle after its grant
  always_comb begin
    grant_stage_entry = '0;
    grant_stage_bank = '0;
    grant_stage_row = '0;
    for (int e = 0; e < DEPTH; e++) begin
      row_block = entry_block[e];
      if (grant_stage_onehot[e]) begin
        grant_stage_entry = grant_stage_entry | INDEX_WIDTH'(e);
        if (entry_prp[e]) begin
          grant_stage_bank = grant_stage_bank | {grant_stage_slot[0], ~grant_stage_slot[0], 4'b0000};
          grant_stage_row = grant_stage_row | {row_block[6:0], grant_stage_slot[1]};
        end else begin
          grant_stage_bank = grant_stage_bank | {2'b00, 4'b0001 << grant_stage_slot};
          grant_stage_row = grant_stage_row | row_block;
        end
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      granted_last <= '0;
    end else begin
      granted_last <= grant & more_left;
    end
  end

  // grant and write request registers
  always_ff @(posedge control_clk) begin
    if (reset) begin
      grant_stage_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      grant_stage_valid <= grant_any;
      write_valid <= build_wr_accept;
    end
    grant_stage_onehot <= grant;
    grant_stage_slot <= grant_slot;
    write_bank <= request_bank;
    write_addr <= build_wr_addr;
  end

  nqe_clock_gate u_gate_write_data (
    .clk         (clk),
    .enable      (build_wr_accept),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= build_wr_data;
  end

  // bank control at the macro pins
  generate
    for (genvar m = 0; m < 6; m++) begin : g_bank
      logic bank_read;
      logic bank_write;
      logic wdata_clk;
      logic [255:0] wdata;

      assign bank_read = grant_stage_valid & grant_stage_bank[m];
      assign bank_write = write_valid & write_bank[m];

      always_ff @(posedge control_clk) begin
        if (reset) begin
          bank_ce[m] <= 1'b0;
          bank_we[m] <= 1'b0;
        end else begin
          bank_ce[m] <= bank_read | bank_write;
          bank_we[m] <= bank_write;
        end
        bank_addr[m] <= bank_write ? write_addr : grant_stage_row;
      end

      nqe_clock_gate u_gate_wdata (
        .clk         (clk),
        .enable      (bank_write),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
      );

      always_ff @(posedge wdata_clk) begin
        wdata <= write_data;
      end

      assign bank_wdata[m] = wdata;
    end
  endgenerate

  // tags of reads in flight, cleared at every stage when their entry is killed
  always_ff @(posedge control_clk) begin
    if (reset) begin
      bank_stage_valid <= 1'b0;
      macro_stage_valid <= 1'b0;
      read_select <= '0;
      land_slot <= '0;
    end else begin
      bank_stage_valid <= grant_stage_valid & ~kill[grant_stage_entry];
      macro_stage_valid <= bank_stage_valid & ~kill[bank_stage_entry];
      read_select <= bank_stage_bank & {6{bank_stage_valid}};
      for (int e = 0; e < DEPTH; e++) begin
        for (int b = 0; b < 4; b++) begin
          land_slot[e*4+b] <= macro_stage_valid & ~kill[e] & (macro_stage_entry == INDEX_WIDTH'(e)) & (macro_stage_slot == 2'(b));
        end
      end
    end
    bank_stage_entry <= grant_stage_entry;
    bank_stage_slot <= grant_stage_slot;
    bank_stage_bank <= grant_stage_bank;
    macro_stage_entry <= bank_stage_entry;
    macro_stage_slot <= bank_stage_slot;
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
      assert ((grant & (grant - 1'b1)) == '0);
      assert ((grant & ~entry_active) == '0);
      assert (!(grant_stage_valid && write_valid && (grant_stage_bank & write_bank) != '0));
      assert (offer_valid == build_wr_valid);
      assert (offer_banks == (request_bank & {6{build_wr_valid}}));
      for (int e = 0; e < DEPTH; e++) begin
        assert (write_match[e] == (write_compare(entry_block[e], build_wr_prp, build_wr_bank[1], build_wr_addr) & {3{build_wr_valid}}));
        for (int m = 0; m < 4; m++) begin
          assert (busy_match[e][m] == (busy_compare(entry_block[e], busy_index[m]) & {3{busy_valid[m]}}));
        end
      end
    end
  end

endmodule
