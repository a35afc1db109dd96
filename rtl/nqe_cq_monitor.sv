module nqe_cq_monitor (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic [15:0]       queue_enable,

  input  logic              cqe_wr_valid,
  input  logic [1:0]        cqe_wr_lanes,
  input  logic [7:0]        cqe_wr_addr,
  input  logic [255:0]      cqe_wr_data,
  output logic              cq_hold,

  output logic [1:0]        cq_ce,
  output logic [1:0]        cq_we,
  output logic [1:0][7:0]   cq_addr,
  output logic [1:0][127:0] cq_wdata,
  input  logic [1:0][127:0] cq_rdata,

  output logic              cqe_valid,
  output logic [127:0]      cqe_data,
  output logic [3:0]        cqe_queue,
  input  logic              cqe_ready,

  output logic              sq_head_valid,
  output logic [3:0]        sq_head_queue,
  output logic [4:0]        sq_head_value,
  output logic              slot_release_valid,
  output logic [3:0]        slot_release_queue,
  output logic [6:0]        slot_release_slot,
  output logic              cq_db_valid,
  output logic [3:0]        cq_db_queue,
  output logic [4:0]        cq_db_head,

  output logic              cq_clearing,
  output logic [15:0][4:0]  cq_head,
  output logic [15:0]       cq_phase
);

  // clock groups
  logic ctrl_clk;
  logic out_clk;
  logic hold_clk;
  logic out_load;
  logic hold_load;

  nqe_clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  nqe_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  nqe_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // registered state
  logic [15:0]      enable_seen;
  logic [15:0][4:0] head;
  logic [15:0]      phase;
  logic [15:0]      pending;
  logic [15:0]      clear_pending;
  logic             sweep_busy;
  logic             sweep_all;
  logic [3:0]       sweep_queue;
  logic [7:0]       sweep_count;
  logic             pick_valid;
  logic [3:0]       pick;
  logic [3:0]       last_served;
  logic             read_valid;
  logic [3:0]       read_queue;
  logic             read_bank;
  logic             out_valid;
  logic             hold_valid;
  logic [127:0]     hold_data;
  logic [3:0]       hold_queue;

  // clearing sweep
  logic [15:0] rise;
  logic [15:0] clear_request;
  logic [3:0]  start_queue;
  logic        sweep_on;
  logic [3:0]  current_queue;
  logic [7:0]  current_count;
  logic        sweep_step;
  logic        sweep_done;
  logic [7:0]  sweep_row;

  assign rise = queue_enable & ~enable_seen;
  assign clear_request = clear_pending | rise;

  always_comb begin
    start_queue = 4'd0;
    for (int q = 15; q >= 0; q--) begin
      if (clear_pending[q]) begin
        start_queue = 4'(q);
      end
    end
  end

  assign sweep_on = sweep_busy | (|clear_pending);
  assign current_queue = sweep_busy ? sweep_queue : start_queue;
  assign current_count = sweep_busy ? sweep_count : 8'd0;
  assign sweep_step = sweep_on & ~cqe_wr_valid;
  assign sweep_done = sweep_step & (sweep_all ? current_count == 8'd255 : current_count[3:0] == 4'd15);
  assign sweep_row = sweep_all ? current_count : {current_queue, current_count[3:0]};
  assign cq_clearing = cq_hold;

  // head entry read
  logic [4:0] pick_head;
  logic [1:0] write_lane;
  logic [1:0] occupancy;
  logic       read_go;

  assign pick_head = head[pick];
  assign write_lane = {2{cqe_wr_valid}} & cqe_wr_lanes;
  assign occupancy = 2'(out_valid) + 2'(hold_valid);
  assign read_go = pick_valid & ~read_valid & ~sweep_on & (occupancy <= 2'd1) & ~write_lane[pick_head[0]];

  // macro pins; a drive write always has the bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      cq_ce[b] = write_lane[b] | sweep_step | (read_go & (pick_head[0] == 1'(b)));
      cq_we[b] = write_lane[b] | sweep_step;
      if (write_lane[b]) begin
        cq_addr[b] = cqe_wr_addr;
      end else if (sweep_step) begin
        cq_addr[b] = sweep_row;
      end else begin
        cq_addr[b] = {pick, pick_head[4:1]};
      end
      cq_wdata[b] = write_lane[b] ? cqe_wr_data[b*128 +: 128] : 128'd0;
    end
  end

  // phase check of the entry read in the previous cycle
  logic [127:0] entry;
  logic         forward;
  logic [4:0]   next_head;

  assign entry = cq_rdata[read_bank];
  assign forward = read_valid & (entry[112] == phase[read_queue]) & enable_seen[read_queue] & ~clear_pending[read_queue];
  assign next_head = head[read_queue] + 5'd1;

  // output register and one held entry
  logic pop;

  assign pop = out_valid & cqe_ready;
  assign out_load = hold_valid ? pop : forward & (~out_valid | pop);
  assign hold_load = forward & (hold_valid ? pop : out_valid & ~pop);

  always_ff @(posedge out_clk) begin
    if (reset) begin
      cqe_queue <= '0;
    end else if (hold_valid) begin
      cqe_data <= hold_data;
      cqe_queue <= hold_queue;
    end else begin
      cqe_data <= entry;
      cqe_queue <= read_queue;
    end
  end

  always_ff @(posedge hold_clk) begin
    hold_data <= entry;
    hold_queue <= read_queue;
  end

  assign cqe_valid = out_valid & ~reset;

  // next pending set and the round-robin pick for the next cycle
  logic [15:0] pending_next;
  logic [15:0] clear_next;
  logic [15:0] eligible;
  logic [15:0] above;
  logic [15:0] upper;
  logic [3:0]  served_next;
  logic [3:0]  pick_upper;
  logic [3:0]  pick_any;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      pending_next[q] = pending[q] & ~rise[q] & ~(read_go & (pick == 4'(q)));
      if (cqe_wr_valid & (cqe_wr_addr[7:4] == 4'(q))) begin
        pending_next[q] = 1'b1;
      end
      if (forward & (read_queue == 4'(q))) begin
        pending_next[q] = 1'b1;
      end
      clear_next[q] = clear_request[q] & ~(sweep_done & ~sweep_all & (current_queue == 4'(q)));
    end
  end

  assign eligible = pending_next & queue_enable & ~clear_next;
  assign served_next = read_go ? pick : last_served;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      above[q] = 4'(q) > served_next;
    end
  end

  assign upper = eligible & above;

  always_comb begin
    pick_upper = 4'd0;
    pick_any = 4'd0;
    for (int q = 15; q >= 0; q--) begin
      if (upper[q]) begin
        pick_upper = 4'(q);
      end
      if (eligible[q]) begin
        pick_any = 4'(q);
      end
    end
  end

  // control registers
  always_ff @(posedge ctrl_clk) begin
    if (reset) begin
      enable_seen <= '0;
      cq_hold <= 1'b1;
      head <= '0;
      phase <= '0;
      pending <= '0;
      clear_pending <= '0;
      sweep_busy <= 1'b1;
      sweep_all <= 1'b1;
      sweep_queue <= '0;
      sweep_count <= '0;
      pick_valid <= 1'b0;
      pick <= '0;
      last_served <= '0;
      read_valid <= 1'b0;
      read_queue <= '0;
      read_bank <= 1'b0;
      out_valid <= 1'b0;
      hold_valid <= 1'b0;
      sq_head_valid <= 1'b0;
      sq_head_queue <= '0;
      sq_head_value <= '0;
      slot_release_valid <= 1'b0;
      slot_release_queue <= '0;
      slot_release_slot <= '0;
      cq_db_valid <= 1'b0;
      cq_db_queue <= '0;
      cq_db_head <= '0;
    end else begin
      enable_seen <= queue_enable;

      // clearing; the hold to the inbound decoder is a register
      clear_pending <= clear_next;
      cq_hold <= (sweep_on & ~sweep_done) | (|clear_next);
      if (sweep_done) begin
        sweep_busy <= 1'b0;
        sweep_all <= 1'b0;
      end else if (sweep_on) begin
        sweep_busy <= 1'b1;
        sweep_queue <= current_queue;
        sweep_count <= current_count + 8'(sweep_step);
      end

      // per queue head and phase
      for (int q = 0; q < 16; q++) begin
        if (rise[q]) begin
          head[q] <= '0;
          phase[q] <= 1'b1;
        end else if (forward & (read_queue == 4'(q))) begin
          head[q] <= next_head;
          if (next_head == 5'd0) begin
            phase[q] <= ~phase[q];
          end
        end
      end
      pending <= pending_next;

      // arbitration and read
      pick_valid <= |eligible;
      pick <= (|upper) ? pick_upper : pick_any;
      last_served <= served_next;
      read_valid <= read_go;
      if (read_go) begin
        read_queue <= pick;
        read_bank <= pick_head[0];
      end

      // output queue
      out_valid <= out_load | (out_valid & ~pop);
      hold_valid <= hold_load | (hold_valid & ~pop);

      // side effects of a forwarded entry
      sq_head_valid <= forward;
      sq_head_queue <= read_queue;
      sq_head_value <= entry[68:64];
      slot_release_valid <= forward & entry[111];
      slot_release_queue <= read_queue;
      slot_release_slot <= entry[110:104];
      cq_db_valid <= forward;
      cq_db_queue <= read_queue;
      cq_db_head <= next_head;
    end
  end

  assign cq_head = head;
  assign cq_phase = phase;

endmodule
