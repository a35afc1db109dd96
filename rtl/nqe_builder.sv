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
  output logic             build_wr_valid_next,
  output logic             build_wr_load,
  output logic             build_wr_load_prp,
  output logic [1:0]       build_wr_load_bank,
  output logic [7:0]       build_wr_load_addr,

  output logic [3:0]       busy_valid,
  output logic [3:0]       busy_prp,
  output logic [3:0][8:0]  busy_index,
  output logic [3:0]       busy_valid_next,
  output logic [3:0]       busy_load,
  output logic [3:0][8:0]  busy_load_index,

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
  logic port_clk;
  logic owner_clk;
  logic out_clk;
  logic skid_clk;
  logic spare_clk;
  logic accept;
  logic allocate;
  logic out_load;
  logic skid_load;
  logic spare_load;

  nqe_clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  nqe_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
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

  nqe_clock_gate u_gate_spare (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  // registered state
  logic [15:0]       enable_seen;
  logic [15:0]       enable_used;
  logic [15:0]       sweep_pending;
  logic [15:0][4:0]  head;
  logic [15:0][4:0]  tail_reserved;
  logic [15:0][4:0]  tail_written;
  logic [15:0]       full;
  logic [15:0]       plain_ok;
  logic [15:0]       list_ok;
  logic [127:0]      slot_used;
  logic [127:0][3:0] slot_owner;
  logic [6:0]        slot_next;
  logic              pool_empty;

  logic              ready_q;
  logic              expect_first;
  logic [1:0]        pace;
  logic [1:0]        settle;
  logic              port_valid;
  logic              port_first;
  logic              port_last;
  logic              port_enabled;
  logic              port_room;
  logic [255:0]      port_data;

  logic [2:0]        beat;
  logic [3:0]        cur_queue;
  logic [4:0]        cur_entry;
  logic              cur_list;
  logic [6:0]        cur_slot;
  logic [47:0]       cur_base;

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
  logic              spare_valid;
  logic              spare_last;
  logic              spare_prp;
  logic [1:0]        spare_bank;
  logic [7:0]        spare_addr;
  logic [255:0]      spare_data;

  // port register; the beat is worked on in the next cycle
  logic exact_ok;

  assign desc_ready = ready_q & ~reset;
  assign accept = desc_valid & desc_ready;

  always_ff @(posedge port_clk) begin
    port_data <= desc_data;
    port_last <= desc_last;
    port_first <= expect_first;
    port_enabled <= enable_used[desc_data[19:16]];
    port_room <= exact_ok;
  end

  // beat in the port register
  logic [3:0] port_queue;
  logic       port_list;
  logic [4:0] port_entry;
  logic       start_drop;
  logic       blocked;
  logic       wait_space;
  logic       needs_word;
  logic       room;
  logic       handle;
  logic       push;
  logic       start_command;
  logic       error_pulse;
  logic       pop;
  logic       complete;

  assign port_queue = port_data[19:16];
  assign port_list = port_data[20];
  assign port_entry = tail_reserved[port_queue];
  assign pop = out_valid & build_wr_accept;
  assign complete = pop & out_last;
  assign room = ~spare_valid | pop;

  // a beat 0 taken without room waits here, and is dropped if its queue is seen disabled meanwhile
  assign start_drop = port_last | ~port_enabled | (~port_room & ~enable_seen[port_queue]);
  assign blocked = full[port_queue] | (port_list & (pool_empty | (sweep_pending[port_queue] & enable_seen[port_queue])));
  assign wait_space = port_first & ~port_room & ~start_drop & blocked;
  assign needs_word = port_first ? ~start_drop : beat != BeatDrop;
  assign handle = port_valid & ~wait_space & (~needs_word | room);
  assign push = handle & needs_word;
  assign start_command = handle & port_first & ~start_drop;
  assign allocate = start_command & port_list;

  // word formation
  logic [1:0]   list_index;
  logic         new_prp;
  logic [1:0]   new_bank;
  logic [7:0]   new_addr;
  logic [255:0] new_data;
  logic         new_last;
  logic [63:0]  list_address;

  assign list_index = 2'(beat - BeatList0);
  assign list_address = {cur_base, 2'b10, cur_slot, 7'd0};

  always_comb begin
    new_prp = 1'b0;
    new_bank = {cur_entry[0], 1'b1};
    new_addr = {cur_queue, cur_entry[4:1]};
    new_data = port_data;
    new_last = 1'b0;
    error_pulse = 1'b0;
    if (port_first) begin
      new_bank = {port_entry[0], 1'b0};
      new_addr = {port_queue, port_entry[4:1]};
      new_data[31:16] = {port_list, port_list ? slot_next : 7'd0, port_data[31:24]};
      error_pulse = start_drop;
    end else if (beat == BeatSqe1) begin
      new_last = ~cur_list | port_last;
      if (cur_list) begin
        new_data[63:0] = list_address;
      end
      error_pulse = cur_list ? port_last : ~port_last;
    end else if (beat != BeatDrop) begin
      new_prp = 1'b1;
      new_bank = {1'b0, list_index[0]};
      new_addr = {cur_slot, list_index[1]};
      new_last = port_last | (beat == BeatList3);
      error_pulse = ~port_last & (beat == BeatList3);
    end
  end

  // word queue: the output register and two entries behind it, so that a refused write costs no descriptor
  assign out_load = pop ? skid_valid | push : push & ~out_valid;
  assign skid_load = pop ? spare_valid | (push & skid_valid) : push & out_valid & ~skid_valid;
  assign spare_load = push & (pop ? spare_valid : skid_valid & ~spare_valid);

  assign build_wr_load = out_load;
  assign build_wr_load_prp = skid_valid ? skid_prp : new_prp;
  assign build_wr_load_bank = skid_valid ? skid_bank : new_bank;
  assign build_wr_load_addr = skid_valid ? skid_addr : new_addr;

  always_ff @(posedge out_clk) begin
    build_wr_prp <= build_wr_load_prp;
    build_wr_bank <= build_wr_load_bank;
    build_wr_addr <= build_wr_load_addr;
    if (skid_valid) begin
      build_wr_data <= skid_data;
      out_last <= skid_last;
    end else begin
      build_wr_data <= new_data;
      out_last <= new_last;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (spare_valid) begin
      skid_prp <= spare_prp;
      skid_bank <= spare_bank;
      skid_addr <= spare_addr;
      skid_data <= spare_data;
      skid_last <= spare_last;
    end else begin
      skid_prp <= new_prp;
      skid_bank <= new_bank;
      skid_addr <= new_addr;
      skid_data <= new_data;
      skid_last <= new_last;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_prp <= new_prp;
    spare_bank <= new_bank;
    spare_addr <= new_addr;
    spare_data <= new_data;
    spare_last <= new_last;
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

  // desc_ready for the next cycle, from registered state and a few gates on the port
  logic       port_valid_next;
  logic       port_first_next;
  logic       out_valid_next;
  logic       skid_valid_next;
  logic       spare_valid_next;
  logic [2:0] occupancy;
  logic       space_ok;
  logic       next_first;
  logic       port_wait_next;
  logic       pace_ok;
  logic       settle_ok;
  logic [1:0] commands;
  logic       flight_ok;
  logic       ready_next;

  assign port_valid_next = accept | (port_valid & ~handle);
  assign port_first_next = accept ? expect_first : port_first;
  assign out_valid_next = out_load | (out_valid & ~pop);
  assign build_wr_valid_next = out_valid_next & ~reset;
  assign skid_valid_next = skid_load | (skid_valid & ~pop);
  assign spare_valid_next = spare_load | (spare_valid & ~pop);
  assign occupancy = 3'(port_valid_next) + 3'(out_valid_next) + 3'(skid_valid_next) + 3'(spare_valid_next);
  assign space_ok = occupancy <= 3'd3;
  assign next_first = accept ? desc_last : expect_first;
  assign pace_ok = ~(accept & expect_first) & (pace <= 2'd1);
  assign settle_ok = ~(handle & port_first) & (settle <= 2'd1) & ~(port_valid_next & port_first_next);
  assign commands = 2'(cmd_valid[0]) + 2'(cmd_valid[1]) + 2'(start_command) - 2'(complete);
  assign flight_ok = commands <= 2'd1;
  assign exact_ok = desc_last | (desc_data[20] ? list_ok[desc_data[19:16]] : plain_ok[desc_data[19:16]]);
  assign port_wait_next = accept ? expect_first & ~exact_ok : port_valid & ~handle;
  assign ready_next = space_ok & ~port_wait_next & (~next_first | (pace_ok & settle_ok & flight_ok));

  // slot release, disable sweep and free slot search
  logic         release_inflight;
  logic         release_match;
  logic [127:0] release_hit;
  logic         sweep_go;
  logic [3:0]   sweep_queue;
  logic [127:0] sweep_hit;
  logic [15:0]  sweep_next;
  logic [15:0]  full_now;
  logic [15:0]  group_free;
  logic [15:0][2:0] group_index;
  logic [3:0]   free_group;

  assign release_inflight = (cmd_valid[0] & cmd_list[0] & (cmd_slot[0] == slot_release_slot)) | (cmd_valid[1] & cmd_list[1] & (cmd_slot[1] == slot_release_slot));
  assign release_match = slot_release_valid & slot_used[slot_release_slot] & (slot_owner[slot_release_slot] == slot_release_queue) & ~release_inflight;

  always_comb begin
    release_hit = '0;
    release_hit[slot_release_slot] = release_match;
  end

  // a beat 0 taken before the disable was seen still allocates, so the sweep waits for it, but not for one that waits for space
  assign sweep_go = (|sweep_pending) & ~(port_valid & port_first & ~wait_space);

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
      sweep_hit[s] = sweep_go & slot_used[s] & (slot_owner[s] == sweep_queue);
    end
  end

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      full_now[q] = 5'(tail_reserved[q] + 5'd1) == head[q];
      sweep_next[q] = (~enable_seen[q] & enable_used[q]) | (sweep_pending[q] & ~(sweep_go & (sweep_queue == 4'(q))));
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

  // busy set of the next cycle, for the read responder's hazard flags
  // a member loads only in the cycle that starts its command. reset stays out
  // of the load and its index because it arrives late and the index feeds the
  // responder's compares. a member is never valid in reset, so its flags clear.
  logic [1:0] cmd_start;
  logic [1:0] cmd_valid_next;
  logic [1:0] cmd_list_next;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      cmd_start[c] = start_command & (cmd_write_ptr == 1'(c));
      cmd_valid_next[c] = ~reset & (cmd_start[c] | (cmd_valid[c] & ~(complete & (cmd_read_ptr == 1'(c)))));
      cmd_list_next[c] = ~reset & (cmd_start[c] ? port_list : cmd_list[c]);
    end
  end

  assign busy_valid_next = {cmd_valid_next[1] & cmd_list_next[1], cmd_valid_next[1], cmd_valid_next[0] & cmd_list_next[0], cmd_valid_next[0]};
  assign busy_load = {{2{cmd_start[1]}}, {2{cmd_start[0]}}};
  assign busy_load_index = {2{{2'b00, slot_next}, {port_queue, port_entry}}};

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
      plain_ok <= '0;
      list_ok <= '0;
      slot_used <= '0;
      slot_next <= '0;
      pool_empty <= 1'b0;
      ready_q <= 1'b0;
      expect_first <= 1'b1;
      pace <= '0;
      settle <= '0;
      port_valid <= 1'b0;
      beat <= '0;
      cur_queue <= '0;
      cur_entry <= '0;
      cur_list <= 1'b0;
      cur_slot <= '0;
      cur_base <= '0;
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
      spare_valid <= 1'b0;
      sq_db_valid <= 1'b0;
      sq_db_queue <= '0;
      sq_db_tail <= '0;
      count_desc_error <= 1'b0;
      count_stray_slot <= 1'b0;
    end else begin
      enable_seen <= queue_enable;
      enable_used <= enable_seen;
      sweep_pending <= sweep_next;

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
          if (start_command & (port_queue == 4'(q))) begin
            tail_reserved[q] <= tail_reserved[q] + 5'd1;
          end
          if (commit & (oldest_queue == 4'(q))) begin
            tail_written[q] <= oldest_entry + 5'd1;
          end
        end
      end

      // space for a beat 0 worked on two edges later, in the enable view of port_enabled
      full <= queue_enable & full_now;
      plain_ok <= ~enable_seen | ~full_now;
      list_ok <= ~enable_seen | (queue_enable & ~full_now & ~sweep_next & {16{~&slot_used}});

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

      // descriptor port
      ready_q <= ready_next;
      port_valid <= port_valid_next;
      if (accept) begin
        expect_first <= desc_last;
      end
      if (accept & expect_first) begin
        pace <= 2'd3;
      end else if (pace != 2'd0) begin
        pace <= pace - 2'd1;
      end
      if (handle & port_first) begin
        settle <= 2'd2;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      // beat sequence of the descriptor being worked on
      if (handle) begin
        if (port_first) begin
          beat <= start_drop ? BeatDrop : BeatSqe1;
          cur_queue <= port_queue;
          cur_entry <= port_entry;
          cur_list <= port_list;
          cur_slot <= slot_next;
          cur_base <= bar_base;
        end else if (beat == BeatSqe1) begin
          beat <= cur_list ? BeatList0 : BeatDrop;
        end else if (beat != BeatDrop) begin
          beat <= (beat == BeatList3) ? BeatDrop : beat + 3'd1;
        end
      end

      // commands in flight
      for (int c = 0; c < 2; c++) begin
        cmd_valid[c] <= cmd_valid_next[c];
        cmd_list[c] <= cmd_list_next[c];
        if (cmd_start[c]) begin
          cmd_cancel[c] <= ~enable_seen[port_queue];
          cmd_queue[c] <= port_queue;
          cmd_entry[c] <= port_entry;
          cmd_slot[c] <= slot_next;
        end else if (~enable_seen[cmd_queue[c]]) begin
          cmd_cancel[c] <= 1'b1;
        end
      end
      if (start_command) begin
        cmd_write_ptr <= ~cmd_write_ptr;
      end
      if (complete) begin
        cmd_read_ptr <= ~cmd_read_ptr;
      end

      // word queue
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      spare_valid <= spare_valid_next;

      // pulses
      sq_db_valid <= commit;
      sq_db_queue <= oldest_queue;
      sq_db_tail <= oldest_entry + 5'd1;
      count_desc_error <= handle & error_pulse;
      count_stray_slot <= slot_release_valid & ~release_match;
    end
  end

  // slot owners
  always_ff @(posedge owner_clk) begin
    slot_owner[slot_next] <= port_queue;
  end

  // outputs
  assign desc_full = full;
  assign desc_prp_empty = pool_empty;
  assign busy_valid = {cmd_valid[1] & cmd_list[1], cmd_valid[1], cmd_valid[0] & cmd_list[0], cmd_valid[0]};
  assign busy_prp = 4'b1010;
  assign busy_index = {{2'b00, cmd_slot[1]}, {cmd_queue[1], cmd_entry[1]}, {2'b00, cmd_slot[0]}, {cmd_queue[0], cmd_entry[0]}};
  assign sq_head = head;
  assign sq_tail = tail_written;

  // invariants, judged once a reset has been seen so that a random start cannot trip them;
  // the start value serves simulation alone, and synthesis drops the flop
  /* verilator lint_off PROCASSINIT */
  logic checking = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic write_busy;

  always_comb begin
    write_busy = 1'b0;
    for (int c = 0; c < 2; c++) begin
      if (build_wr_prp) begin
        write_busy |= cmd_valid[c] & cmd_list[c] & (cmd_slot[c] == build_wr_addr[7:1]);
      end else begin
        write_busy |= cmd_valid[c] & ({cmd_queue[c], cmd_entry[c]} == {build_wr_addr, build_wr_bank[1]});
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (reset) begin
      checking <= 1'b1;
    end else if (checking) begin
      assert (!(accept && port_valid && !handle)) else $error("descriptor beat taken over one not yet handled");
      assert (!(start_command && cmd_valid[cmd_write_ptr])) else $error("third command started");
      assert (!(complete && !cmd_valid[cmd_read_ptr])) else $error("last word of no command");
      assert (!(allocate && slot_used[slot_next])) else $error("PRP slot %0d given while in use", slot_next);
      assert (!(build_wr_valid && !write_busy)) else $error("write to an entry or slot outside the busy set");
    end
  end

endmodule
