// ============================================================================
// ilm_expansion.sv : binding expansion partition of all four lanes
// ============================================================================

module ilm_expansion (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  // Lane 0
  input  logic         lkp0_valid,
  input  logic [1:0]   lkp0_kind,
  input  logic [255:0] lkp0_stack,
  input  logic [3:0]   lkp0_depth,
  input  logic [3:0]   lkp0_strip,
  input  logic [15:0]  lkp0_next_hop,
  input  logic [31:0]  lkp0_handle,
  input  logic [7:0]   lkp0_flags,
  input  logic         lkp0_bind_valid,
  input  logic [7:0]   lkp0_bind_index,
  input  logic [7:0]   lkp0_ttl,
  input  logic [2:0]   lkp0_tc,
  output logic         res0_valid,
  output logic [1:0]   res0_kind,
  output logic [255:0] res0_stack,
  output logic [3:0]   res0_depth,
  output logic [3:0]   res0_strip,
  output logic [15:0]  res0_next_hop,
  output logic [31:0]  res0_handle,
  output logic [7:0]   res0_flags,

  // Lane 1
  input  logic         lkp1_valid,
  input  logic [1:0]   lkp1_kind,
  input  logic [255:0] lkp1_stack,
  input  logic [3:0]   lkp1_depth,
  input  logic [3:0]   lkp1_strip,
  input  logic [15:0]  lkp1_next_hop,
  input  logic [31:0]  lkp1_handle,
  input  logic [7:0]   lkp1_flags,
  input  logic         lkp1_bind_valid,
  input  logic [7:0]   lkp1_bind_index,
  input  logic [7:0]   lkp1_ttl,
  input  logic [2:0]   lkp1_tc,
  output logic         res1_valid,
  output logic [1:0]   res1_kind,
  output logic [255:0] res1_stack,
  output logic [3:0]   res1_depth,
  output logic [3:0]   res1_strip,
  output logic [15:0]  res1_next_hop,
  output logic [31:0]  res1_handle,
  output logic [7:0]   res1_flags,

  // Lane 2
  input  logic         lkp2_valid,
  input  logic [1:0]   lkp2_kind,
  input  logic [255:0] lkp2_stack,
  input  logic [3:0]   lkp2_depth,
  input  logic [3:0]   lkp2_strip,
  input  logic [15:0]  lkp2_next_hop,
  input  logic [31:0]  lkp2_handle,
  input  logic [7:0]   lkp2_flags,
  input  logic         lkp2_bind_valid,
  input  logic [7:0]   lkp2_bind_index,
  input  logic [7:0]   lkp2_ttl,
  input  logic [2:0]   lkp2_tc,
  output logic         res2_valid,
  output logic [1:0]   res2_kind,
  output logic [255:0] res2_stack,
  output logic [3:0]   res2_depth,
  output logic [3:0]   res2_strip,
  output logic [15:0]  res2_next_hop,
  output logic [31:0]  res2_handle,
  output logic [7:0]   res2_flags,

  // Lane 3
  input  logic         lkp3_valid,
  input  logic [1:0]   lkp3_kind,
  input  logic [255:0] lkp3_stack,
  input  logic [3:0]   lkp3_depth,
  input  logic [3:0]   lkp3_strip,
  input  logic [15:0]  lkp3_next_hop,
  input  logic [31:0]  lkp3_handle,
  input  logic [7:0]   lkp3_flags,
  input  logic         lkp3_bind_valid,
  input  logic [7:0]   lkp3_bind_index,
  input  logic [7:0]   lkp3_ttl,
  input  logic [2:0]   lkp3_tc,
  output logic         res3_valid,
  output logic [1:0]   res3_kind,
  output logic [255:0] res3_stack,
  output logic [3:0]   res3_depth,
  output logic [3:0]   res3_strip,
  output logic [15:0]  res3_next_hop,
  output logic [31:0]  res3_handle,
  output logic [7:0]   res3_flags
);

  // ==========================================================================
  // Local reset
  // ==========================================================================

  logic reset_n_local;

  always_ff @(posedge clk) begin
    reset_n_local <= rst_n;
  end

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  ilm_expansion_lane u_lane0 (
    .clk            (clk),
    .reset_n        (reset_n_local),
    .scan_en        (scan_en),
    .lkp_valid      (lkp0_valid),
    .lkp_kind       (lkp0_kind),
    .lkp_stack      (lkp0_stack),
    .lkp_depth      (lkp0_depth),
    .lkp_strip      (lkp0_strip),
    .lkp_next_hop   (lkp0_next_hop),
    .lkp_handle     (lkp0_handle),
    .lkp_flags      (lkp0_flags),
    .lkp_bind_valid (lkp0_bind_valid),
    .lkp_bind_index (lkp0_bind_index),
    .lkp_ttl        (lkp0_ttl),
    .lkp_tc         (lkp0_tc),
    .res_valid      (res0_valid),
    .res_kind       (res0_kind),
    .res_stack      (res0_stack),
    .res_depth      (res0_depth),
    .res_strip      (res0_strip),
    .res_next_hop   (res0_next_hop),
    .res_handle     (res0_handle),
    .res_flags      (res0_flags)
  );

  ilm_expansion_lane u_lane1 (
    .clk            (clk),
    .reset_n        (reset_n_local),
    .scan_en        (scan_en),
    .lkp_valid      (lkp1_valid),
    .lkp_kind       (lkp1_kind),
    .lkp_stack      (lkp1_stack),
    .lkp_depth      (lkp1_depth),
    .lkp_strip      (lkp1_strip),
    .lkp_next_hop   (lkp1_next_hop),
    .lkp_handle     (lkp1_handle),
    .lkp_flags      (lkp1_flags),
    .lkp_bind_valid (lkp1_bind_valid),
    .lkp_bind_index (lkp1_bind_index),
    .lkp_ttl        (lkp1_ttl),
    .lkp_tc         (lkp1_tc),
    .res_valid      (res1_valid),
    .res_kind       (res1_kind),
    .res_stack      (res1_stack),
    .res_depth      (res1_depth),
    .res_strip      (res1_strip),
    .res_next_hop   (res1_next_hop),
    .res_handle     (res1_handle),
    .res_flags      (res1_flags)
  );

  ilm_expansion_lane u_lane2 (
    .clk            (clk),
    .reset_n        (reset_n_local),
    .scan_en        (scan_en),
    .lkp_valid      (lkp2_valid),
    .lkp_kind       (lkp2_kind),
    .lkp_stack      (lkp2_stack),
    .lkp_depth      (lkp2_depth),
    .lkp_strip      (lkp2_strip),
    .lkp_next_hop   (lkp2_next_hop),
    .lkp_handle     (lkp2_handle),
    .lkp_flags      (lkp2_flags),
    .lkp_bind_valid (lkp2_bind_valid),
    .lkp_bind_index (lkp2_bind_index),
    .lkp_ttl        (lkp2_ttl),
    .lkp_tc         (lkp2_tc),
    .res_valid      (res2_valid),
    .res_kind       (res2_kind),
    .res_stack      (res2_stack),
    .res_depth      (res2_depth),
    .res_strip      (res2_strip),
    .res_next_hop   (res2_next_hop),
    .res_handle     (res2_handle),
    .res_flags      (res2_flags)
  );

  ilm_expansion_lane u_lane3 (
    .clk            (clk),
    .reset_n        (reset_n_local),
    .scan_en        (scan_en),
    .lkp_valid      (lkp3_valid),
    .lkp_kind       (lkp3_kind),
    .lkp_stack      (lkp3_stack),
    .lkp_depth      (lkp3_depth),
    .lkp_strip      (lkp3_strip),
    .lkp_next_hop   (lkp3_next_hop),
    .lkp_handle     (lkp3_handle),
    .lkp_flags      (lkp3_flags),
    .lkp_bind_valid (lkp3_bind_valid),
    .lkp_bind_index (lkp3_bind_index),
    .lkp_ttl        (lkp3_ttl),
    .lkp_tc         (lkp3_tc),
    .res_valid      (res3_valid),
    .res_kind       (res3_kind),
    .res_stack      (res3_stack),
    .res_depth      (res3_depth),
    .res_strip      (res3_strip),
    .res_next_hop   (res3_next_hop),
    .res_handle     (res3_handle),
    .res_flags      (res3_flags)
  );

endmodule
