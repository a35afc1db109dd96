module nqe_inbound (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         pcie_cq_tvalid,
  output logic         pcie_cq_tready,
  input  logic [255:0] pcie_cq_tdata,
  input  logic [7:0]   pcie_cq_tkeep,
  input  logic         pcie_cq_tlast,
  input  logic [55:0]  pcie_cq_tuser,

  input  logic         cq_hold,
  input  logic [15:0]  queue_enable,
  output logic         cqe_wr_valid,
  output logic [1:0]   cqe_wr_lanes,
  output logic [7:0]   cqe_wr_addr,
  output logic [255:0] cqe_wr_data,

  output logic         count_ur,
  output logic         count_write_drop,
  output logic         count_cqe_drop,

  output logic         alloc_valid,
  output logic         alloc_link,
  output logic         alloc_ur,
  output logic         alloc_prp,
  output logic         alloc_tail,
  output logic [9:0]   alloc_word,
  output logic [1:0]   alloc_last_slot,
  output logic [4:0]   alloc_lower_address,
  output logic [2:0]   alloc_end_lane,
  output logic [10:0]  alloc_remaining,
  output logic [5:0]   alloc_dwords,
  output logic [15:0]  alloc_requester_id,
  output logic [9:0]   alloc_tag,
  input  logic         free_any,
  input  logic         free_any_next,
  input  logic         split_abort,

  input  logic         rest_valid,
  input  logic         rest_valid_next,
  input  logic         rest_prp,
  input  logic [7:0]   rest_block,
  input  logic [10:0]  rest_remaining,
  input  logic [5:0]   rest_dwords,
  input  logic [15:0]  rest_requester_id,
  input  logic [9:0]   rest_tag,
  output logic         rest_take
);

  localparam logic [1:0] KIND_DISCARD = 2'd0;
  localparam logic [1:0] KIND_CQE = 2'd1;
  localparam logic [1:0] KIND_OTHER = 2'd2;

  logic control_clk;
  logic request_clk;
  logic cqe_data_clk;

  logic accept;
  logic consume;

  logic in_valid;
  logic in_first;
  logic [3:0] in_type;
  logic [13:0] in_addr;
  logic [10:0] in_length;
  logic [15:0] in_requester_id;
  logic [9:0] in_tag;
  logic in_last;
  logic [7:0] in_keep;
  logic [255:0] in_data;

  logic packet_open;
  logic packet_open_next;
  logic [1:0] packet_kind;
  logic [1:0] packet_kind_next;
  logic ready;
  logic ready_next;
  logic in_valid_next;
  logic needs_next;
  logic new_needs;
  logic new_other;
  logic [3:0] new_type;
  logic [15:0] packet_requester_id;
  logic [9:0] packet_tag;

  logic write_done;
  logic write_dropping;
  logic write_counted;
  logic write_end_low;
  logic [7:0] write_row;
  logic [7:0] write_end_row;

  logic split_active;
  logic split_active_next;
  logic split_link;
  logic split_prp;
  logic [13:0] split_addr;
  logic [10:0] split_remaining;
  logic [15:0] split_requester_id;
  logic [9:0] split_tag;

  logic [10:0] length_dwords;
  logic [14:0] end_dword;
  logic is_read;
  logic is_write;
  logic is_message;
  logic is_other;
  logic cq_region;
  logic read_in_sq;
  logic read_in_prp;
  logic read_ok;
  logic continuing;
  logic other_last;
  logic needs_entry;
  logic input_entry_ok;
  logic input_alloc;
  logic input_read;
  logic input_ur;
  logic split_alloc;
  logic split_stop;

  logic source_prp;
  logic [13:0] source_addr;
  logic [10:0] source_length;
  logic [4:0] offset;
  logic [5:0] to_boundary;
  logic [11:0] last_offset;
  logic chunk_last;
  logic [4:0] end_offset;
  logic [5:0] chunk_dwords;
  logic [10:0] next_remaining;
  logic [13:0] next_addr;
  logic [13:0] rest_addr;

  logic cqe_beat;
  logic cqe_first;
  logic [7:0] cqe_row;
  logic [7:0] cqe_end_row;
  logic cqe_end_low;
  logic cqe_dropping;
  logic cqe_counted;
  logic cqe_past_end;
  logic cqe_at_end;
  logic cqe_low_used;
  logic cqe_high_used;
  logic cqe_keep_ok;
  logic cqe_short;
  logic cqe_bad;
  logic cqe_queue_on;
  logic cqe_forward;
  logic cqe_drop;

  nqe_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // completer request register at the pins
  assign pcie_cq_tready = ready & ~reset & ~cq_hold;
  assign accept = pcie_cq_tvalid & pcie_cq_tready;

  nqe_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    in_first <= pcie_cq_tuser[0];
    in_type <= pcie_cq_tuser[4:1];
    in_addr <= pcie_cq_tuser[18:5];
    in_length <= pcie_cq_tuser[29:19];
    in_requester_id <= pcie_cq_tuser[45:30];
    in_tag <= pcie_cq_tuser[55:46];
    in_last <= pcie_cq_tlast;
    in_keep <= pcie_cq_tkeep;
    in_data <= pcie_cq_tdata;
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else if (accept) begin
      in_valid <= 1'b1;
    end else if (consume) begin
      in_valid <= 1'b0;
    end
  end

  // header decode, type before region
  assign length_dwords = (in_length == 11'd0) ? 11'd1024 : in_length;
  assign end_dword = {1'b0, in_addr} + {4'b0000, length_dwords} - 15'd1;
  assign is_read = in_type == 4'd0;
  assign is_write = in_type == 4'd1;
  assign is_message = in_type[3:2] == 2'b11;
  assign is_other = ~is_read & ~is_write & ~is_message;
  assign cq_region = in_addr[13:11] == 3'b110;
  assign read_in_sq = ~in_addr[13] & (end_dword[14:13] == 2'b00);
  assign read_in_prp = (in_addr[13:12] == 2'b10) & (end_dword[14:12] == 3'b010);
  assign read_ok = read_in_sq | read_in_prp;

  assign continuing = ~in_first & packet_open;
  assign other_last = in_last & ((in_first & is_other) | (continuing & (packet_kind == KIND_OTHER)));
  assign needs_entry = (in_first & is_read) | other_last;

  // the rest of a held request goes ahead of the request register
  assign rest_take = rest_valid & ~split_active;
  assign input_entry_ok = ~split_active & ~rest_valid & free_any;
  assign consume = in_valid & (~needs_entry | input_entry_ok);
  assign input_alloc = in_valid & needs_entry & input_entry_ok;
  assign input_read = in_first & is_read & read_ok;
  assign input_ur = ~input_read;

  assign split_stop = split_link & split_abort;
  assign split_alloc = split_active & ~split_stop & free_any;

  // chunk at the next 128-byte boundary
  assign source_prp = split_active ? split_prp : in_addr[13];
  assign source_addr = split_active ? split_addr : in_addr;
  assign source_length = split_active ? split_remaining : length_dwords;
  assign offset = source_addr[4:0];
  assign to_boundary = 6'd32 - {1'b0, offset};
  assign last_offset = {7'd0, offset} + {1'b0, source_length} - 12'd1;
  assign chunk_last = last_offset[11:5] == 7'd0;
  assign end_offset = chunk_last ? last_offset[4:0] : 5'd31;
  assign chunk_dwords = chunk_last ? source_length[5:0] : to_boundary;
  assign next_remaining = source_length - {5'd0, to_boundary};
  assign next_addr = {source_addr[13:5] + 9'd1, 5'd0};

  always_comb begin
    alloc_valid = split_alloc | input_alloc;
    alloc_link = split_active & split_link;
    alloc_ur = ~split_active & input_ur;
    alloc_prp = source_prp;
    alloc_word = source_prp ? {1'b0, source_addr[11:3]} : source_addr[12:3];
    alloc_last_slot = end_offset[4:3];
    alloc_end_lane = end_offset[2:0];
    alloc_tail = chunk_last;
    alloc_lower_address = offset;
    alloc_remaining = source_length;
    alloc_dwords = chunk_dwords;
    alloc_requester_id = split_active ? split_requester_id : (in_first ? in_requester_id : packet_requester_id);
    alloc_tag = split_active ? split_tag : (in_first ? in_tag : packet_tag);
    if (!split_active && input_ur) begin
      alloc_tail = 1'b1;
      alloc_lower_address = (in_first & is_read) ? in_addr[4:0] : 5'd0;
      alloc_remaining = 11'd1;
      alloc_dwords = 6'd0;
    end
  end

  // split state
  assign rest_addr = rest_prp ? {2'b10, rest_block[6:0] + 7'd1, 5'd0} : {1'b0, rest_block + 8'd1, 5'd0};

  always_comb begin
    if (split_active) begin
      split_active_next = ~(split_stop | (split_alloc & chunk_last));
    end else begin
      split_active_next = rest_take | (input_alloc & input_read & ~chunk_last);
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      split_active <= 1'b0;
    end else begin
      split_active <= split_active_next;
    end
  end

  always_ff @(posedge control_clk) begin
    if (split_active) begin
      if (split_alloc) begin
        split_link <= 1'b1;
        split_addr <= next_addr;
        split_remaining <= next_remaining;
      end
    end else if (rest_take) begin
      split_link <= 1'b0;
      split_prp <= rest_prp;
      split_addr <= rest_addr;
      split_remaining <= rest_remaining - {5'd0, rest_dwords};
      split_requester_id <= rest_requester_id;
      split_tag <= rest_tag;
    end else if (input_alloc) begin
      split_link <= 1'b1;
      split_prp <= in_addr[13];
      split_addr <= next_addr;
      split_remaining <= next_remaining;
      split_requester_id <= in_requester_id;
      split_tag <= in_tag;
    end
  end

  // packet state
  always_comb begin
    packet_open_next = packet_open;
    packet_kind_next = packet_kind;
    if (in_valid & consume) begin
      if (in_first) begin
        packet_open_next = ~in_last;
      end else if (in_last) begin
        packet_open_next = 1'b0;
      end
    end
    if (in_valid & consume & in_first) begin
      if (is_write & cq_region) begin
        packet_kind_next = KIND_CQE;
      end else if (is_other) begin
        packet_kind_next = KIND_OTHER;
      end else begin
        packet_kind_next = KIND_DISCARD;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      packet_open <= 1'b0;
    end else begin
      packet_open <= packet_open_next;
    end
    packet_kind <= packet_kind_next;
    if (in_valid & consume & in_first) begin
      packet_requester_id <= in_requester_id;
      packet_tag <= in_tag;
    end
  end

  // ready for the next cycle
  // pcie_cq_tready comes from this flop, so it is worked out one cycle ahead
  // from the beat that the register will hold and the next tracker state
  always_comb begin
    new_type = pcie_cq_tuser[4:1];
    new_other = (new_type != 4'd0) & (new_type != 4'd1) & (new_type[3:2] != 2'b11);
    new_needs = (pcie_cq_tuser[0] & (new_type == 4'd0)) | (pcie_cq_tlast & (pcie_cq_tuser[0] ? new_other : (packet_open_next & (packet_kind_next == KIND_OTHER))));
    in_valid_next = accept | (in_valid & ~consume);
    needs_next = accept ? new_needs : needs_entry;
    ready_next = ~in_valid_next | ~needs_next | (~split_active_next & ~rest_valid_next & free_any_next);
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      ready <= 1'b1;
    end else begin
      ready <= ready_next;
    end
  end

  // CQE writes
  // a CQE left incomplete by tkeep is only seen on its own beat, so that beat
  // and the rest of the write are dropped and earlier beats stay written
  assign cqe_first = in_first & is_write & cq_region;
  assign cqe_beat = in_valid & (cqe_first | (continuing & (packet_kind == KIND_CQE)));
  assign cqe_row = in_first ? in_addr[10:3] : write_row;
  assign cqe_end_row = in_first ? end_dword[10:3] : write_end_row;
  assign cqe_end_low = in_first ? ~end_dword[2] : write_end_low;
  assign cqe_dropping = in_first ? ((in_addr[1:0] != 2'b00) | (end_dword[1:0] != 2'b11) | (end_dword[14:11] != 4'b0110)) : write_dropping;
  assign cqe_counted = ~in_first & write_counted;
  assign cqe_past_end = ~in_first & write_done;
  assign cqe_at_end = cqe_row == cqe_end_row;
  assign cqe_low_used = ~(in_first & in_addr[2]);
  assign cqe_high_used = ~(cqe_at_end & cqe_end_low);
  assign cqe_keep_ok = (~cqe_low_used | (in_keep[3:0] == 4'hF)) & (~cqe_high_used | (in_keep[7:4] == 4'hF));
  assign cqe_short = in_last & ~cqe_at_end;
  assign cqe_bad = cqe_dropping | cqe_past_end | ~cqe_keep_ok | cqe_short;
  assign cqe_queue_on = queue_enable[cqe_row[7:4]];
  assign cqe_forward = cqe_beat & ~cqe_bad & cqe_queue_on;
  assign cqe_drop = cqe_beat & (cqe_bad | ~cqe_queue_on) & ~cqe_counted;

  always_ff @(posedge control_clk) begin
    if (cqe_beat) begin
      write_row <= cqe_row + 8'd1;
      write_end_row <= cqe_end_row;
      write_end_low <= cqe_end_low;
      write_done <= cqe_at_end | cqe_past_end;
      write_dropping <= cqe_bad;
      write_counted <= cqe_counted | cqe_drop;
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      cqe_wr_valid <= 1'b0;
    end else begin
      cqe_wr_valid <= cqe_forward;
    end
    cqe_wr_lanes <= {cqe_high_used, cqe_low_used};
    cqe_wr_addr <= cqe_row;
  end

  nqe_clock_gate u_gate_cqe_data (
    .clk         (clk),
    .enable      (cqe_forward),
    .test_enable (scan_en),
    .gated_clk   (cqe_data_clk)
  );

  always_ff @(posedge cqe_data_clk) begin
    cqe_wr_data <= in_data;
  end

  // error counts
  always_ff @(posedge control_clk) begin
    if (reset) begin
      count_ur <= 1'b0;
      count_write_drop <= 1'b0;
      count_cqe_drop <= 1'b0;
    end else begin
      count_ur <= input_alloc & input_ur;
      count_write_drop <= in_valid & in_first & ((is_write & ~cq_region) | is_message);
      count_cqe_drop <= cqe_drop;
    end
  end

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
      assert (!(alloc_valid && !free_any));
      assert (ready == (~in_valid | consume));
      assert (!(split_active && alloc_valid && alloc_ur));
    end
  end

endmodule
