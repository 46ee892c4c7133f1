// ============================================================================
// ilm_reset_tree.sv : reset synchronizer and distribution registers
// ============================================================================

module ilm_reset_tree (
  input  logic       clk,
  input  logic       rst_n,
  output logic       north_rst_n,
  output logic       south_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       expansion_rst_n
);

  logic sync_rst_n;

  ilm_reset_sync u_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (sync_rst_n)
  );

  // Distribution registers, one per destination. The keep attribute stops
  // synthesis from merging them, so each can be placed near its own branch.
  (* keep *)
  always_ff @(posedge clk) begin
    north_rst_n <= sync_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    south_rst_n <= sync_rst_n;
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_n[slice] <= sync_rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    expansion_rst_n <= sync_rst_n;
  end

endmodule
