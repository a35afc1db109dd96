module nqe_builder (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             desc_valid,
  output logic             desc_ready,
  input  logic [255:0]     desc_data,
  input  logic             desc_last,
  output logic [15:0]      desc_full,
  output logic             desc_prp_empty,

  input  logic [15:0]      queue_enable,
  input  logic [47:0]      bar_base,

  output logic             build_wr_valid,
  output logic             build_wr_prp,
  output logic [1:0]       build_wr_bank,
  output logic [7:0]       build_wr_addr,
  output logic [255:0]     build_wr_data,
  input  logic             build_wr_accept,

  output logic [3:0]       busy_valid,
  output logic [3:0]       busy_prp,
  output logic [3:0][8:0]  busy_index,

  input  logic             sq_head_valid,
  input  logic [3:0]       sq_head_queue,
  input  logic [4:0]       sq_head_value,
  input  logic             slot_release_valid,
  input  logic [3:0]       slot_release_queue,
  input  logic [6:0]       slot_release_slot,

  output logic             sq_db_valid,
  output logic [3:0]       sq_db_queue,
  output logic [4:0]       sq_db_tail,

  output logic             count_desc_error,
  output logic             count_stray_slot,
  output logic [15:0][4:0] sq_head,
  output logic [15:0][4:0] sq_tail
);

  localparam logic [2:0] BeatSqe1 = 3'd1;
  localparam logic [2:0] BeatList0 = 3'd2;
  localparam logic [2:0] BeatList3 = 3'd5;
  localparam logic [2:0] BeatDrop = 3'd6;

  // clock groups
  logic ctrl_clk;
  logic owner_clk;
  logic out_clk;
  logic skid_clk;
  logic allocate;
  logic out_load;
  logic skid_load;

  nqe_clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  nqe_clock_gate u_gate_owner (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .gated_clk   (owner_clk)
  );

  nqe_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  nqe_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // registered state
  logic [15:0]       enable_seen;
  logic [15:0]       enable_used;
  logic [15:0]       sweep_pending;
  logic [15:0][4:0]  head;
  logic [15:0][4:0]  tail_reserved;
  logic [15:0][4:0]  tail_written;
  logic [15:0]       full;
  logic [127:0]      slot_used;
  logic [127:0][3:0] slot_owner;
  logic [6:0]        slot_next;
  logic              pool_empty;

  logic              ready_q;
  logic              in_desc;
  logic [2:0]        beat;
  logic [1:0]        pace;
  logic [3:0]        cur_queue;
  logic [4:0]        cur_entry;
  logic              cur_list;
  logic [6:0]        cur_slot;

  logic [1:0]        cmd_valid;
  logic [1:0]        cmd_list;
  logic [1:0]        cmd_cancel;
  logic [1:0][3:0]   cmd_queue;
  logic [1:0][4:0]   cmd_entry;
  logic [1:0][6:0]   cmd_slot;
  logic              cmd_write_ptr;
  logic              cmd_read_ptr;

  logic              out_valid;
  logic              out_last;
  logic              skid_valid;
  logic              skid_last;
  logic              skid_prp;
  logic [1:0]        skid_bank;
  logic [7:0]        skid_addr;
  logic [255:0]      skid_data;

  // descriptor handshake
  logic       accept;
  logic       first_beat;
  logic [3:0] desc_queue;
  logic       desc_list;
  logic [4:0] desc_entry;
  logic       start_drop;
  logic       start_command;
  logic       error_pulse;

  assign desc_ready = ready_q & ~reset;
  assign accept = desc_valid & desc_ready;
  assign first_beat = ~in_desc;
  assign desc_queue = desc_data[19:16];
  assign desc_list = desc_data[20];
  assign desc_entry = tail_reserved[desc_queue];
  assign start_drop = desc_last | ~enable_used[desc_queue];
  assign start_command = accept & first_beat & ~start_drop;
  assign allocate = start_command & desc_list;

  // word formation
  logic [1:0]   list_index;
  logic         push;
  logic         new_prp;
  logic [1:0]   new_bank;
  logic [7:0]   new_addr;
  logic [255:0] new_data;
  logic         new_last;
  logic [63:0]  list_address;

  assign list_index = 2'(beat - BeatList0);
  assign list_address = {bar_base, 2'b10, cur_slot, 7'd0};

  always_comb begin
    push = 1'b0;
    new_prp = 1'b0;
    new_bank = {cur_entry[0], 1'b1};
    new_addr = {cur_queue, cur_entry[4:1]};
    new_data = desc_data;
    new_last = 1'b0;
    error_pulse = 1'b0;
    if (first_beat) begin
      push = start_command;
      new_bank = {desc_entry[0], 1'b0};
      new_addr = {desc_queue, desc_entry[4:1]};
      new_data[31:16] = {desc_list, desc_list ? slot_next : 7'd0, desc_data[31:24]};
      error_pulse = accept & start_drop;
    end else if (beat == BeatSqe1) begin
      push = accept;
      new_last = ~cur_list | desc_last;
      if (cur_list) begin
        new_data[63:0] = list_address;
      end
      error_pulse = accept & (cur_list ? desc_last : ~desc_last);
    end else if (beat != BeatDrop) begin
      push = accept;
      new_prp = 1'b1;
      new_bank = {1'b0, list_index[0]};
      new_addr = {cur_slot, list_index[1]};
      new_last = desc_last | (beat == BeatList3);
      error_pulse = accept & ~desc_last & (beat == BeatList3);
    end
  end

  // word queue: the output register and one skid entry
  logic pop;
  logic complete;

  assign pop = out_valid & build_wr_accept;
  assign complete = pop & out_last;
  assign out_load = skid_valid ? pop : push & (~out_valid | pop);
  assign skid_load = push & (skid_valid ? pop : out_valid & ~pop);

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      build_wr_prp <= skid_prp;
      build_wr_bank <= skid_bank;
      build_wr_addr <= skid_addr;
      build_wr_data <= skid_data;
      out_last <= skid_last;
    end else begin
      build_wr_prp <= new_prp;
      build_wr_bank <= new_bank;
      build_wr_addr <= new_addr;
      build_wr_data <= new_data;
      out_last <= new_last;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_prp <= new_prp;
    skid_bank <= new_bank;
    skid_addr <= new_addr;
    skid_data <= new_data;
    skid_last <= new_last;
  end

  assign build_wr_valid = out_valid;

  // command in flight
  logic       oldest_cancel;
  logic [3:0] oldest_queue;
  logic [4:0] oldest_entry;
  logic       commit;

  assign oldest_queue = cmd_queue[cmd_read_ptr];
  assign oldest_entry = cmd_entry[cmd_read_ptr];
  assign oldest_cancel = cmd_cancel[cmd_read_ptr] | ~enable_seen[oldest_queue];
  assign commit = complete & ~oldest_cancel;

  // descriptor acceptance for the next cycle
  logic       held;
  logic       next_first;
  logic [1:0] occupancy;
  logic       space_ok;
  logic       pace_ok;
  logic       flight_ok;
  logic       exact_ok;
  logic       any_ok;
  logic       ready_next;

  assign held = desc_valid & ~accept;
  assign next_first = accept ? desc_last : first_beat;
  assign occupancy = 2'(out_valid) + 2'(skid_valid) + 2'(accept) - 2'(pop);
  assign space_ok = occupancy <= 2'd1;
  assign pace_ok = ~(accept & first_beat) & (pace <= 2'd1);
  assign flight_ok = ~(cmd_valid[0] & cmd_valid[1]) | complete;
  assign exact_ok = desc_last | ~enable_seen[desc_queue] | (~full[desc_queue] & ~(desc_list & (pool_empty | sweep_pending[desc_queue])));
  assign any_ok = ~|full & ~pool_empty & ~|sweep_pending;
  assign ready_next = space_ok & (~next_first | (pace_ok & flight_ok & (held ? exact_ok : any_ok)));

  // slot release, disable sweep and free slot search
  logic         release_inflight;
  logic         release_match;
  logic [127:0] release_hit;
  logic [3:0]   sweep_queue;
  logic [127:0] sweep_hit;
  logic [15:0]  group_free;
  logic [15:0][2:0] group_index;
  logic [3:0]   free_group;

  assign release_inflight = (cmd_valid[0] & cmd_list[0] & (cmd_slot[0] == slot_release_slot)) | (cmd_valid[1] & cmd_list[1] & (cmd_slot[1] == slot_release_slot));
  assign release_match = slot_release_valid & slot_used[slot_release_slot] & (slot_owner[slot_release_slot] == slot_release_queue) & ~release_inflight;

  always_comb begin
    release_hit = '0;
    release_hit[slot_release_slot] = release_match;
  end

  always_comb begin
    sweep_queue = 4'd0;
    for (int q = 15; q >= 0; q--) begin
      if (sweep_pending[q]) begin
        sweep_queue = 4'(q);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 128; s++) begin
      sweep_hit[s] = (|sweep_pending) & slot_used[s] & (slot_owner[s] == sweep_queue);
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] = ~&slot_used[g*8 +: 8];
      group_index[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (~slot_used[g*8 + b]) begin
          group_index[g] = 3'(b);
        end
      end
    end
    free_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_free[g]) begin
        free_group = 4'(g);
      end
    end
  end

  // control registers
  always_ff @(posedge ctrl_clk) begin
    if (reset) begin
      enable_seen <= '0;
      enable_used <= '0;
      sweep_pending <= '0;
      head <= '0;
      tail_reserved <= '0;
      tail_written <= '0;
      full <= '0;
      slot_used <= '0;
      slot_next <= '0;
      pool_empty <= 1'b0;
      ready_q <= 1'b0;
      in_desc <= 1'b0;
      beat <= '0;
      pace <= '0;
      cur_queue <= '0;
      cur_entry <= '0;
      cur_list <= 1'b0;
      cur_slot <= '0;
      cmd_valid <= '0;
      cmd_list <= '0;
      cmd_cancel <= '0;
      cmd_queue <= '0;
      cmd_entry <= '0;
      cmd_slot <= '0;
      cmd_write_ptr <= 1'b0;
      cmd_read_ptr <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      sq_db_valid <= 1'b0;
      sq_db_queue <= '0;
      sq_db_tail <= '0;
      count_desc_error <= 1'b0;
      count_stray_slot <= 1'b0;
    end else begin
      enable_seen <= queue_enable;
      enable_used <= enable_seen;

      // per queue pointers; an enable restarts the queue
      for (int q = 0; q < 16; q++) begin
        if (enable_seen[q] & ~enable_used[q]) begin
          head[q] <= '0;
          tail_reserved[q] <= '0;
          tail_written[q] <= '0;
        end else begin
          if (sq_head_valid & (sq_head_queue == 4'(q))) begin
            head[q] <= sq_head_value;
          end
          if (start_command & (desc_queue == 4'(q))) begin
            tail_reserved[q] <= tail_reserved[q] + 5'd1;
          end
          if (commit & (oldest_queue == 4'(q))) begin
            tail_written[q] <= oldest_entry + 5'd1;
          end
        end
        full[q] <= enable_seen[q] & (5'(tail_reserved[q] + 5'd1) == head[q]);
        if (~enable_seen[q] & enable_used[q]) begin
          sweep_pending[q] <= 1'b1;
        end else if (sweep_queue == 4'(q)) begin
          sweep_pending[q] <= 1'b0;
        end
      end

      // slot pool
      for (int s = 0; s < 128; s++) begin
        if (allocate & (slot_next == 7'(s))) begin
          slot_used[s] <= 1'b1;
        end else if (sweep_hit[s] | release_hit[s]) begin
          slot_used[s] <= 1'b0;
        end
      end
      slot_next <= {free_group, group_index[free_group]};
      pool_empty <= ~|group_free;

      // descriptor input
      ready_q <= ready_next;
      if (accept & first_beat) begin
        pace <= 2'd3;
      end else if (pace != 2'd0) begin
        pace <= pace - 2'd1;
      end
      if (accept) begin
        if (first_beat) begin
          in_desc <= ~desc_last;
          beat <= start_drop ? BeatDrop : BeatSqe1;
          cur_queue <= desc_queue;
          cur_entry <= desc_entry;
          cur_list <= desc_list;
          cur_slot <= slot_next;
        end else begin
          in_desc <= ~desc_last;
          if (beat == BeatSqe1) begin
            beat <= cur_list ? BeatList0 : BeatDrop;
          end else if (beat != BeatDrop) begin
            beat <= (beat == BeatList3) ? BeatDrop : beat + 3'd1;
          end
        end
      end

      // commands in flight
      for (int c = 0; c < 2; c++) begin
        if (start_command & (cmd_write_ptr == 1'(c))) begin
          cmd_valid[c] <= 1'b1;
          cmd_list[c] <= desc_list;
          cmd_cancel[c] <= ~enable_seen[desc_queue];
          cmd_queue[c] <= desc_queue;
          cmd_entry[c] <= desc_entry;
          cmd_slot[c] <= slot_next;
        end else begin
          if (complete & (cmd_read_ptr == 1'(c))) begin
            cmd_valid[c] <= 1'b0;
          end
          if (~enable_seen[cmd_queue[c]]) begin
            cmd_cancel[c] <= 1'b1;
          end
        end
      end
      if (start_command) begin
        cmd_write_ptr <= ~cmd_write_ptr;
      end
      if (complete) begin
        cmd_read_ptr <= ~cmd_read_ptr;
      end

      // word queue
      out_valid <= out_load | (out_valid & ~pop);
      skid_valid <= skid_load | (skid_valid & ~pop);

      // pulses
      sq_db_valid <= commit;
      sq_db_queue <= oldest_queue;
      sq_db_tail <= oldest_entry + 5'd1;
      count_desc_error <= error_pulse;
      count_stray_slot <= slot_release_valid & ~release_match;
    end
  end

  // slot owners
  always_ff @(posedge owner_clk) begin
    slot_owner[slot_next] <= desc_queue;
  end

  // outputs
  assign desc_full = full;
  assign desc_prp_empty = pool_empty;
  assign busy_valid = {cmd_valid[1] & cmd_list[1], cmd_valid[1], cmd_valid[0] & cmd_list[0], cmd_valid[0]};
  assign busy_prp = 4'b1010;
  assign busy_index = {{2'b00, cmd_slot[1]}, {cmd_queue[1], cmd_entry[1]}, {2'b00, cmd_slot[0]}, {cmd_queue[0], cmd_entry[0]}};
  assign sq_head = head;
  assign sq_tail = tail_written;

  // the ready prediction keeps the skid entry from overflowing
  assert property (@(posedge clk) disable iff (reset) !(push && skid_valid && !pop));
  assert property (@(posedge clk) disable iff (reset) !(start_command && cmd_valid[cmd_write_ptr]));
  assert property (@(posedge clk) disable iff (reset) !(complete && !cmd_valid[cmd_read_ptr]));
  assert property (@(posedge clk) disable iff (reset) !(allocate && slot_used[slot_next]));

endmodule
