module nqe_regs_axil (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        core_reset_sync,
  output logic        core_reset_seen,
  input  logic        scan_en,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  // registers are whole words, so the byte lane bits are not decoded
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [15:0] axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic        request,
  output logic        request_write,
  output logic [13:0] request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        acknowledge,
  input  logic [1:0]  response,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] RespSlverr = 2'd2;

  // clock groups
  logic ctrl_clk;
  logic aw_clk;
  logic w_clk;
  logic ar_clk;
  logic r_clk;
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic read_done;

  nqe_clock_gate u_gate_ctrl (
    .clk         (cfg_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  nqe_clock_gate u_gate_aw (
    .clk         (cfg_clk),
    .enable      (aw_take),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  nqe_clock_gate u_gate_w (
    .clk         (cfg_clk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  nqe_clock_gate u_gate_ar (
    .clk         (cfg_clk),
    .enable      (ar_take),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  nqe_clock_gate u_gate_r (
    .clk         (cfg_clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  // registered state
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_full;
  logic        aw_abort;
  logic [13:0] aw_addr;
  logic        w_full;
  logic        w_abort;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic        ar_abort;
  logic [13:0] ar_addr;
  logic        bvalid_q;
  logic        rvalid_q;

  assign axil_awready = awready_q & ~cfg_reset & ~core_reset_seen;
  assign axil_wready = wready_q & ~cfg_reset & ~core_reset_seen;
  assign axil_arready = arready_q & ~cfg_reset & ~core_reset_seen;
  assign axil_bvalid = bvalid_q & ~cfg_reset;
  assign axil_rvalid = rvalid_q & ~cfg_reset;

  assign aw_take = axil_awvalid & axil_awready;
  assign w_take = axil_wvalid & axil_wready;
  assign ar_take = axil_arvalid & axil_arready;

  always_ff @(posedge aw_clk) begin
    aw_addr <= axil_awaddr[15:2];
  end

  always_ff @(posedge w_clk) begin
    w_data <= axil_wdata;
    w_strb <= axil_wstrb;
  end

  always_ff @(posedge ar_clk) begin
    ar_addr <= axil_araddr[15:2];
  end

  // core reset as seen by the port; the core logic enters reset only from the edge that sets this
  // flop, so it needs no reset of its own and a cfg reset cannot hold the core reset off
  always_ff @(posedge ctrl_clk) begin
    core_reset_seen <= core_reset_sync;
  end

  // one access at a time, writes first; a core reset turns the access into SLVERR
  logic write_waiting;
  logic read_waiting;
  logic write_aborted;
  logic read_aborted;
  logic issue_write;
  logic issue_read;
  logic write_done;
  logic write_error;
  logic read_error;

  assign write_waiting = aw_full & w_full & ~bvalid_q;
  assign read_waiting = ar_full & ~rvalid_q;
  assign write_aborted = aw_abort | w_abort | core_reset_seen;
  assign read_aborted = ar_abort | core_reset_seen;
  assign issue_write = ~request & write_waiting & ~write_aborted & ~acknowledge;
  assign issue_read = ~request & ~write_waiting & read_waiting & ~read_aborted & ~acknowledge;
  assign write_error = ~request & write_waiting & write_aborted;
  assign read_error = ~request & ~write_waiting & read_waiting & read_aborted;
  assign write_done = write_error | (request & request_write & (core_reset_seen | acknowledge));
  assign read_done = read_error | (request & ~request_write & (core_reset_seen | acknowledge));

  always_ff @(posedge r_clk) begin
    if (read_error | core_reset_seen) begin
      axil_rresp <= RespSlverr;
      axil_rdata <= '0;
    end else begin
      axil_rresp <= response;
      axil_rdata <= response_rdata;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (cfg_reset) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      aw_full <= 1'b0;
      aw_abort <= 1'b0;
      w_full <= 1'b0;
      w_abort <= 1'b0;
      ar_full <= 1'b0;
      ar_abort <= 1'b0;
      request <= 1'b0;
      request_write <= 1'b0;
      bvalid_q <= 1'b0;
      axil_bresp <= '0;
      rvalid_q <= 1'b0;
    end else begin
      aw_full <= aw_take | (aw_full & ~write_done);
      w_full <= w_take | (w_full & ~write_done);
      ar_full <= ar_take | (ar_full & ~read_done);
      aw_abort <= ~aw_take & (aw_abort | (aw_full & core_reset_seen));
      w_abort <= ~w_take & (w_abort | (w_full & core_reset_seen));
      ar_abort <= ~ar_take & (ar_abort | (ar_full & core_reset_seen));
      awready_q <= ~(aw_take | (aw_full & ~write_done));
      wready_q <= ~(w_take | (w_full & ~write_done));
      arready_q <= ~(ar_take | (ar_full & ~read_done));

      if (issue_write | issue_read) begin
        request <= 1'b1;
        request_write <= issue_write;
      end else if (write_done | read_done) begin
        request <= 1'b0;
      end

      if (write_done) begin
        bvalid_q <= 1'b1;
        axil_bresp <= (write_error | core_reset_seen) ? RespSlverr : response;
      end else if (axil_bready) begin
        bvalid_q <= 1'b0;
      end
      if (read_done) begin
        rvalid_q <= 1'b1;
      end else if (axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign request_addr = request_write ? aw_addr : ar_addr;
  assign request_wdata = w_data;
  assign request_wstrb = w_strb;

  // invariants, judged once a cfg reset has been seen so that a random start cannot trip them;
  // the start value serves simulation alone, and synthesis drops the flop
  /* verilator lint_off PROCASSINIT */
  logic checking = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge ctrl_clk) begin
    if (cfg_reset) begin
      checking <= 1'b1;
    end else if (checking) begin
      assert (!(request && request_write && (aw_take || w_take))) else $error("write address or data taken under a request");
      assert (!(request && !request_write && ar_take)) else $error("read address taken under a request");
      assert (!(write_done && bvalid_q)) else $error("write response overwritten");
      assert (!(read_done && rvalid_q)) else $error("read response overwritten");
    end
  end

endmodule
