module responder_lockstep #(
  parameter int TRACKER_DEPTH = 14
) (
  input  logic                                  clk,
  input  logic                                  reset,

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
  input  logic                                  rest_take,
  input  logic [255:0]                          land_data,
  input  logic [TRACKER_DEPTH-1:0]              pick,
  input  logic [TRACKER_DEPTH-1:0]              finish,

  input  logic [255:0]                          build_wr_data,
  input  logic [3:0]                            busy_prp,
  input  logic                                  build_wr_valid_next,
  input  logic                                  write_load,
  input  logic                                  build_wr_load_prp,
  input  logic [1:0]                            build_wr_load_bank,
  input  logic [7:0]                            build_wr_load_addr,
  input  logic [3:0]                            busy_valid_next,
  input  logic [3:0]                            member_load,
  input  logic [3:0][8:0]                       busy_load_index
);

  // functional mode
  logic scan_en;
  assign scan_en = 1'b0;

  // builder registers as the builder's next-state outputs describe them
  // A write or a busy member becomes valid only in a cycle that loads it, as the builder proof shows,
  // so a rise here always loads.
  logic build_wr_valid;
  logic build_wr_prp;
  logic [1:0] build_wr_bank;
  logic [7:0] build_wr_addr;
  logic [3:0] busy_valid;
  logic [3:0][8:0] busy_index;
  logic build_wr_load;
  logic [3:0] busy_load;

  assign build_wr_load = write_load | (build_wr_valid_next & ~build_wr_valid);
  assign busy_load = member_load | (busy_valid_next & ~busy_valid);

  always_ff @(posedge clk) begin
    build_wr_valid <= build_wr_valid_next;
    if (build_wr_load) begin
      build_wr_prp <= build_wr_load_prp;
      build_wr_bank <= build_wr_load_bank;
      build_wr_addr <= build_wr_load_addr;
    end
    busy_valid <= busy_valid_next;
    for (int m = 0; m < 4; m++) begin
      if (busy_load[m]) begin
        busy_index[m] <= busy_load_index[m];
      end
    end
  end

  // tracker state as the unchanged responder drives it
  logic [TRACKER_DEPTH-1:0]              entry_active;
  logic [TRACKER_DEPTH-1:0]              entry_prp;
  logic [TRACKER_DEPTH-1:0][7:0]         entry_block;
  logic [TRACKER_DEPTH-1:0][3:0]         entry_granted;
  logic [TRACKER_DEPTH-1:0][TRACKER_DEPTH-1:0] entry_older;
  logic [TRACKER_DEPTH-1:0][1:0]         entry_start_slot;
  logic [TRACKER_DEPTH-1:0][1:0]         entry_last_slot;
  logic [TRACKER_DEPTH-1:0]              kill;

  logic [TRACKER_DEPTH-1:0]              grant;
  logic [TRACKER_DEPTH*4-1:0]            grant_beat;
  logic [TRACKER_DEPTH-1:0][3:0]         entry_beats;
  logic [TRACKER_DEPTH-1:0]              alloc_entry;
  logic [7:0]                            alloc_block;
  logic [TRACKER_DEPTH-1:0]              hazard;
  logic [TRACKER_DEPTH-1:0]              blocked;
  logic                                  build_wr_accept;
  logic [5:0]                            bank_ce;
  logic [5:0]                            bank_we;
  logic [5:0][7:0]                       bank_addr;
  logic [5:0][255:0]                     bank_wdata;
  logic [5:0]                            read_select;
  logic [TRACKER_DEPTH*4-1:0]            land_slot;

  logic [TRACKER_DEPTH-1:0]              mutant_grant;
  logic [TRACKER_DEPTH*4-1:0]            mutant_grant_beat;
  logic [TRACKER_DEPTH-1:0]              mutant_hazard;
  logic [TRACKER_DEPTH-1:0]              mutant_blocked;
  logic                                  mutant_build_wr_accept;
  logic [5:0]                            mutant_bank_ce;
  logic [5:0]                            mutant_bank_we;
  logic [5:0][7:0]                       mutant_bank_addr;
  logic [5:0][255:0]                     mutant_bank_wdata;
  logic [5:0]                            mutant_read_select;
  logic [TRACKER_DEPTH*4-1:0]            mutant_land_slot;

  assign alloc_block = alloc_word[9:2];

  nqe_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .free_any            (),
    .free_any_next       (),
    .split_abort         (),
    .rest_valid          (),
    .rest_valid_next     (),
    .rest_prp            (),
    .rest_block          (),
    .rest_remaining      (),
    .rest_dwords         (),
    .rest_requester_id   (),
    .rest_tag            (),
    .entry_pickable      (),
    .slot_age            (),
    .entry_ur            (),
    .entry_lower_address (),
    .entry_end_lane      (),
    .entry_remaining     (),
    .entry_dwords        (),
    .entry_requester_id  (),
    .entry_tag           (),
    .buffer              (),
    .landed              (),
    .free_entries        (),
    .*
  );

  nqe_read_responder #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_design (
    .*
  );

  nqe_read_responder_mutant #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_mutant (
    .grant           (mutant_grant),
    .grant_beat      (mutant_grant_beat),
    .hazard          (mutant_hazard),
    .blocked         (mutant_blocked),
    .build_wr_accept (mutant_build_wr_accept),
    .bank_ce         (mutant_bank_ce),
    .bank_we         (mutant_bank_we),
    .bank_addr       (mutant_bank_addr),
    .bank_wdata      (mutant_bank_wdata),
    .read_select     (mutant_read_select),
    .land_slot       (mutant_land_slot),
    .*
  );

  // the match flags have no reset and take their first value at the first edge
  logic loaded;

  always_ff @(posedge clk) begin
    loaded <= 1'b1;
  end

  // before the first edge no entry holds a chunk and the builder has offered nothing
  always_comb begin
    assert (loaded || (entry_beats == '0 && entry_prp == '0 && !build_wr_valid && busy_valid == '0));
  end

  // write banks as the builder's registers give them
  // At most one bank of a kind can then be refused, which the mutant's bank choice relies on.
  always_comb begin
    assert (u_design.offer_valid == build_wr_valid);
    assert (u_design.offer_banks == (u_design.request_bank & {6{build_wr_valid}}));
  end

  // registers of both responders
  // They agree except for the continuation flag of entry 11, which the mutant may also set when it
  // grants the entry's last beat. That entry is not active in the next cycle, so the flag is not used.
  always_comb begin
    assert (u_mutant.offer_valid == u_design.offer_valid);
    assert (u_mutant.offer_banks == u_design.offer_banks);
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      if (loaded) begin
        assert (u_mutant.write_match[e] == u_design.write_match[e]);
        assert (u_mutant.busy_match[e] == u_design.busy_match[e]);
      end
    end
    assert (u_mutant.read_first == u_design.read_first);
    assert (u_mutant.refused_last == u_design.refused_last);
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      if (e != 11) begin
        assert (u_mutant.granted_last[e] == u_design.granted_last[e]);
      end
    end
    assert (!u_design.granted_last[11] || u_mutant.granted_last[11]);
    assert (u_mutant.granted_last[11] == u_design.granted_last[11] || !entry_active[11]);
    assert (u_mutant.grant_stage_valid == u_design.grant_stage_valid);
    assert (u_mutant.grant_stage_onehot == u_design.grant_stage_onehot);
    assert (u_mutant.grant_stage_slot == u_design.grant_stage_slot);
    assert (u_mutant.write_valid == u_design.write_valid);
    assert (u_mutant.write_bank == u_design.write_bank);
    assert (u_mutant.write_addr == u_design.write_addr);
    assert (u_mutant.write_data == u_design.write_data);
    assert (u_mutant.bank_stage_valid == u_design.bank_stage_valid);
    assert (u_mutant.bank_stage_entry == u_design.bank_stage_entry);
    assert (u_mutant.bank_stage_slot == u_design.bank_stage_slot);
    assert (u_mutant.bank_stage_bank == u_design.bank_stage_bank);
    assert (u_mutant.macro_stage_valid == u_design.macro_stage_valid);
    assert (u_mutant.macro_stage_entry == u_design.macro_stage_entry);
    assert (u_mutant.macro_stage_slot == u_design.macro_stage_slot);
    assert (u_mutant.u_gate_control.u_icg.enabled == u_design.u_gate_control.u_icg.enabled);
    assert (u_mutant.u_gate_write_data.u_icg.enabled == u_design.u_gate_write_data.u_icg.enabled);
    assert (u_mutant.g_bank[0].wdata == u_design.g_bank[0].wdata);
    assert (u_mutant.g_bank[1].wdata == u_design.g_bank[1].wdata);
    assert (u_mutant.g_bank[2].wdata == u_design.g_bank[2].wdata);
    assert (u_mutant.g_bank[3].wdata == u_design.g_bank[3].wdata);
    assert (u_mutant.g_bank[4].wdata == u_design.g_bank[4].wdata);
    assert (u_mutant.g_bank[5].wdata == u_design.g_bank[5].wdata);
    assert (u_mutant.g_bank[0].u_gate_wdata.u_icg.enabled == u_design.g_bank[0].u_gate_wdata.u_icg.enabled);
    assert (u_mutant.g_bank[1].u_gate_wdata.u_icg.enabled == u_design.g_bank[1].u_gate_wdata.u_icg.enabled);
    assert (u_mutant.g_bank[2].u_gate_wdata.u_icg.enabled == u_design.g_bank[2].u_gate_wdata.u_icg.enabled);
    assert (u_mutant.g_bank[3].u_gate_wdata.u_icg.enabled == u_design.g_bank[3].u_gate_wdata.u_icg.enabled);
    assert (u_mutant.g_bank[4].u_gate_wdata.u_icg.enabled == u_design.g_bank[4].u_gate_wdata.u_icg.enabled);
    assert (u_mutant.g_bank[5].u_gate_wdata.u_icg.enabled == u_design.g_bank[5].u_gate_wdata.u_icg.enabled);
  end

  // while every output agrees, the tracker sees the same inputs from either responder
  always_comb begin
    assert (mutant_grant == grant);
    assert (mutant_grant_beat == grant_beat);
    assert (mutant_hazard == hazard);
    assert (mutant_blocked == blocked);
    assert (mutant_build_wr_accept == build_wr_accept);
    assert (mutant_bank_ce == bank_ce);
    assert (mutant_bank_we == bank_we);
    assert (mutant_bank_addr == bank_addr);
    assert (mutant_bank_wdata == bank_wdata);
    assert (mutant_read_select == read_select);
    assert (mutant_land_slot == land_slot);
  end
endmodule
