module responder_change_proof #(
  parameter int TRACKER_DEPTH = 4
) (
  input  logic                                  clk,
  input  logic                                  reset,

  input  logic [TRACKER_DEPTH-1:0]              entry_active,
  input  logic [TRACKER_DEPTH-1:0]              entry_prp,
  input  logic [TRACKER_DEPTH-1:0][1:0]         entry_start_slot,
  input  logic [TRACKER_DEPTH-1:0][1:0]         entry_last_slot,
  input  logic [TRACKER_DEPTH-1:0][3:0]         entry_granted,
  input  logic [TRACKER_DEPTH*TRACKER_DEPTH-1:0] older_pair,
  input  logic [TRACKER_DEPTH-1:0]              kill,
  input  logic [TRACKER_DEPTH-1:0]              alloc_entry,
  input  logic [7:0]                            alloc_block,

  input  logic [255:0]                          build_wr_data,
  input  logic                                  build_wr_valid_next,
  input  logic                                  write_load,
  input  logic                                  build_wr_load_prp,
  input  logic [1:0]                            build_wr_load_bank,
  input  logic [7:0]                            build_wr_load_addr,
  input  logic [3:0]                            busy_prp,
  input  logic [3:0]                            busy_valid_next,
  input  logic [3:0]                            member_load,
  input  logic [3:0][8:0]                       busy_load_index
);

  localparam int DEPTH = TRACKER_DEPTH;
  localparam int SLOTS = TRACKER_DEPTH * 4;

  // functional mode
  logic scan_en;
  assign scan_en = 1'b0;

  // tracker side: headers change only when their entry is allocated, the beat mask is
  // the header's first and last slot, and the age order is the tracker's upper triangle
  logic [DEPTH-1:0][7:0] entry_block;
  logic [DEPTH-1:0][3:0] entry_beats;
  logic [DEPTH-1:0][DEPTH-1:0] entry_older;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (alloc_entry[e]) begin
        entry_block[e] <= alloc_block;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int b = 0; b < 4; b++) begin
        entry_beats[e][b] = (2'(b) >= entry_start_slot[e]) && (2'(b) <= entry_last_slot[e]);
      end
      for (int o = 0; o < DEPTH; o++) begin
        if (o < e) begin
          entry_older[e][o] = older_pair[o*DEPTH+e];
        end else if (o > e) begin
          entry_older[e][o] = ~older_pair[e*DEPTH+o];
        end else begin
          entry_older[e][o] = 1'b0;
        end
      end
    end
  end

  // builder registers as the builder's next-state outputs describe them
  // a write or a busy member becomes valid only in a cycle that loads it, as the
  // builder proof shows, so a rise here always loads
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

  logic [DEPTH-1:0]             frozen_grant;
  logic [1:0]                   frozen_grant_slot;
  logic [DEPTH-1:0]             frozen_hazard;
  logic [DEPTH-1:0]             frozen_blocked;
  logic                         frozen_build_wr_accept;
  logic [5:0]                   frozen_bank_ce;
  logic [5:0]                   frozen_bank_we;
  logic [5:0][7:0]              frozen_bank_addr;
  logic [5:0][255:0]            frozen_bank_wdata;
  logic [5:0]                   frozen_read_select;
  logic [SLOTS-1:0]             frozen_land_slot;

  nqe_read_responder_frozen #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_frozen_responder (
    .grant           (frozen_grant),
    .grant_slot      (frozen_grant_slot),
    .hazard          (frozen_hazard),
    .blocked         (frozen_blocked),
    .build_wr_accept (frozen_build_wr_accept),
    .bank_ce         (frozen_bank_ce),
    .bank_we         (frozen_bank_we),
    .bank_addr       (frozen_bank_addr),
    .bank_wdata      (frozen_bank_wdata),
    .read_select     (frozen_read_select),
    .land_slot       (frozen_land_slot),
    .*
  );

  logic [DEPTH-1:0]             grant;
  logic [SLOTS-1:0]             grant_beat;
  logic [DEPTH-1:0]             hazard;
  logic [DEPTH-1:0]             blocked;
  logic                         build_wr_accept;
  logic [5:0]                   bank_ce;
  logic [5:0]                   bank_we;
  logic [5:0][7:0]              bank_addr;
  logic [5:0][255:0]            bank_wdata;
  logic [5:0]                   read_select;
  logic [SLOTS-1:0]             land_slot;

  nqe_read_responder #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_read_responder (
    .*
  );

  // the flags and copies as the builder's registers and the headers give them
  // These are the invariants that the equivalence rests on, and they give the solver a
  // compare to pair each flag with.
  logic [DEPTH-1:0][2:0] write_reference;
  logic [DEPTH-1:0][3:0][2:0] busy_reference;
  logic [5:0] banks_reference;
  logic [SLOTS-1:0] frozen_grant_beat;

  always_comb begin
    banks_reference = '0;
    if (build_wr_valid) begin
      banks_reference = build_wr_prp ? {build_wr_bank[0], ~build_wr_bank[0], 4'b0000} : {2'b00, 4'b0001 << build_wr_bank};
    end
    for (int e = 0; e < DEPTH; e++) begin
      write_reference[e][2] = build_wr_valid & build_wr_prp & (build_wr_addr[7:1] == entry_block[e][6:0]);
      write_reference[e][1] = build_wr_valid & ~build_wr_prp & build_wr_bank[1] & (build_wr_addr == entry_block[e]);
      write_reference[e][0] = build_wr_valid & ~build_wr_prp & ~build_wr_bank[1] & (build_wr_addr == entry_block[e]);
      for (int m = 0; m < 4; m++) begin
        busy_reference[e][m][2] = busy_valid[m] & (busy_index[m][6:0] == entry_block[e][6:0]);
        busy_reference[e][m][1] = busy_valid[m] & busy_index[m][0] & (busy_index[m][8:1] == entry_block[e]);
        busy_reference[e][m][0] = busy_valid[m] & ~busy_index[m][0] & (busy_index[m][8:1] == entry_block[e]);
      end
      for (int b = 0; b < 4; b++) begin
        frozen_grant_beat[e*4+b] = frozen_grant[e] & (frozen_grant_slot == 2'(b));
      end
    end
  end

  // registers that both responders keep, and their clock gates
  always_comb begin
    assert (u_read_responder.read_first == u_frozen_responder.read_first);
    assert (u_read_responder.refused_last == u_frozen_responder.refused_last);
    assert (u_read_responder.granted_last == u_frozen_responder.granted_last);
    assert (u_read_responder.grant_stage_valid == u_frozen_responder.grant_stage_valid);
    assert (u_read_responder.grant_stage_onehot == u_frozen_responder.grant_stage_onehot);
    assert (u_read_responder.grant_stage_slot == u_frozen_responder.grant_stage_slot);
    assert (u_read_responder.write_valid == u_frozen_responder.write_valid);
    assert (u_read_responder.write_bank == u_frozen_responder.write_bank);
    assert (u_read_responder.write_addr == u_frozen_responder.write_addr);
    assert (u_read_responder.write_data == u_frozen_responder.write_data);
    assert (u_read_responder.bank_stage_valid == u_frozen_responder.bank_stage_valid);
    assert (u_read_responder.bank_stage_entry == u_frozen_responder.bank_stage_entry);
    assert (u_read_responder.bank_stage_slot == u_frozen_responder.bank_stage_slot);
    assert (u_read_responder.bank_stage_bank == u_frozen_responder.bank_stage_bank);
    assert (u_read_responder.macro_stage_valid == u_frozen_responder.macro_stage_valid);
    assert (u_read_responder.macro_stage_entry == u_frozen_responder.macro_stage_entry);
    assert (u_read_responder.macro_stage_slot == u_frozen_responder.macro_stage_slot);
    assert (u_read_responder.u_gate_control.u_icg.enabled == u_frozen_responder.u_gate_control.u_icg.enabled);
    assert (u_read_responder.u_gate_write_data.u_icg.enabled == u_frozen_responder.u_gate_write_data.u_icg.enabled);
    assert (u_read_responder.g_bank[0].wdata == u_frozen_responder.g_bank[0].wdata);
    assert (u_read_responder.g_bank[1].wdata == u_frozen_responder.g_bank[1].wdata);
    assert (u_read_responder.g_bank[2].wdata == u_frozen_responder.g_bank[2].wdata);
    assert (u_read_responder.g_bank[3].wdata == u_frozen_responder.g_bank[3].wdata);
    assert (u_read_responder.g_bank[4].wdata == u_frozen_responder.g_bank[4].wdata);
    assert (u_read_responder.g_bank[5].wdata == u_frozen_responder.g_bank[5].wdata);
    assert (u_read_responder.g_bank[0].u_gate_wdata.u_icg.enabled == u_frozen_responder.g_bank[0].u_gate_wdata.u_icg.enabled);
    assert (u_read_responder.g_bank[1].u_gate_wdata.u_icg.enabled == u_frozen_responder.g_bank[1].u_gate_wdata.u_icg.enabled);
    assert (u_read_responder.g_bank[2].u_gate_wdata.u_icg.enabled == u_frozen_responder.g_bank[2].u_gate_wdata.u_icg.enabled);
    assert (u_read_responder.g_bank[3].u_gate_wdata.u_icg.enabled == u_frozen_responder.g_bank[3].u_gate_wdata.u_icg.enabled);
    assert (u_read_responder.g_bank[4].u_gate_wdata.u_icg.enabled == u_frozen_responder.g_bank[4].u_gate_wdata.u_icg.enabled);
    assert (u_read_responder.g_bank[5].u_gate_wdata.u_icg.enabled == u_frozen_responder.g_bank[5].u_gate_wdata.u_icg.enabled);
    assert ((u_frozen_responder.granted_last & (u_frozen_responder.granted_last - 1'b1)) == '0);
  end

  always_comb begin
    assert (u_read_responder.offer_valid == build_wr_valid);
    assert (u_read_responder.offer_banks == banks_reference);
    for (int e = 0; e < DEPTH; e++) begin
      assert (u_read_responder.write_match[e] == write_reference[e]);
      assert (u_read_responder.busy_match[e] == busy_reference[e]);
    end
    assert (grant == frozen_grant);
    assert (grant_beat == frozen_grant_beat);
    assert (hazard == frozen_hazard);
    assert (blocked == frozen_blocked);
    assert (build_wr_accept == frozen_build_wr_accept);
    assert (bank_ce == frozen_bank_ce);
    assert (bank_we == frozen_bank_we);
    assert (bank_addr == frozen_bank_addr);
    assert (bank_wdata == frozen_bank_wdata);
    assert (read_select == frozen_read_select);
    assert (land_slot == frozen_land_slot);
  end

endmodule
