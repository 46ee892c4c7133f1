// ============================================================================
// ilm_reset_sync.sv : two-stage reset synchronizer
// ============================================================================

module ilm_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic stage1_n;
  logic stage2_n;

  // No scan flop of the kit has an asynchronous reset, so both stages sample the pin
  always_ff @(posedge clk) begin
    stage1_n <= rst_n_async;
    stage2_n <= stage1_n;
  end

  assign rst_n_sync = stage2_n;

endmodule
