module builder_next_proof (
  input  logic             clk,
  input  logic             reset,
  input  logic             desc_valid,
  input  logic [255:0]     desc_data,
  input  logic             desc_last,
  input  logic [15:0]      queue_enable,
  input  logic [47:0]      bar_base,
  input  logic             build_wr_accept,
  input  logic             sq_head_valid,
  input  logic [3:0]       sq_head_queue,
  input  logic [4:0]       sq_head_value,
  input  logic             slot_release_valid,
  input  logic [3:0]       slot_release_queue,
  input  logic [6:0]       slot_release_slot
);

  // functional mode
  logic scan_en;
  assign scan_en = 1'b0;

  logic             desc_ready;
  logic [15:0]      desc_full;
  logic             desc_prp_empty;
  logic             build_wr_valid;
  logic             build_wr_prp;
  logic [1:0]       build_wr_bank;
  logic [7:0]       build_wr_addr;
  logic [255:0]     build_wr_data;
  logic             build_wr_valid_next;
  logic             build_wr_load;
  logic             build_wr_load_prp;
  logic [1:0]       build_wr_load_bank;
  logic [7:0]       build_wr_load_addr;
  logic [3:0]       busy_valid;
  logic [3:0]       busy_prp;
  logic [3:0][8:0]  busy_index;
  logic [3:0]       busy_valid_next;
  logic [3:0]       busy_load;
  logic [3:0][8:0]  busy_load_index;
  logic             sq_db_valid;
  logic [3:0]       sq_db_queue;
  logic [4:0]       sq_db_tail;
  logic             count_desc_error;
  logic             count_stray_slot;
  logic [15:0][4:0] sq_head;
  logic [15:0][4:0] sq_tail;

  logic             frozen_desc_ready;
  logic [15:0]      frozen_desc_full;
  logic             frozen_desc_prp_empty;
  logic             frozen_build_wr_valid;
  logic             frozen_build_wr_prp;
  logic [1:0]       frozen_build_wr_bank;
  logic [7:0]       frozen_build_wr_addr;
  logic [255:0]     frozen_build_wr_data;
  logic [3:0]       frozen_busy_valid;
  logic [3:0]       frozen_busy_prp;
  logic [3:0][8:0]  frozen_busy_index;
  logic             frozen_sq_db_valid;
  logic [3:0]       frozen_sq_db_queue;
  logic [4:0]       frozen_sq_db_tail;
  logic             frozen_count_desc_error;
  logic             frozen_count_stray_slot;
  logic [15:0][4:0] frozen_sq_head;
  logic [15:0][4:0] frozen_sq_tail;

  nqe_builder u_builder (
    .*
  );

  nqe_builder_frozen u_frozen_builder (
    .desc_ready       (frozen_desc_ready),
    .desc_full        (frozen_desc_full),
    .desc_prp_empty   (frozen_desc_prp_empty),
    .build_wr_valid   (frozen_build_wr_valid),
    .build_wr_prp     (frozen_build_wr_prp),
    .build_wr_bank    (frozen_build_wr_bank),
    .build_wr_addr    (frozen_build_wr_addr),
    .build_wr_data    (frozen_build_wr_data),
    .busy_valid       (frozen_busy_valid),
    .busy_prp         (frozen_busy_prp),
    .busy_index       (frozen_busy_index),
    .sq_db_valid      (frozen_sq_db_valid),
    .sq_db_queue      (frozen_sq_db_queue),
    .sq_db_tail       (frozen_sq_db_tail),
    .count_desc_error (frozen_count_desc_error),
    .count_stray_slot (frozen_count_stray_slot),
    .sq_head          (frozen_sq_head),
    .sq_tail          (frozen_sq_tail),
    .*
  );

  // next state as published, one edge earlier
  logic             started;
  logic             past_valid_next;
  logic             past_load;
  logic             past_load_prp;
  logic [1:0]       past_load_bank;
  logic [7:0]       past_load_addr;
  logic             past_prp;
  logic [1:0]       past_bank;
  logic [7:0]       past_addr;
  logic [3:0]       past_busy_valid_next;
  logic [3:0]       past_busy_load;
  logic [3:0][8:0]  past_busy_load_index;
  logic [3:0][8:0]  past_busy_index;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    past_valid_next <= build_wr_valid_next;
    past_load <= build_wr_load;
    past_load_prp <= build_wr_load_prp;
    past_load_bank <= build_wr_load_bank;
    past_load_addr <= build_wr_load_addr;
    past_prp <= build_wr_prp;
    past_bank <= build_wr_bank;
    past_addr <= build_wr_addr;
    past_busy_valid_next <= busy_valid_next;
    past_busy_load <= busy_load;
    past_busy_load_index <= busy_load_index;
    past_busy_index <= busy_index;
  end

  always_comb begin
    // unchanged at the frozen ports
    assert (desc_ready == frozen_desc_ready);
    assert (desc_full == frozen_desc_full);
    assert (desc_prp_empty == frozen_desc_prp_empty);
    assert (build_wr_valid == frozen_build_wr_valid);
    assert (build_wr_prp == frozen_build_wr_prp);
    assert (build_wr_bank == frozen_build_wr_bank);
    assert (build_wr_addr == frozen_build_wr_addr);
    assert (build_wr_data == frozen_build_wr_data);
    assert (busy_valid == frozen_busy_valid);
    assert (busy_prp == frozen_busy_prp);
    assert (busy_index == frozen_busy_index);
    assert (sq_db_valid == frozen_sq_db_valid);
    assert (sq_db_queue == frozen_sq_db_queue);
    assert (sq_db_tail == frozen_sq_db_tail);
    assert (count_desc_error == frozen_count_desc_error);
    assert (count_stray_slot == frozen_count_stray_slot);
    assert (sq_head == frozen_sq_head);
    assert (sq_tail == frozen_sq_tail);

    // the published next state is the state after the edge
    if (started) begin
      assert (build_wr_valid == past_valid_next);
      assert (build_wr_prp == (past_load ? past_load_prp : past_prp));
      assert (build_wr_bank == (past_load ? past_load_bank : past_bank));
      assert (build_wr_addr == (past_load ? past_load_addr : past_addr));
      assert (busy_valid == past_busy_valid_next);
      for (int m = 0; m < 4; m++) begin
        if (busy_valid[m]) begin
          assert (busy_index[m] == (past_busy_load[m] ? past_busy_load_index[m] : past_busy_index[m]));
        end
      end
    end

    // a write or a busy member becomes valid only in a cycle that loads it
    assert (!(build_wr_valid_next && !build_wr_valid && !build_wr_load));
    for (int m = 0; m < 4; m++) begin
      assert (!(busy_valid_next[m] && !busy_valid[m] && !busy_load[m]));
    end
  end

endmodule
