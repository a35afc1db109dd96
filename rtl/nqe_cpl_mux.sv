module nqe_cpl_mux (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [5:0]        read_select,
  input  logic [5:0][255:0] bank_rdata,
  output logic [255:0]      read_data
);

  logic data_clk;
  logic [255:0] selected;

  always_comb begin
    selected = '0;
    for (int m = 0; m < 6; m++) begin
      selected = selected | (bank_rdata[m] & {256{read_select[m]}});
    end
  end

  nqe_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (|read_select),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= selected;
  end

endmodule
