// ============================================================================
// ilm_descriptor_stage.sv : one unreset stage of the descriptor bus
// ============================================================================

module ilm_descriptor_stage (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic data_clk;

  // The descriptor bus has no reset, so it keeps flowing through a block reset
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  ilm_clock_gate u_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
