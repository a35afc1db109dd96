module nqe_doorbell (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic [15:0]       queue_enable,
  input  logic [15:0][61:0] sq_doorbell_addr,
  input  logic [13:0]       doorbell_stride,

  input  logic              sq_db_valid,
  input  logic [3:0]        sq_db_queue,
  input  logic [4:0]        sq_db_tail,
  input  logic              cq_db_valid,
  input  logic [3:0]        cq_db_queue,
  input  logic [4:0]        cq_db_head,

  output logic              pcie_rq_tvalid,
  output logic [127:0]      pcie_rq_tdata,
  input  logic              pcie_rq_tready
);

  // clock groups
  logic ctrl_clk;
  logic value_clk;
  logic out_clk;
  logic value_load;
  logic select_move;

  nqe_clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  nqe_clock_gate u_gate_value (
    .clk         (clk),
    .enable      (value_load),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  nqe_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (select_move),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // requester r: SQ tail doorbell of queue r, CQ head doorbell of queue r - 16
  logic [31:0]      waiting;
  logic [31:0][4:0] value;
  logic             select_valid;
  logic [4:0]       select;
  logic [4:0]       last_sent;
  logic             out_valid;
  logic [61:0]      out_addr;
  logic [4:0]       out_value;

  logic [31:0] arrive;
  logic [31:0] enabled;

  assign enabled = {queue_enable, queue_enable};
  assign value_load = sq_db_valid | cq_db_valid;

  always_comb begin
    arrive = '0;
    arrive[{1'b0, sq_db_queue}] = sq_db_valid;
    arrive[{1'b1, cq_db_queue}] = cq_db_valid;
    arrive = arrive & enabled;
  end

  always_ff @(posedge value_clk) begin
    if (sq_db_valid) begin
      value[{1'b0, sq_db_queue}] <= sq_db_tail;
    end
    if (cq_db_valid) begin
      value[{1'b1, cq_db_queue}] <= cq_db_head;
    end
  end

  // the selected doorbell reads its value when it moves to the output
  logic        out_load;
  logic        select_live;
  logic [31:0] requests;
  logic [31:0] above;
  logic [31:0] upper;
  logic [4:0]  pick_upper;
  logic [4:0]  pick_any;
  logic        pick_valid;
  logic [4:0]  pick;
  logic        take;
  logic [31:0] waiting_next;

  assign select_live = select_valid & enabled[select];
  assign out_load = ~out_valid | pcie_rq_tready;
  assign select_move = select_valid & out_load;
  assign requests = waiting & enabled;

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      above[r] = 5'(r) > last_sent;
    end
  end

  assign upper = requests & above;

  always_comb begin
    pick_upper = 5'd0;
    pick_any = 5'd0;
    for (int r = 31; r >= 0; r--) begin
      if (upper[r]) begin
        pick_upper = 5'(r);
      end
      if (requests[r]) begin
        pick_any = 5'(r);
      end
    end
  end

  assign pick_valid = |requests;
  assign pick = (|upper) ? pick_upper : pick_any;
  assign take = pick_valid & (~select_valid | select_move);

  // an arrival needs a new doorbell unless the selected one will still read it
  always_comb begin
    for (int r = 0; r < 32; r++) begin
      waiting_next[r] = requests[r] & ~(take & (pick == 5'(r)));
      if (arrive[r] & ~(take & (pick == 5'(r))) & ~(select_valid & ~select_move & (select == 5'(r)))) begin
        waiting_next[r] = 1'b1;
      end
    end
  end

  // output address: the CQ head doorbell is one stride above the SQ tail doorbell
  logic [61:0] base;
  logic [61:0] address;

  assign base = sq_doorbell_addr[select[3:0]];
  assign address = select[4] ? base + 62'(doorbell_stride) : base;

  always_ff @(posedge out_clk) begin
    out_addr <= address;
    out_value <= value[select];
  end

  always_ff @(posedge ctrl_clk) begin
    if (reset) begin
      waiting <= '0;
      select_valid <= 1'b0;
      select <= '0;
      last_sent <= '0;
      out_valid <= 1'b0;
    end else begin
      waiting <= waiting_next;
      if (take) begin
        select_valid <= 1'b1;
        select <= pick;
        last_sent <= pick;
      end else if (select_move) begin
        select_valid <= 1'b0;
      end
      if (out_load) begin
        out_valid <= select_live;
      end
    end
  end

  assign pcie_rq_tvalid = out_valid & ~reset;
  assign pcie_rq_tdata = {32'd0, 27'd0, out_value, out_addr, 2'b00};

endmodule
