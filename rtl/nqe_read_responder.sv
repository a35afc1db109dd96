module nqe_read_responder #(
  parameter int TRACKER_DEPTH = 16
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic [TRACKER_DEPTH-1:0]              entry_active,
  input  logic [TRACKER_DEPTH-1:0]              entry_prp,
  input  logic [TRACKER_DEPTH-1:0][7:0]         entry_block,
  input  logic [TRACKER_DEPTH-1:0][1:0]         entry_next_slot,
  input  logic [TRACKER_DEPTH-1:0][1:0]         entry_start_slot,
  input  logic [TRACKER_DEPTH-1:0][1:0]         entry_last_slot,
  input  logic [TRACKER_DEPTH-1:0][TRACKER_DEPTH-1:0] entry_older,
  input  logic [TRACKER_DEPTH-1:0]              kill,
  output logic [TRACKER_DEPTH-1:0]              grant,
  output logic [TRACKER_DEPTH-1:0]              hazard,
  output logic [TRACKER_DEPTH-1:0]              blocked,

  input  logic                                  build_wr_valid,
  input  logic                                  build_wr_prp,
  input  logic [1:0]                            build_wr_bank,
  input  logic [7:0]                            build_wr_addr,
  input  logic [255:0]                          build_wr_data,
  output logic                                  build_wr_accept,

  input  logic [3:0]                            busy_valid,
  input  logic [3:0]                            busy_prp,
  input  logic [3:0][8:0]                       busy_index,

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

  logic [5:0] entry_bank [DEPTH];
  logic [7:0] entry_row [DEPTH];
  logic [1:0] next;
  logic [1:0] start;
  logic [1:0] last;
  logic [7:0] block;
  logic [8:0] member;
  logic [5:0] bank;
  logic [DEPTH-1:0] entry_begun;
  logic [DEPTH-1:0] entry_split;
  logic [DEPTH-1:0] write_hit;
  logic [DEPTH-1:0] busy_next;
  logic [DEPTH-1:0] busy_last;
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] first_choice;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] preferred;
  logic [DEPTH-1:0] contender;
  logic [5:0] request_bank;
  logic [5:0] refused_bank;
  logic [5:0] write_block;
  logic [5:0] read_want;
  logic [5:0] read_first;
  logic [5:0] read_only;
  logic [5:0] read_only_next;
  logic refused_last;
  logic continuing;
  logic [DEPTH-1:0] remaining;
  logic [DEPTH-1:0] grant_last;

  logic grant_any;
  logic [INDEX_WIDTH-1:0] grant_index;
  logic [1:0] grant_slot_next;
  logic [5:0] grant_bank_next;
  logic [7:0] grant_row_next;

  logic grant_valid;
  logic [INDEX_WIDTH-1:0] grant_entry;
  logic [1:0] grant_slot;
  logic [5:0] grant_bank;
  logic [7:0] grant_row;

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

  // next beat of each entry: bank, row and hazard
  // An entry not yet begun is not read while it or the chunk's last entry is
  // busy. An entry begun before the builder took it is finished unless a
  // write to it is accepted first, because the data read so far is still the
  // whole old entry until then.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      next = entry_next_slot[e];
      start = entry_start_slot[e];
      last = entry_last_slot[e];
      block = entry_block[e];
      grant_last[e] = next == last;
      if (entry_prp[e]) begin
        entry_bank[e] = {next[0], ~next[0], 4'b0000};
        entry_row[e] = {block[6:0], next[1]};
        entry_begun[e] = next != start;
        entry_split[e] = 1'b0;
        write_hit[e] = build_wr_accept & build_wr_prp & (build_wr_addr[7:1] == block[6:0]);
      end else begin
        entry_bank[e] = {2'b00, 4'b0001 << next};
        entry_row[e] = block;
        entry_begun[e] = next[0] & (next != start);
        entry_split[e] = next[1] != last[1];
        write_hit[e] = build_wr_accept & ~build_wr_prp & (build_wr_addr == block) & (build_wr_bank[1] == next[1]);
      end
      busy_next[e] = 1'b0;
      busy_last[e] = 1'b0;
      for (int m = 0; m < 4; m++) begin
        member = busy_index[m];
        if (busy_valid[m] && busy_prp[m] == entry_prp[e]) begin
          if (entry_prp[e] && member[6:0] == block[6:0]) begin
            busy_next[e] = 1'b1;
            busy_last[e] = 1'b1;
          end
          if (!entry_prp[e] && member[8:1] == block) begin
            if (member[0] == next[1]) begin
              busy_next[e] = 1'b1;
            end
            if (member[0] == last[1]) begin
              busy_last[e] = 1'b1;
            end
          end
        end
      end
      hazard[e] = (entry_begun[e] ? write_hit[e] : busy_next[e]) | (entry_split[e] & busy_last[e]);
      blocked[e] = busy_next[e] | busy_last[e];
    end
  end

  // bank arbitration against the builder
  // The accept comes from registers alone. The builder waits for a bank where
  // a read lost the last conflict, or where every read left waiting at the end
  // of the last cycle needs that bank, but never for two cycles in a row.
  assign request_bank = build_wr_prp ? {build_wr_bank[0], ~build_wr_bank[0], 4'b0000} : {2'b00, 4'b0001 << build_wr_bank};
  assign build_wr_accept = build_wr_valid & (refused_last | ~|(request_bank & (read_first | read_only)));
  assign write_block = request_bank & {6{build_wr_accept}};
  assign refused_bank = request_bank & {6{build_wr_valid & ~build_wr_accept}};

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      candidate[e] = entry_active[e] & ~hazard[e];
      eligible[e] = candidate[e] & ~|(entry_bank[e] & write_block);
    end
  end

  // A read loses a bank only when the write takes the bank of the beat that
  // the grant would have chosen without it.
  always_comb begin
    read_want = '0;
    for (int e = 0; e < DEPTH; e++) begin
      first_choice[e] = candidate[e] & ~|(candidate & entry_older[e]);
      read_want = read_want | (entry_bank[e] & {6{first_choice[e]}});
    end
  end

  always_ff @(posedge control_clk) begin
    for (int m = 0; m < 6; m++) begin
      if (reset) begin
        read_first[m] <= 1'b0;
      end else if (build_wr_valid && request_bank[m]) begin
        if (read_first[m]) begin
          read_first[m] <= 1'b0;
        end else if (read_want[m] && !(|eligible)) begin
          read_first[m] <= 1'b1;
        end
      end
    end
  end

  // banks that the waiting reads alone need in the next cycle
  always_comb begin
    continuing = |(grant & ~grant_last);
    remaining = candidate & ~grant;
    for (int m = 0; m < 6; m++) begin
      read_only_next[m] = ~continuing & |remaining;
      for (int e = 0; e < DEPTH; e++) begin
        bank = entry_bank[e];
        if (remaining[e] && !bank[m]) begin
          read_only_next[m] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      read_only <= '0;
      refused_last <= 1'b0;
    end else begin
      read_only <= read_only_next;
      refused_last <= build_wr_valid & ~build_wr_accept;
    end
  end

  // oldest eligible beat
  // In a cycle where the builder waits for its turn, the oldest read of that
  // bank takes it, so that a pending builder write never leaves a read
  // stranded behind it in the next cycle.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      preferred[e] = eligible[e] & |(entry_bank[e] & refused_bank);
    end
    contender = (|preferred) ? preferred : eligible;
    for (int e = 0; e < DEPTH; e++) begin
      grant[e] = contender[e] & ~|(contender & entry_older[e]);
    end
  end

  always_comb begin
    grant_any = |eligible;
    grant_index = '0;
    grant_slot_next = '0;
    grant_bank_next = '0;
    grant_row_next = '0;
    for (int e = 0; e < DEPTH; e++) begin
      grant_index = grant_index | ({INDEX_WIDTH{grant[e]}} & INDEX_WIDTH'(e));
      grant_slot_next = grant_slot_next | ({2{grant[e]}} & entry_next_slot[e]);
      grant_bank_next = grant_bank_next | ({6{grant[e]}} & entry_bank[e]);
      grant_row_next = grant_row_next | ({8{grant[e]}} & entry_row[e]);
    end
  end

  // grant and write request registers
  always_ff @(posedge control_clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      grant_valid <= grant_any;
      write_valid <= build_wr_accept;
    end
    grant_entry <= grant_index;
    grant_slot <= grant_slot_next;
    grant_bank <= grant_bank_next;
    grant_row <= grant_row_next;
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

      assign bank_read = grant_valid & grant_bank[m];
      assign bank_write = write_valid & write_bank[m];

      always_ff @(posedge control_clk) begin
        if (reset) begin
          bank_ce[m] <= 1'b0;
          bank_we[m] <= 1'b0;
        end else begin
          bank_ce[m] <= bank_read | bank_write;
          bank_we[m] <= bank_write;
        end
        bank_addr[m] <= bank_write ? write_addr : grant_row;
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

  // tags of reads in flight; a killed entry loses its beats at every stage
  always_ff @(posedge control_clk) begin
    if (reset) begin
      bank_stage_valid <= 1'b0;
      macro_stage_valid <= 1'b0;
      read_select <= '0;
      land_slot <= '0;
    end else begin
      bank_stage_valid <= grant_valid & ~kill[grant_entry];
      macro_stage_valid <= bank_stage_valid & ~kill[bank_stage_entry];
      read_select <= bank_stage_bank & {6{bank_stage_valid}};
      for (int e = 0; e < DEPTH; e++) begin
        for (int b = 0; b < 4; b++) begin
          land_slot[e*4+b] <= macro_stage_valid & ~kill[e] & (macro_stage_entry == INDEX_WIDTH'(e)) & (macro_stage_slot == 2'(b));
        end
      end
    end
    bank_stage_entry <= grant_entry;
    bank_stage_slot <= grant_slot;
    bank_stage_bank <= grant_bank;
    macro_stage_entry <= bank_stage_entry;
    macro_stage_slot <= bank_stage_slot;
  end

  always_ff @(posedge control_clk) begin
    if (!reset) begin
      assert ((grant & (grant - 1'b1)) == '0);
      assert ((grant & ~entry_active) == '0);
      assert (!(grant_valid && write_valid && (grant_bank & write_bank) != '0));
    end
  end

endmodule
