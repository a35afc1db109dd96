module nqe_regs (
  input  logic              clk,
  input  logic              core_reset_sync,
  input  logic              test_mode,
  output logic              core_reset,
  input  logic              scan_en,
  input  logic              cfg_clk,
  input  logic              cfg_reset,

  input  logic              axil_awvalid,
  output logic              axil_awready,
  input  logic [15:0]       axil_awaddr,
  input  logic              axil_wvalid,
  output logic              axil_wready,
  input  logic [31:0]       axil_wdata,
  input  logic [3:0]        axil_wstrb,
  output logic              axil_bvalid,
  input  logic              axil_bready,
  output logic [1:0]        axil_bresp,
  input  logic              axil_arvalid,
  output logic              axil_arready,
  input  logic [15:0]       axil_araddr,
  output logic              axil_rvalid,
  input  logic              axil_rready,
  output logic [31:0]       axil_rdata,
  output logic [1:0]        axil_rresp,

  output logic [15:0]       queue_enable,
  output logic [47:0]       bar_base,
  output logic [15:0][61:0] sq_doorbell_addr,
  output logic [13:0]       doorbell_stride,

  input  logic              count_ur,
  input  logic              count_write_drop,
  input  logic              count_cqe_drop,
  input  logic              count_desc_error,
  input  logic              count_stray_slot,
  input  logic              cq_clearing,
  input  logic              prp_empty,
  input  logic [4:0]        free_entries,
  input  logic [15:0][4:0]  sq_head,
  input  logic [15:0][4:0]  sq_tail,
  input  logic [15:0][4:0]  cq_head,
  input  logic [15:0]       cq_phase
);

  localparam logic [31:0] IdValue = 32'h4E51_4501;
  localparam logic [1:0] RespOkay = 2'd0;
  localparam logic [1:0] RespSlverr = 2'd2;
  localparam logic [1:0] RespDecerr = 2'd3;

  // request from the register port, held until acknowledged
  logic        request;
  logic        request_write;
  logic [13:0] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        acknowledge;
  logic [1:0]  response;
  logic [31:0] response_rdata;
  logic        core_reset_seen;

  nqe_regs_axil u_axil (
    .cfg_clk         (cfg_clk),
    .cfg_reset       (cfg_reset),
    .core_reset_sync (core_reset_sync),
    .core_reset_seen (core_reset_seen),
    .scan_en         (scan_en),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .request         (request),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .acknowledge     (acknowledge),
    .response        (response),
    .response_rdata  (response_rdata)
  );

  // core reset: it starts at the cfg_clk edge at which the port sees the synchronized reset, so the
  // port takes no transfer while the core logic is in reset, and it ends with the synchronizer
  assign core_reset = test_mode ? core_reset_sync : core_reset_sync & core_reset_seen;

  // access in the first core cycle that sees the request, never while the port sees a core reset
  logic accessed;
  logic access;
  logic write;

  assign access = request & ~accessed & ~core_reset_seen;
  assign write = access & request_write;

  // address decode
  logic        low_page;
  logic        queue_page;
  logic [3:0]  queue;
  logic [1:0]  queue_reg;
  logic        hit_id;
  logic        hit_status;
  logic        hit_enable;
  logic        hit_stride;
  logic        hit_bar_lo;
  logic        hit_bar_hi;
  logic [4:0]  hit_count;
  logic        mapped;
  logic        read_only;

  assign low_page = request_addr[13:6] == 8'd0;
  assign queue_page = request_addr[13:6] == 8'd1;
  assign queue = request_addr[5:2];
  assign queue_reg = request_addr[1:0];
  assign hit_id = low_page & (request_addr[5:0] == 6'h00);
  assign hit_status = low_page & (request_addr[5:0] == 6'h01);
  assign hit_enable = low_page & (request_addr[5:0] == 6'h02);
  assign hit_stride = low_page & (request_addr[5:0] == 6'h03);
  assign hit_bar_lo = low_page & (request_addr[5:0] == 6'h04);
  assign hit_bar_hi = low_page & (request_addr[5:0] == 6'h05);

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      hit_count[c] = low_page & (request_addr[5:0] == 6'(8 + c));
    end
  end

  assign mapped = queue_page | hit_id | hit_status | hit_enable | hit_stride | hit_bar_lo | hit_bar_hi | (|hit_count);
  assign read_only = hit_id | hit_status | (queue_page & queue_reg[1]);

  // read data
  logic [31:0] read_value;
  logic [4:0][15:0] counter;
  logic [61:0] door_row;

  assign door_row = sq_doorbell_addr[queue];

  always_comb begin
    read_value = '0;
    if (queue_page) begin
      case (queue_reg)
        2'd0: read_value = {door_row[29:0], 2'b00};
        2'd1: read_value = door_row[61:30];
        2'd2: read_value = {19'd0, sq_tail[queue], 3'd0, sq_head[queue]};
        default: read_value = {23'd0, cq_phase[queue], 3'd0, cq_head[queue]};
      endcase
    end else if (low_page) begin
      case (request_addr[5:0])
        6'h00: read_value = IdValue;
        6'h01: read_value = {11'd0, free_entries, 14'd0, prp_empty, cq_clearing};
        6'h02: read_value = {16'd0, queue_enable};
        6'h03: read_value = {16'd0, doorbell_stride, 2'b00};
        6'h04: read_value = {bar_base[15:0], 16'd0};
        6'h05: read_value = bar_base[47:16];
        6'h08: read_value = {16'd0, counter[0]};
        6'h09: read_value = {16'd0, counter[1]};
        6'h0A: read_value = {16'd0, counter[2]};
        6'h0B: read_value = {16'd0, counter[3]};
        6'h0C: read_value = {16'd0, counter[4]};
        default: read_value = '0;
      endcase
    end
  end

  // byte strobes widened to bits
  logic [31:0] strobe_mask;
  logic [15:0] merge_enable;
  logic [15:2] merge_stride;
  logic [31:16] merge_bar_lo;
  logic [31:0] merge_bar_hi;
  logic [31:2] merge_door_lo;
  logic [31:0] merge_door_hi;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      strobe_mask[b*8 +: 8] = {8{request_wstrb[b]}};
    end
  end

  assign merge_enable = (request_wdata[15:0] & strobe_mask[15:0]) | (queue_enable & ~strobe_mask[15:0]);
  assign merge_stride = (request_wdata[15:2] & strobe_mask[15:2]) | (doorbell_stride & ~strobe_mask[15:2]);
  assign merge_bar_lo = (request_wdata[31:16] & strobe_mask[31:16]) | (bar_base[15:0] & ~strobe_mask[31:16]);
  assign merge_bar_hi = (request_wdata & strobe_mask) | (bar_base[47:16] & ~strobe_mask);
  assign merge_door_lo = (request_wdata[31:2] & strobe_mask[31:2]) | (door_row[29:0] & ~strobe_mask[31:2]);
  assign merge_door_hi = (request_wdata & strobe_mask) | (door_row[61:30] & ~strobe_mask);

  // clock groups
  logic        ctrl_clk;
  logic        config_clk;
  logic        count_clk;
  logic        response_clk;
  logic [15:0] door_clk;
  logic        config_write;
  logic        count_event;
  logic [15:0] door_write;

  assign config_write = write & (hit_enable | hit_stride | hit_bar_lo | hit_bar_hi);
  assign count_event = count_ur | count_write_drop | count_cqe_drop | count_desc_error | count_stray_slot | (write & (|hit_count));

  nqe_clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  nqe_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (config_write | core_reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  nqe_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (count_event | core_reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  nqe_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  for (genvar q = 0; q < 16; q++) begin : g_door
    assign door_write[q] = write & queue_page & (queue == 4'(q)) & ~queue_reg[1];

    nqe_clock_gate u_gate_door (
      .clk         (clk),
      .enable      (door_write[q] | core_reset),
      .test_enable (scan_en),
      .gated_clk   (door_clk[q])
    );

    logic [61:0] address;

    always_ff @(posedge door_clk[q]) begin
      if (core_reset) begin
        address <= '0;
      end else if (queue_reg[0]) begin
        address[61:30] <= merge_door_hi;
      end else begin
        address[29:0] <= merge_door_lo;
      end
    end

    assign sq_doorbell_addr[q] = address;
  end

  // configuration
  always_ff @(posedge config_clk) begin
    if (core_reset) begin
      queue_enable <= '0;
      doorbell_stride <= 14'd1;
      bar_base <= '0;
    end else begin
      if (hit_enable) begin
        queue_enable <= merge_enable;
      end
      if (hit_stride) begin
        doorbell_stride <= merge_stride;
      end
      if (hit_bar_lo) begin
        bar_base[15:0] <= merge_bar_lo;
      end
      if (hit_bar_hi) begin
        bar_base[47:16] <= merge_bar_hi;
      end
    end
  end

  // event counters, saturating; a write clears and a same-cycle event counts
  logic [4:0] count_pulse;

  assign count_pulse = {count_stray_slot, count_desc_error, count_cqe_drop, count_write_drop, count_ur};

  always_ff @(posedge count_clk) begin
    for (int c = 0; c < 5; c++) begin
      if (core_reset) begin
        counter[c] <= '0;
      end else if (write & hit_count[c]) begin
        counter[c] <= 16'(count_pulse[c]);
      end else if (count_pulse[c] & (counter[c] != 16'hFFFF)) begin
        counter[c] <= counter[c] + 16'd1;
      end
    end
  end

  // response
  always_ff @(posedge response_clk) begin
    if (~mapped) begin
      response <= RespDecerr;
      response_rdata <= '0;
    end else if (request_write & read_only) begin
      response <= RespSlverr;
      response_rdata <= '0;
    end else begin
      response <= RespOkay;
      response_rdata <= request_write ? 32'd0 : read_value;
    end
  end

  // handshake: acknowledge one cycle after the access, drop both with the request
  always_ff @(posedge ctrl_clk) begin
    if (core_reset) begin
      accessed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      accessed <= request;
      acknowledge <= request & accessed;
    end
  end

endmodule
