module nqe_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  logic sync_clk;
  logic stage1;
  logic stage2;

  // the pair is not scanned, so its gate needs no test enable
  nqe_clock_gate u_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gated_clk   (sync_clk)
  );

  // assertion and release both pass the two stages
  always_ff @(posedge sync_clk) begin
    stage1 <= ~reset_n_in;
    stage2 <= stage1;
  end

  assign reset = test_mode ? ~reset_n_in : stage2;

endmodule
