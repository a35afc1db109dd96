module nqe #(
  parameter int TRACKER_DEPTH = 14
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // scan_in is connected when the chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         pcie_cq_tvalid,
  output logic         pcie_cq_tready,
  input  logic [255:0] pcie_cq_tdata,
  input  logic [7:0]   pcie_cq_tkeep,
  input  logic         pcie_cq_tlast,
  input  logic [55:0]  pcie_cq_tuser,

  output logic         pcie_cc_tvalid,
  input  logic         pcie_cc_tready,
  output logic [255:0] pcie_cc_tdata,
  output logic [7:0]   pcie_cc_tkeep,
  output logic         pcie_cc_tlast,
  output logic [49:0]  pcie_cc_tuser,

  output logic         pcie_rq_tvalid,
  input  logic         pcie_rq_tready,
  output logic [127:0] pcie_rq_tdata,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [255:0] desc_data,
  input  logic         desc_last,
  output logic [15:0]  desc_full,
  output logic         desc_prp_empty,

  output logic         cqe_valid,
  input  logic         cqe_ready,
  output logic [127:0] cqe_data,
  output logic [3:0]   cqe_queue,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [15:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [15:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp
);

  localparam int DEPTH = TRACKER_DEPTH;
  localparam int SLOTS = TRACKER_DEPTH * 4;

  assign scan_out = '0;

  // resets; the core reset leaves the register port, which sees it first
  logic core_reset_sync;
  logic core_reset;
  logic cfg_reset;

  nqe_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset_sync)
  );

  nqe_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .reset_n_in (cfg_rst_n),
    .test_mode  (test_mode),
    .reset      (cfg_reset)
  );

  // configuration and status
  logic [15:0] queue_enable;
  logic [47:0] bar_base;
  logic [15:0][61:0] sq_doorbell_addr;
  logic [13:0] doorbell_stride;
  logic count_ur;
  logic count_write_drop;
  logic count_cqe_drop;
  logic count_desc_error;
  logic count_stray_slot;
  logic cq_clearing;
  logic [4:0] free_entries;
  logic [15:0][4:0] sq_head;
  logic [15:0][4:0] sq_tail;
  logic [15:0][4:0] cq_head;
  logic [15:0] cq_phase;

  // inbound to tracker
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
  logic free_any;
  logic free_any_next;
  logic split_abort;
  logic rest_valid;
  logic rest_valid_next;
  logic rest_prp;
  logic [7:0] rest_block;
  logic [10:0] rest_remaining;
  logic [5:0] rest_dwords;
  logic [15:0] rest_requester_id;
  logic [9:0] rest_tag;
  logic rest_take;

  // tracker to read path
  logic [DEPTH-1:0] entry_active;
  logic [DEPTH-1:0] entry_prp;
  logic [DEPTH-1:0][7:0] entry_block;
  logic [DEPTH-1:0][3:0] entry_beats;
  logic [DEPTH-1:0][3:0] entry_granted;
  logic [DEPTH-1:0] alloc_entry;
  logic [SLOTS-1:0] grant_beat;
  logic [DEPTH-1:0][DEPTH-1:0] entry_older;
  logic [DEPTH-1:0] grant;
  logic [DEPTH-1:0] hazard;
  logic [DEPTH-1:0] blocked;
  logic [DEPTH-1:0] kill;
  logic [SLOTS-1:0] land_slot;
  logic [255:0] land_data;
  logic [5:0] read_select;

  // tracker to completion generator
  logic [DEPTH-1:0] entry_pickable;
  logic [SLOTS-1:0][3:0] slot_age;
  logic [DEPTH-1:0] entry_ur;
  logic [DEPTH-1:0][1:0] entry_start_slot;
  logic [DEPTH-1:0][1:0] entry_last_slot;
  logic [DEPTH-1:0][4:0] entry_lower_address;
  logic [DEPTH-1:0][2:0] entry_end_lane;
  logic [DEPTH-1:0][10:0] entry_remaining;
  logic [DEPTH-1:0][5:0] entry_dwords;
  logic [DEPTH-1:0][15:0] entry_requester_id;
  logic [DEPTH-1:0][9:0] entry_tag;
  logic [SLOTS-1:0][255:0] buffer;
  logic [SLOTS-1:0] landed;
  logic [DEPTH-1:0] pick;
  logic [DEPTH-1:0] finish;

  // builder writes and busy set
  logic build_wr_valid;
  logic build_wr_prp;
  logic [1:0] build_wr_bank;
  logic [7:0] build_wr_addr;
  logic [255:0] build_wr_data;
  logic build_wr_accept;
  logic build_wr_valid_next;
  logic build_wr_load;
  logic build_wr_load_prp;
  logic [1:0] build_wr_load_bank;
  logic [7:0] build_wr_load_addr;
  logic [3:0] busy_valid;
  logic [3:0] busy_prp;
  logic [3:0][8:0] busy_index;
  logic [3:0] busy_valid_next;
  logic [3:0] busy_load;
  logic [3:0][8:0] busy_load_index;

  // submission queue and PRP banks
  logic [5:0] bank_ce;
  logic [5:0] bank_we;
  logic [5:0][7:0] bank_addr;
  logic [5:0][255:0] bank_wdata;
  logic [5:0][255:0] bank_rdata;

  // CQE path
  logic cqe_wr_valid;
  logic [1:0] cqe_wr_lanes;
  logic [7:0] cqe_wr_addr;
  logic [255:0] cqe_wr_data;
  logic cq_hold;
  logic [1:0] cq_ce;
  logic [1:0] cq_we;
  logic [1:0][7:0] cq_addr;
  logic [1:0][127:0] cq_wdata;
  logic [1:0][127:0] cq_rdata;

  // monitor to builder and doorbells
  logic sq_head_valid;
  logic [3:0] sq_head_queue;
  logic [4:0] sq_head_value;
  logic slot_release_valid;
  logic [3:0] slot_release_queue;
  logic [6:0] slot_release_slot;
  logic sq_db_valid;
  logic [3:0] sq_db_queue;
  logic [4:0] sq_db_tail;
  logic cq_db_valid;
  logic [3:0] cq_db_queue;
  logic [4:0] cq_db_head;

  // read path
  nqe_inbound u_inbound (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .pcie_cq_tvalid      (pcie_cq_tvalid),
    .pcie_cq_tready      (pcie_cq_tready),
    .pcie_cq_tdata       (pcie_cq_tdata),
    .pcie_cq_tkeep       (pcie_cq_tkeep),
    .pcie_cq_tlast       (pcie_cq_tlast),
    .pcie_cq_tuser       (pcie_cq_tuser),
    .cq_hold             (cq_hold),
    .queue_enable        (queue_enable),
    .cqe_wr_valid        (cqe_wr_valid),
    .cqe_wr_lanes        (cqe_wr_lanes),
    .cqe_wr_addr         (cqe_wr_addr),
    .cqe_wr_data         (cqe_wr_data),
    .count_ur            (count_ur),
    .count_write_drop    (count_write_drop),
    .count_cqe_drop      (count_cqe_drop),
    .alloc_valid         (alloc_valid),
    .alloc_link          (alloc_link),
    .alloc_ur            (alloc_ur),
    .alloc_prp           (alloc_prp),
    .alloc_tail          (alloc_tail),
    .alloc_word          (alloc_word),
    .alloc_last_slot     (alloc_last_slot),
    .alloc_lower_address (alloc_lower_address),
    .alloc_end_lane      (alloc_end_lane),
    .alloc_remaining     (alloc_remaining),
    .alloc_dwords        (alloc_dwords),
    .alloc_requester_id  (alloc_requester_id),
    .alloc_tag           (alloc_tag),
    .free_any            (free_any),
    .free_any_next       (free_any_next),
    .split_abort         (split_abort),
    .rest_valid          (rest_valid),
    .rest_valid_next     (rest_valid_next),
    .rest_prp            (rest_prp),
    .rest_block          (rest_block),
    .rest_remaining      (rest_remaining),
    .rest_dwords         (rest_dwords),
    .rest_requester_id   (rest_requester_id),
    .rest_tag            (rest_tag),
    .rest_take           (rest_take)
  );

  nqe_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .alloc_valid         (alloc_valid),
    .alloc_entry         (alloc_entry),
    .alloc_link          (alloc_link),
    .alloc_ur            (alloc_ur),
    .alloc_prp           (alloc_prp),
    .alloc_tail          (alloc_tail),
    .alloc_word          (alloc_word),
    .alloc_last_slot     (alloc_last_slot),
    .alloc_lower_address (alloc_lower_address),
    .alloc_end_lane      (alloc_end_lane),
    .alloc_remaining     (alloc_remaining),
    .alloc_dwords        (alloc_dwords),
    .alloc_requester_id  (alloc_requester_id),
    .alloc_tag           (alloc_tag),
    .free_any            (free_any),
    .free_any_next       (free_any_next),
    .split_abort         (split_abort),
    .rest_valid          (rest_valid),
    .rest_valid_next     (rest_valid_next),
    .rest_prp            (rest_prp),
    .rest_block          (rest_block),
    .rest_remaining      (rest_remaining),
    .rest_dwords         (rest_dwords),
    .rest_requester_id   (rest_requester_id),
    .rest_tag            (rest_tag),
    .rest_take           (rest_take),
    .entry_active        (entry_active),
    .entry_prp           (entry_prp),
    .entry_block         (entry_block),
    .entry_beats         (entry_beats),
    .entry_granted       (entry_granted),
    .entry_older         (entry_older),
    .grant               (grant),
    .grant_beat          (grant_beat),
    .hazard              (hazard),
    .blocked             (blocked),
    .kill                (kill),
    .land_slot           (land_slot),
    .land_data           (land_data),
    .entry_pickable      (entry_pickable),
    .slot_age            (slot_age),
    .entry_ur            (entry_ur),
    .entry_start_slot    (entry_start_slot),
    .entry_last_slot     (entry_last_slot),
    .entry_lower_address (entry_lower_address),
    .entry_end_lane      (entry_end_lane),
    .entry_remaining     (entry_remaining),
    .entry_dwords        (entry_dwords),
    .entry_requester_id  (entry_requester_id),
    .entry_tag           (entry_tag),
    .buffer              (buffer),
    .landed              (landed),
    .pick                (pick),
    .finish              (finish),
    .free_entries        (free_entries)
  );

  nqe_read_responder #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_read_responder (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .entry_active        (entry_active),
    .entry_prp           (entry_prp),
    .entry_block         (entry_block),
    .entry_beats         (entry_beats),
    .entry_granted       (entry_granted),
    .entry_older         (entry_older),
    .kill                (kill),
    .grant               (grant),
    .grant_beat          (grant_beat),
    .hazard              (hazard),
    .blocked             (blocked),
    .alloc_entry         (alloc_entry),
    .alloc_block         (alloc_word[9:2]),
    .build_wr_valid      (build_wr_valid),
    .build_wr_prp        (build_wr_prp),
    .build_wr_bank       (build_wr_bank),
    .build_wr_addr       (build_wr_addr),
    .build_wr_data       (build_wr_data),
    .build_wr_accept     (build_wr_accept),
    .build_wr_valid_next (build_wr_valid_next),
    .build_wr_load       (build_wr_load),
    .build_wr_load_prp   (build_wr_load_prp),
    .build_wr_load_bank  (build_wr_load_bank),
    .build_wr_load_addr  (build_wr_load_addr),
    .busy_valid          (busy_valid),
    .busy_prp            (busy_prp),
    .busy_index          (busy_index),
    .busy_valid_next     (busy_valid_next),
    .busy_load           (busy_load),
    .busy_load_index     (busy_load_index),
    .bank_ce             (bank_ce),
    .bank_we             (bank_we),
    .bank_addr           (bank_addr),
    .bank_wdata          (bank_wdata),
    .read_select         (read_select),
    .land_slot           (land_slot)
  );

  nqe_cpl_mux u_cpl_mux (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .read_select (read_select),
    .bank_rdata  (bank_rdata),
    .read_data   (land_data)
  );

  nqe_cpl_gen #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_cpl_gen (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .entry_pickable      (entry_pickable),
    .slot_age            (slot_age),
    .entry_older         (entry_older),
    .entry_ur            (entry_ur),
    .entry_start_slot    (entry_start_slot),
    .entry_last_slot     (entry_last_slot),
    .entry_lower_address (entry_lower_address),
    .entry_end_lane      (entry_end_lane),
    .entry_remaining     (entry_remaining),
    .entry_dwords        (entry_dwords),
    .entry_requester_id  (entry_requester_id),
    .entry_tag           (entry_tag),
    .buffer              (buffer),
    .landed              (landed),
    .pick                (pick),
    .finish              (finish),
    .pcie_cc_tvalid      (pcie_cc_tvalid),
    .pcie_cc_tready      (pcie_cc_tready),
    .pcie_cc_tdata       (pcie_cc_tdata),
    .pcie_cc_tkeep       (pcie_cc_tkeep),
    .pcie_cc_tlast       (pcie_cc_tlast),
    .pcie_cc_tuser       (pcie_cc_tuser)
  );

  // submission queue banks 0 to 3, PRP banks 0 and 1
  nqe_sram_256x256 u_sram_sq0 (
    .clk   (core_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  nqe_sram_256x256 u_sram_sq1 (
    .clk   (core_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  nqe_sram_256x256 u_sram_sq2 (
    .clk   (core_clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  nqe_sram_256x256 u_sram_sq3 (
    .clk   (core_clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  nqe_sram_256x256 u_sram_prp0 (
    .clk   (core_clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  nqe_sram_256x256 u_sram_prp1 (
    .clk   (core_clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  // completion queue banks
  nqe_sram_256x128 u_sram_cq0 (
    .clk   (core_clk),
    .ce    (cq_ce[0]),
    .we    (cq_we[0]),
    .addr  (cq_addr[0]),
    .wdata (cq_wdata[0]),
    .rdata (cq_rdata[0])
  );

  nqe_sram_256x128 u_sram_cq1 (
    .clk   (core_clk),
    .ce    (cq_ce[1]),
    .we    (cq_we[1]),
    .addr  (cq_addr[1]),
    .wdata (cq_wdata[1]),
    .rdata (cq_rdata[1])
  );

  // command builder
  nqe_builder u_builder (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_data           (desc_data),
    .desc_last           (desc_last),
    .desc_full           (desc_full),
    .desc_prp_empty      (desc_prp_empty),
    .queue_enable        (queue_enable),
    .bar_base            (bar_base),
    .build_wr_valid      (build_wr_valid),
    .build_wr_prp        (build_wr_prp),
    .build_wr_bank       (build_wr_bank),
    .build_wr_addr       (build_wr_addr),
    .build_wr_data       (build_wr_data),
    .build_wr_accept     (build_wr_accept),
    .build_wr_valid_next (build_wr_valid_next),
    .build_wr_load       (build_wr_load),
    .build_wr_load_prp   (build_wr_load_prp),
    .build_wr_load_bank  (build_wr_load_bank),
    .build_wr_load_addr  (build_wr_load_addr),
    .busy_valid          (busy_valid),
    .busy_prp            (busy_prp),
    .busy_index          (busy_index),
    .busy_valid_next     (busy_valid_next),
    .busy_load           (busy_load),
    .busy_load_index     (busy_load_index),
    .sq_head_valid       (sq_head_valid),
    .sq_head_queue       (sq_head_queue),
    .sq_head_value       (sq_head_value),
    .slot_release_valid  (slot_release_valid),
    .slot_release_queue  (slot_release_queue),
    .slot_release_slot   (slot_release_slot),
    .sq_db_valid         (sq_db_valid),
    .sq_db_queue         (sq_db_queue),
    .sq_db_tail          (sq_db_tail),
    .count_desc_error    (count_desc_error),
    .count_stray_slot    (count_stray_slot),
    .sq_head             (sq_head),
    .sq_tail             (sq_tail)
  );

  // completion queue monitor
  nqe_cq_monitor u_cq_monitor (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .queue_enable       (queue_enable),
    .cqe_wr_valid       (cqe_wr_valid),
    .cqe_wr_lanes       (cqe_wr_lanes),
    .cqe_wr_addr        (cqe_wr_addr),
    .cqe_wr_data        (cqe_wr_data),
    .cq_hold            (cq_hold),
    .cq_ce              (cq_ce),
    .cq_we              (cq_we),
    .cq_addr            (cq_addr),
    .cq_wdata           (cq_wdata),
    .cq_rdata           (cq_rdata),
    .cqe_valid          (cqe_valid),
    .cqe_data           (cqe_data),
    .cqe_queue          (cqe_queue),
    .cqe_ready          (cqe_ready),
    .sq_head_valid      (sq_head_valid),
    .sq_head_queue      (sq_head_queue),
    .sq_head_value      (sq_head_value),
    .slot_release_valid (slot_release_valid),
    .slot_release_queue (slot_release_queue),
    .slot_release_slot  (slot_release_slot),
    .cq_db_valid        (cq_db_valid),
    .cq_db_queue        (cq_db_queue),
    .cq_db_head         (cq_db_head),
    .cq_clearing        (cq_clearing),
    .cq_head            (cq_head),
    .cq_phase           (cq_phase)
  );

  // doorbell writes
  nqe_doorbell u_doorbell (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .queue_enable     (queue_enable),
    .sq_doorbell_addr (sq_doorbell_addr),
    .doorbell_stride  (doorbell_stride),
    .sq_db_valid      (sq_db_valid),
    .sq_db_queue      (sq_db_queue),
    .sq_db_tail       (sq_db_tail),
    .cq_db_valid      (cq_db_valid),
    .cq_db_queue      (cq_db_queue),
    .cq_db_head       (cq_db_head),
    .pcie_rq_tvalid   (pcie_rq_tvalid),
    .pcie_rq_tdata    (pcie_rq_tdata),
    .pcie_rq_tready   (pcie_rq_tready)
  );

  // registers
  nqe_regs u_regs (
    .clk              (core_clk),
    .core_reset_sync  (core_reset_sync),
    .test_mode        (test_mode),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .cfg_clk          (cfg_clk),
    .cfg_reset        (cfg_reset),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .queue_enable     (queue_enable),
    .bar_base         (bar_base),
    .sq_doorbell_addr (sq_doorbell_addr),
    .doorbell_stride  (doorbell_stride),
    .count_ur         (count_ur),
    .count_write_drop (count_write_drop),
    .count_cqe_drop   (count_cqe_drop),
    .count_desc_error (count_desc_error),
    .count_stray_slot (count_stray_slot),
    .cq_clearing      (cq_clearing),
    .prp_empty        (desc_prp_empty),
    .free_entries     (free_entries),
    .sq_head          (sq_head),
    .sq_tail          (sq_tail),
    .cq_head          (cq_head),
    .cq_phase         (cq_phase)
  );

endmodule
