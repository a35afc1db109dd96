module nqe_cpl_gen #(
  parameter int TRACKER_DEPTH = 16
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic [TRACKER_DEPTH-1:0]              entry_pickable,
  input  logic [TRACKER_DEPTH*4-1:0][3:0]       slot_age,
  input  logic [TRACKER_DEPTH-1:0][TRACKER_DEPTH-1:0] entry_older,
  input  logic [TRACKER_DEPTH-1:0]              entry_ur,
  input  logic [TRACKER_DEPTH-1:0][1:0]         entry_start_slot,
  input  logic [TRACKER_DEPTH-1:0][1:0]         entry_last_slot,
  input  logic [TRACKER_DEPTH-1:0][4:0]         entry_lower_address,
  input  logic [TRACKER_DEPTH-1:0][2:0]         entry_end_lane,
  input  logic [TRACKER_DEPTH-1:0][10:0]        entry_remaining,
  input  logic [TRACKER_DEPTH-1:0][5:0]         entry_dwords,
  input  logic [TRACKER_DEPTH-1:0][15:0]        entry_requester_id,
  input  logic [TRACKER_DEPTH-1:0][9:0]         entry_tag,
  input  logic [TRACKER_DEPTH*4-1:0][255:0]     buffer,
  input  logic [TRACKER_DEPTH*4-1:0]            landed,
  output logic [TRACKER_DEPTH-1:0]              pick,
  output logic [TRACKER_DEPTH-1:0]              finish,

  output logic                                  pcie_cc_tvalid,
  input  logic                                  pcie_cc_tready,
  output logic [255:0]                          pcie_cc_tdata,
  output logic [7:0]                            pcie_cc_tkeep,
  output logic                                  pcie_cc_tlast,
  output logic [49:0]                           pcie_cc_tuser
);

  localparam int DEPTH = TRACKER_DEPTH;
  localparam int SLOTS = TRACKER_DEPTH * 4;

  logic control_clk;
  logic stage_header_clk;
  logic out_data_clk;
  logic out_header_clk;

  logic [3:0] age;
  logic [1:0] need;
  logic [DEPTH-1:0] qualify;
  logic [DEPTH-1:0] choose;
  logic advance;
  logic stage_free;
  logic stage_load;

  logic [SLOTS-1:0] new_slot;
  logic new_ur;
  logic [1:0] new_start_slot;
  logic [1:0] new_last_slot;
  logic [4:0] new_lower_address;
  logic [2:0] new_end_lane;
  logic [10:0] new_remaining;
  logic [5:0] new_dwords;
  logic [15:0] new_requester_id;
  logic [9:0] new_tag;
  logic [1:0] new_left;
  logic [7:0] new_start_keep;
  logic [7:0] new_end_keep;

  logic stage_valid;
  logic [SLOTS-1:0] stage_slot;
  logic [DEPTH-1:0] stage_entry;
  logic stage_first;
  logic stage_last;
  logic [1:0] stage_left;
  logic [7:0] stage_keep;
  logic [7:0] stage_end_keep;
  logic [48:0] stage_header;
  logic [255:0] stage_data;

  logic out_valid;
  logic out_first;
  logic out_last;
  logic [7:0] out_keep;
  logic [48:0] out_header;
  logic [255:0] out_data;

  nqe_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // start rule: beat j of a chunk chosen now was granted at least 3 - j edges
  // ago, so that it lands one cycle before the output register takes it
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      qualify[e] = entry_pickable[e];
      for (int b = 0; b < 4; b++) begin
        age = slot_age[e*4+b];
        need = 2'd3 - 2'(b) + entry_start_slot[e];
        if (2'(b) >= entry_start_slot[e] && 2'(b) <= entry_last_slot[e] && !age[need]) begin
          qualify[e] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      choose[e] = qualify[e] & ~|(qualify & entry_older[e]);
    end
  end

  assign advance = ~out_valid | pcie_cc_tready;
  assign stage_free = ~stage_valid | stage_last;
  assign stage_load = advance & stage_free;
  assign pick = choose & {DEPTH{stage_load}};
  assign finish = stage_entry & {DEPTH{advance & stage_valid & stage_last}};

  // header of the chosen chunk
  always_comb begin
    new_ur = 1'b0;
    new_start_slot = '0;
    new_last_slot = '0;
    new_lower_address = '0;
    new_end_lane = '0;
    new_remaining = '0;
    new_dwords = '0;
    new_requester_id = '0;
    new_tag = '0;
    for (int e = 0; e < DEPTH; e++) begin
      new_ur = new_ur | (choose[e] & entry_ur[e]);
      new_start_slot = new_start_slot | ({2{choose[e]}} & entry_start_slot[e]);
      new_last_slot = new_last_slot | ({2{choose[e]}} & entry_last_slot[e]);
      new_lower_address = new_lower_address | ({5{choose[e]}} & entry_lower_address[e]);
      new_end_lane = new_end_lane | ({3{choose[e]}} & entry_end_lane[e]);
      new_remaining = new_remaining | ({11{choose[e]}} & entry_remaining[e]);
      new_dwords = new_dwords | ({6{choose[e]}} & entry_dwords[e]);
      new_requester_id = new_requester_id | ({16{choose[e]}} & entry_requester_id[e]);
      new_tag = new_tag | ({10{choose[e]}} & entry_tag[e]);
      for (int b = 0; b < 4; b++) begin
        new_slot[e*4+b] = choose[e] & (entry_start_slot[e] == 2'(b));
      end
    end
    new_left = new_ur ? 2'd0 : new_last_slot - new_start_slot;
    new_start_keep = 8'hFF << new_lower_address[2:0];
    new_end_keep = 8'hFF >> (3'd7 - new_end_lane);
  end

  // next beat
  always_ff @(posedge control_clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      if (stage_valid && !stage_last) begin
        stage_slot <= stage_slot << 1;
        stage_first <= 1'b0;
        stage_left <= stage_left - 2'd1;
        stage_last <= stage_left == 2'd1;
        stage_keep <= (stage_left == 2'd1) ? stage_end_keep : 8'hFF;
      end else begin
        stage_valid <= |qualify;
        stage_slot <= new_slot;
        stage_entry <= choose;
        stage_first <= 1'b1;
        stage_left <= new_left;
        stage_last <= new_left == 2'd0;
        stage_end_keep <= new_end_keep;
        if (new_ur) begin
          stage_keep <= 8'h00;
        end else if (new_left == 2'd0) begin
          stage_keep <= new_start_keep & new_end_keep;
        end else begin
          stage_keep <= new_start_keep;
        end
      end
    end
  end

  nqe_clock_gate u_gate_stage_header (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_header_clk)
  );

  always_ff @(posedge stage_header_clk) begin
    stage_header <= {new_tag, new_requester_id, new_dwords, new_remaining, new_lower_address, new_ur};
  end

  // buffer read
  always_comb begin
    stage_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      stage_data = stage_data | (buffer[s] & {256{stage_slot[s]}});
    end
  end

  // completer completion output register
  always_ff @(posedge control_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_keep <= '0;
    end else if (advance) begin
      out_valid <= stage_valid;
      if (stage_valid) begin
        out_first <= stage_first;
        out_last <= stage_last;
        out_keep <= stage_keep;
      end
    end
  end

  nqe_clock_gate u_gate_out_data (
    .clk         (clk),
    .enable      (advance & stage_valid),
    .test_enable (scan_en),
    .gated_clk   (out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    out_data <= stage_data;
  end

  nqe_clock_gate u_gate_out_header (
    .clk         (clk),
    .enable      (reset | (advance & stage_valid & stage_first)),
    .test_enable (scan_en),
    .gated_clk   (out_header_clk)
  );

  always_ff @(posedge out_header_clk) begin
    if (reset) begin
      out_header <= '0;
    end else begin
      out_header <= stage_header;
    end
  end

  assign pcie_cc_tvalid = out_valid & ~reset;
  assign pcie_cc_tdata = out_data;
  assign pcie_cc_tkeep = out_keep;
  assign pcie_cc_tlast = out_last;
  assign pcie_cc_tuser = {out_header, out_first};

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
      assert (!(advance && stage_valid && !stage_header[0] && (stage_slot & ~landed) != '0));
      assert (!(out_valid && !out_last && !stage_valid));
      assert (!(out_valid && !out_last && stage_first));
      assert ((choose & (choose - 1'b1)) == '0);
    end
  end

endmodule
