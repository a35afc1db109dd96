module slot_read_proof #(
  parameter int TRACKER_DEPTH = 14
) (
  input  logic tick,
  input  logic reset_in,
  input  logic alloc_valid_in,
  input  logic alloc_link_in,
  input  logic alloc_ur_in,
  input  logic alloc_prp_in,
  input  logic alloc_tail_in,
  input  logic [9:0] alloc_word_in,
  input  logic [1:0] alloc_last_slot_in,
  input  logic [4:0] alloc_lower_address_in,
  input  logic [2:0] alloc_end_lane_in,
  input  logic [10:0] alloc_remaining_in,
  input  logic [5:0] alloc_dwords_in,
  input  logic [15:0] alloc_requester_id_in,
  input  logic [9:0] alloc_tag_in,
  input  logic rest_take_in,
  input  logic [255:0] land_data_in,
  input  logic build_wr_valid_in,
  input  logic build_wr_prp_in,
  input  logic [1:0] build_wr_bank_in,
  input  logic [7:0] build_wr_addr_in,
  input  logic [255:0] build_wr_data_in,
  input  logic [3:0] busy_valid_in,
  input  logic [3:0] busy_prp_in,
  input  logic [3:0][8:0] busy_index_in,
  input  logic pcie_cc_tready_in,
  output logic free_any,
  output logic free_any_next,
  output logic split_abort,
  output logic rest_valid,
  output logic rest_valid_next,
  output logic rest_prp,
  output logic [7:0] rest_block,
  output logic [10:0] rest_remaining,
  output logic [5:0] rest_dwords,
  output logic [15:0] rest_requester_id,
  output logic [9:0] rest_tag,
  output logic [4:0] free_entries,
  output logic build_wr_accept,
  output logic [5:0] bank_ce,
  output logic [5:0] bank_we,
  output logic [5:0][7:0] bank_addr,
  output logic [5:0][255:0] bank_wdata,
  output logic [5:0] read_select,
  output logic pcie_cc_tvalid,
  output logic [255:0] pcie_cc_tdata,
  output logic [7:0] pcie_cc_tkeep,
  output logic pcie_cc_tlast,
  output logic [49:0] pcie_cc_tuser
);

  // core_clk rises at every second tick
  logic clk;

  always_ff @(posedge tick) begin
    clk <= ~clk;
  end

  // inputs change only after a rising edge, as the flops that drive them do
  logic reset;
  logic alloc_valid;
  logic alloc_link;
  logic alloc_ur;
  logic alloc_prp;
  logic alloc_tail;
  logic [9:0] alloc_word;
  logic [1:0] alloc_last_slot;
  logic [4:0] alloc_lower_address;
  logic [2:0] alloc_end_lane;
  logic [10:0] alloc_remaining;
  logic [5:0] alloc_dwords;
  logic [15:0] alloc_requester_id;
  logic [9:0] alloc_tag;
  logic rest_take;
  logic [255:0] land_data;
  logic build_wr_valid;
  logic build_wr_prp;
  logic [1:0] build_wr_bank;
  logic [7:0] build_wr_addr;
  logic [255:0] build_wr_data;
  logic [3:0] busy_valid;
  logic [3:0] busy_prp;
  logic [3:0][8:0] busy_index;
  logic pcie_cc_tready;

  always_ff @(posedge clk) begin
    reset <= reset_in;
    alloc_valid <= alloc_valid_in;
    alloc_link <= alloc_link_in;
    alloc_ur <= alloc_ur_in;
    alloc_prp <= alloc_prp_in;
    alloc_tail <= alloc_tail_in;
    alloc_word <= alloc_word_in;
    alloc_last_slot <= alloc_last_slot_in;
    alloc_lower_address <= alloc_lower_address_in;
    alloc_end_lane <= alloc_end_lane_in;
    alloc_remaining <= alloc_remaining_in;
    alloc_dwords <= alloc_dwords_in;
    alloc_requester_id <= alloc_requester_id_in;
    alloc_tag <= alloc_tag_in;
    rest_take <= rest_take_in;
    land_data <= land_data_in;
    build_wr_valid <= build_wr_valid_in;
    build_wr_prp <= build_wr_prp_in;
    build_wr_bank <= build_wr_bank_in;
    build_wr_addr <= build_wr_addr_in;
    build_wr_data <= build_wr_data_in;
    busy_valid <= busy_valid_in;
    busy_prp <= busy_prp_in;
    busy_index <= busy_index_in;
    pcie_cc_tready <= pcie_cc_tready_in;
  end

  // functional mode
  logic scan_en;
  assign scan_en = 1'b0;

  logic [TRACKER_DEPTH-1:0]              entry_active;
  logic [TRACKER_DEPTH-1:0]              entry_prp;
  logic [TRACKER_DEPTH-1:0][7:0]         entry_block;
  logic [TRACKER_DEPTH-1:0][3:0]         entry_granted;
  logic [TRACKER_DEPTH-1:0][TRACKER_DEPTH-1:0] entry_older;
  logic [TRACKER_DEPTH-1:0]              grant;
  logic [TRACKER_DEPTH*4-1:0]            grant_beat;
  logic [TRACKER_DEPTH-1:0][3:0]         entry_beats;
  logic [TRACKER_DEPTH-1:0]              alloc_entry;
  logic [7:0]                            alloc_block;
  logic                                  build_wr_valid_next;
  logic                                  build_wr_load;
  logic                                  build_wr_load_prp;
  logic [1:0]                            build_wr_load_bank;
  logic [7:0]                            build_wr_load_addr;
  logic [3:0]                            busy_valid_next;
  logic [3:0]                            busy_load;
  logic [3:0][8:0]                       busy_load_index;

  // the builder's registers take a new value at every edge
  assign alloc_block = alloc_word[9:2];
  assign build_wr_valid_next = build_wr_valid_in;
  assign build_wr_load = 1'b1;
  assign build_wr_load_prp = build_wr_prp_in;
  assign build_wr_load_bank = build_wr_bank_in;
  assign build_wr_load_addr = build_wr_addr_in;
  assign busy_valid_next = busy_valid_in;
  assign busy_load = 4'b1111;
  assign busy_load_index = busy_index_in;
  logic [TRACKER_DEPTH-1:0]              hazard;
  logic [TRACKER_DEPTH-1:0]              blocked;
  logic [TRACKER_DEPTH-1:0]              kill;
  logic [TRACKER_DEPTH*4-1:0]            land_slot;
  logic [TRACKER_DEPTH-1:0]              entry_pickable;
  logic [TRACKER_DEPTH*4-1:0][3:0]       slot_age;
  logic [TRACKER_DEPTH-1:0]              entry_ur;
  logic [TRACKER_DEPTH-1:0][1:0]         entry_start_slot;
  logic [TRACKER_DEPTH-1:0][1:0]         entry_last_slot;
  logic [TRACKER_DEPTH-1:0][4:0]         entry_lower_address;
  logic [TRACKER_DEPTH-1:0][2:0]         entry_end_lane;
  logic [TRACKER_DEPTH-1:0][10:0]        entry_remaining;
  logic [TRACKER_DEPTH-1:0][5:0]         entry_dwords;
  logic [TRACKER_DEPTH-1:0][15:0]        entry_requester_id;
  logic [TRACKER_DEPTH-1:0][9:0]         entry_tag;
  logic [TRACKER_DEPTH*4-1:0][255:0]     buffer;
  logic [TRACKER_DEPTH*4-1:0]            landed;
  logic [TRACKER_DEPTH-1:0]              pick;
  logic [TRACKER_DEPTH-1:0]              finish;

  nqe_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .*
  );

  nqe_read_responder #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_read_responder (
    .*
  );

  nqe_cpl_gen #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_cpl_gen (
    .*
  );

  // The decoder never writes a read chunk whose last beat slot lies below its first, which
  // chunk_slot_proof shows on nqe_inbound. Such a header would let the output register walk
  // past its own entry's slots into a neighbour's.
  always_comb begin
    assume (!(alloc_valid && !alloc_ur && alloc_word[1:0] > alloc_last_slot));
  end

  // The output register must not take a buffer slot in a cycle that ends with a landing in that
  // slot, or a slot written at the falling edge before the landing would change the completion data.
  always_comb begin
    assert (!(u_cpl_gen.advance && u_cpl_gen.stage_valid && (u_cpl_gen.stage_slot & land_slot) != '0));
  end

  // These invariants make the property inductive, and k-induction proves them together with it.
  localparam int SLOTS = TRACKER_DEPTH * 4;
  localparam int INDEX_WIDTH = $clog2(TRACKER_DEPTH);

  logic [TRACKER_DEPTH-1:0] live;
  logic [TRACKER_DEPTH-1:0] unlinked;

  always_comb begin
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      live[e] = u_tracker.valid[e] & ~u_tracker.rest[e];
      unlinked[e] = u_tracker.ancestor[e] == '0;
    end
  end

  always_comb begin
    // age order
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      for (int j = 0; j < TRACKER_DEPTH; j++) begin
        for (int k = 0; k < TRACKER_DEPTH; k++) begin
          if (i != j && j != k && i != k) begin
            assert (!(entry_older[j][i] && entry_older[k][j] && !entry_older[k][i]));
          end
        end
      end
    end
    assert ((u_read_responder.granted_last & (u_read_responder.granted_last - 1'b1)) == '0);
    assert ((u_read_responder.grant_stage_onehot & (u_read_responder.grant_stage_onehot - 1'b1)) == '0);
    assert (!u_read_responder.grant_stage_valid || u_read_responder.grant_stage_onehot != '0);

    // chunk headers, and beats outside a chunk never granted
    for (int s = 0; s < SLOTS; s++) begin
      if (u_tracker.valid[s / 4]) begin
        assert (slot_age[s] inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111});
        assert (entry_start_slot[s / 4] <= entry_last_slot[s / 4]);
        assert (!entry_ur[s / 4] || entry_last_slot[s / 4] == 2'd0);
        if (2'(s % 4) < entry_start_slot[s / 4] || 2'(s % 4) > entry_last_slot[s / 4]) begin
          assert (slot_age[s] == 4'b0000);
        end
      end
    end

    // the beat mask is the header's first and last slot
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      if (u_tracker.valid[e]) begin
        for (int b = 0; b < 4; b++) begin
          assert (entry_beats[e][b] == (2'(b) >= entry_start_slot[e] && 2'(b) <= entry_last_slot[e]));
        end
      end
    end

    // a read in flight was granted exactly as many edges ago as its stage says
    for (int s = 0; s < SLOTS; s++) begin
      if (u_read_responder.grant_stage_valid && u_read_responder.grant_stage_onehot[s / 4]
          && u_read_responder.grant_stage_slot == 2'(s % 4)) begin
        assert (slot_age[s] == 4'b0001 && live[s / 4]);
      end
      if (u_read_responder.bank_stage_valid && u_read_responder.bank_stage_entry == INDEX_WIDTH'(s / 4)
          && u_read_responder.bank_stage_slot == 2'(s % 4)) begin
        assert (slot_age[s] == 4'b0011 && live[s / 4]);
      end
      if (u_read_responder.macro_stage_valid && u_read_responder.macro_stage_entry == INDEX_WIDTH'(s / 4)
          && u_read_responder.macro_stage_slot == 2'(s % 4)) begin
        assert (slot_age[s] == 4'b0111 && live[s / 4]);
      end
      if (land_slot[s]) begin
        assert (slot_age[s] == 4'b1111 && live[s / 4]);
      end
    end

    // output stage
    // beats up to the current one have landed, and a beat d places ahead was granted at least
    // 4 - d edges ago
    assert ((u_cpl_gen.stage_slot & (u_cpl_gen.stage_slot - 1'b1)) == '0);
    assert ((u_cpl_gen.stage_entry & (u_cpl_gen.stage_entry - 1'b1)) == '0);
    assert (!u_cpl_gen.stage_valid || u_cpl_gen.stage_slot != '0);
    assert (!u_cpl_gen.stage_valid || u_cpl_gen.stage_last == (u_cpl_gen.stage_left == 2'd0));
    for (int s = 0; s < SLOTS; s++) begin
      if (u_cpl_gen.stage_valid && u_cpl_gen.stage_slot[s]) begin
        assert (u_cpl_gen.stage_entry[s / 4] && live[s / 4] && unlinked[s / 4] && u_tracker.started[s / 4]);
        assert (3'(s % 4) + 3'(u_cpl_gen.stage_left) == 3'(entry_last_slot[s / 4]));
        if (!entry_ur[s / 4]) begin
          assert (u_tracker.all_granted[s / 4]);
        end
        for (int b = 0; b < 4; b++) begin
          if (2'(b) >= entry_start_slot[s / 4] && b <= s % 4) begin
            assert (slot_age[s / 4 * 4 + b] == 4'b1111 && !land_slot[s / 4 * 4 + b]);
          end
          if (b > s % 4 && 2'(b) <= entry_last_slot[s / 4]) begin
            assert (slot_age[s / 4 * 4 + b][4 - (b - s % 4)]);
          end
        end
      end
    end
  end
endmodule
