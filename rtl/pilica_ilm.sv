// ============================================================================
// pilica_ilm.sv : Pilica-ILM top level
// ============================================================================

module pilica_ilm
  import pilica_pkg::*;
(
  input  logic                        hdr0_valid,
  input  logic [255:0]                hdr0_stack,
  input  logic [3:0]                  hdr0_depth,
  input  logic [31:0]                 hdr0_handle,
  output logic                        hdr0_ready,

  input  logic                        hdr1_valid,
  input  logic [255:0]                hdr1_stack,
  input  logic [3:0]                  hdr1_depth,
  input  logic [31:0]                 hdr1_handle,
  output logic                        hdr1_ready,

  input  logic                        hdr2_valid,
  input  logic [255:0]                hdr2_stack,
  input  logic [3:0]                  hdr2_depth,
  input  logic [31:0]                 hdr2_handle,
  output logic                        hdr2_ready,

  input  logic                        hdr3_valid,
  input  logic [255:0]                hdr3_stack,
  input  logic [3:0]                  hdr3_depth,
  input  logic [31:0]                 hdr3_handle,
  output logic                        hdr3_ready,

  output logic                        res0_valid,
  output logic [1:0]                  res0_kind,
  output logic [255:0]                res0_stack,
  output logic [3:0]                  res0_depth,
  output logic [3:0]                  res0_strip,
  output logic [15:0]                 res0_next_hop,
  output logic [31:0]                 res0_handle,
  output logic [7:0]                  res0_flags,

  output logic                        res1_valid,
  output logic [1:0]                  res1_kind,
  output logic [255:0]                res1_stack,
  output logic [3:0]                  res1_depth,
  output logic [3:0]                  res1_strip,
  output logic [15:0]                 res1_next_hop,
  output logic [31:0]                 res1_handle,
  output logic [7:0]                  res1_flags,

  output logic                        res2_valid,
  output logic [1:0]                  res2_kind,
  output logic [255:0]                res2_stack,
  output logic [3:0]                  res2_depth,
  output logic [3:0]                  res2_strip,
  output logic [15:0]                 res2_next_hop,
  output logic [31:0]                 res2_handle,
  output logic [7:0]                  res2_flags,

  output logic                        res3_valid,
  output logic [1:0]                  res3_kind,
  output logic [255:0]                res3_stack,
  output logic [3:0]                  res3_depth,
  output logic [3:0]                  res3_strip,
  output logic [15:0]                 res3_next_hop,
  output logic [31:0]                 res3_handle,
  output logic [7:0]                  res3_flags,

  input  logic                        desc_in_valid,
  input  logic [511:0]                desc_in_data,
  output logic                        desc_out_valid,
  output logic [511:0]                desc_out_data,

  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  // Bits 5:0 belong to the top's own chains, which the flow stitches
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ALL_SCAN_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [ALL_SCAN_CHAINS-1:0]  scan_out
);

  // ==========================================================================
  // Reset distribution
  // ==========================================================================

  logic       north_rst_n;
  logic       south_rst_n;
  logic [3:0] slice_rst_n;
  logic       expansion_rst_n;

  ilm_reset_tree u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .north_rst_n     (north_rst_n),
    .south_rst_n     (south_rst_n),
    .slice_rst_n     (slice_rst_n),
    .expansion_rst_n (expansion_rst_n)
  );

  // ==========================================================================
  // North station
  // ==========================================================================

  logic [3:0]          slot_valid;
  logic [3:0]          slot_command;
  logic [3:0][255:0]   slot_stack;
  logic [3:0][3:0]     slot_depth;
  logic [3:0][31:0]    slot_handle;
  logic                desc_mid_valid;
  logic [511:0]        desc_mid_data;

  ilm_north_station u_north (
    .clk           (clk),
    .rst_n         (north_rst_n),
    .scan_en       (scan_en),
    .hdr_valid     ({hdr3_valid, hdr2_valid, hdr1_valid, hdr0_valid}),
    .hdr_stack     ({hdr3_stack, hdr2_stack, hdr1_stack, hdr0_stack}),
    .hdr_depth     ({hdr3_depth, hdr2_depth, hdr1_depth, hdr0_depth}),
    .hdr_handle    ({hdr3_handle, hdr2_handle, hdr1_handle, hdr0_handle}),
    .hdr_ready     ({hdr3_ready, hdr2_ready, hdr1_ready, hdr0_ready}),
    .slot_valid    (slot_valid),
    .slot_command  (slot_command),
    .slot_stack    (slot_stack),
    .slot_depth    (slot_depth),
    .slot_handle   (slot_handle),
    .desc_in_valid (desc_in_valid),
    .desc_in_data  (desc_in_data),
    .desc_valid    (desc_mid_valid),
    .desc_data     (desc_mid_data)
  );

  // ==========================================================================
  // Lookup slices
  // ==========================================================================

  logic         lkp0_valid;
  logic [1:0]   lkp0_kind;
  logic [255:0] lkp0_stack;
  logic [3:0]   lkp0_depth;
  logic [3:0]   lkp0_strip;
  logic [15:0]  lkp0_next_hop;
  logic [31:0]  lkp0_handle;
  logic [7:0]   lkp0_flags;
  logic         lkp0_bind_valid;
  logic [7:0]   lkp0_bind_index;
  logic [7:0]   lkp0_ttl;
  logic [2:0]   lkp0_tc;

  logic         lkp1_valid;
  logic [1:0]   lkp1_kind;
  logic [255:0] lkp1_stack;
  logic [3:0]   lkp1_depth;
  logic [3:0]   lkp1_strip;
  logic [15:0]  lkp1_next_hop;
  logic [31:0]  lkp1_handle;
  logic [7:0]   lkp1_flags;
  logic         lkp1_bind_valid;
  logic [7:0]   lkp1_bind_index;
  logic [7:0]   lkp1_ttl;
  logic [2:0]   lkp1_tc;

  logic         lkp2_valid;
  logic [1:0]   lkp2_kind;
  logic [255:0] lkp2_stack;
  logic [3:0]   lkp2_depth;
  logic [3:0]   lkp2_strip;
  logic [15:0]  lkp2_next_hop;
  logic [31:0]  lkp2_handle;
  logic [7:0]   lkp2_flags;
  logic         lkp2_bind_valid;
  logic [7:0]   lkp2_bind_index;
  logic [7:0]   lkp2_ttl;
  logic [2:0]   lkp2_tc;

  logic         lkp3_valid;
  logic [1:0]   lkp3_kind;
  logic [255:0] lkp3_stack;
  logic [3:0]   lkp3_depth;
  logic [3:0]   lkp3_strip;
  logic [15:0]  lkp3_next_hop;
  logic [31:0]  lkp3_handle;
  logic [7:0]   lkp3_flags;
  logic         lkp3_bind_valid;
  logic [7:0]   lkp3_bind_index;
  logic [7:0]   lkp3_ttl;
  logic [2:0]   lkp3_tc;

  ilm_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:6]),
    .scan_out       (scan_out[9:6]),
    .hdr_valid      (slot_valid[0]),
    .hdr_command    (slot_command[0]),
    .hdr_stack      (slot_stack[0]),
    .hdr_depth      (slot_depth[0]),
    .hdr_handle     (slot_handle[0]),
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
    .lkp_tc         (lkp0_tc)
  );

  ilm_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:10]),
    .scan_out       (scan_out[13:10]),
    .hdr_valid      (slot_valid[1]),
    .hdr_command    (slot_command[1]),
    .hdr_stack      (slot_stack[1]),
    .hdr_depth      (slot_depth[1]),
    .hdr_handle     (slot_handle[1]),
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
    .lkp_tc         (lkp1_tc)
  );

  ilm_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:14]),
    .scan_out       (scan_out[17:14]),
    .hdr_valid      (slot_valid[2]),
    .hdr_command    (slot_command[2]),
    .hdr_stack      (slot_stack[2]),
    .hdr_depth      (slot_depth[2]),
    .hdr_handle     (slot_handle[2]),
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
    .lkp_tc         (lkp2_tc)
  );

  ilm_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[21:18]),
    .scan_out       (scan_out[21:18]),
    .hdr_valid      (slot_valid[3]),
    .hdr_command    (slot_command[3]),
    .hdr_stack      (slot_stack[3]),
    .hdr_depth      (slot_depth[3]),
    .hdr_handle     (slot_handle[3]),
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
    .lkp_tc         (lkp3_tc)
  );

  // ==========================================================================
  // Expansion
  // ==========================================================================

  logic [3:0]          part_valid;
  logic [3:0][1:0]     part_kind;
  logic [3:0][255:0]   part_stack;
  logic [3:0][3:0]     part_depth;
  logic [3:0][3:0]     part_strip;
  logic [3:0][15:0]    part_next_hop;
  logic [3:0][31:0]    part_handle;
  logic [3:0][7:0]     part_flags;

  ilm_expansion u_expansion (
    .clk             (clk),
    .rst_n           (expansion_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[33:22]),
    .scan_out        (scan_out[33:22]),
    .lkp0_valid      (lkp0_valid),
    .lkp0_kind       (lkp0_kind),
    .lkp0_stack      (lkp0_stack),
    .lkp0_depth      (lkp0_depth),
    .lkp0_strip      (lkp0_strip),
    .lkp0_next_hop   (lkp0_next_hop),
    .lkp0_handle     (lkp0_handle),
    .lkp0_flags      (lkp0_flags),
    .lkp0_bind_valid (lkp0_bind_valid),
    .lkp0_bind_index (lkp0_bind_index),
    .lkp0_ttl        (lkp0_ttl),
    .lkp0_tc         (lkp0_tc),
    .res0_valid      (part_valid[0]),
    .res0_kind       (part_kind[0]),
    .res0_stack      (part_stack[0]),
    .res0_depth      (part_depth[0]),
    .res0_strip      (part_strip[0]),
    .res0_next_hop   (part_next_hop[0]),
    .res0_handle     (part_handle[0]),
    .res0_flags      (part_flags[0]),
    .lkp1_valid      (lkp1_valid),
    .lkp1_kind       (lkp1_kind),
    .lkp1_stack      (lkp1_stack),
    .lkp1_depth      (lkp1_depth),
    .lkp1_strip      (lkp1_strip),
    .lkp1_next_hop   (lkp1_next_hop),
    .lkp1_handle     (lkp1_handle),
    .lkp1_flags      (lkp1_flags),
    .lkp1_bind_valid (lkp1_bind_valid),
    .lkp1_bind_index (lkp1_bind_index),
    .lkp1_ttl        (lkp1_ttl),
    .lkp1_tc         (lkp1_tc),
    .res1_valid      (part_valid[1]),
    .res1_kind       (part_kind[1]),
    .res1_stack      (part_stack[1]),
    .res1_depth      (part_depth[1]),
    .res1_strip      (part_strip[1]),
    .res1_next_hop   (part_next_hop[1]),
    .res1_handle     (part_handle[1]),
    .res1_flags      (part_flags[1]),
    .lkp2_valid      (lkp2_valid),
    .lkp2_kind       (lkp2_kind),
    .lkp2_stack      (lkp2_stack),
    .lkp2_depth      (lkp2_depth),
    .lkp2_strip      (lkp2_strip),
    .lkp2_next_hop   (lkp2_next_hop),
    .lkp2_handle     (lkp2_handle),
    .lkp2_flags      (lkp2_flags),
    .lkp2_bind_valid (lkp2_bind_valid),
    .lkp2_bind_index (lkp2_bind_index),
    .lkp2_ttl        (lkp2_ttl),
    .lkp2_tc         (lkp2_tc),
    .res2_valid      (part_valid[2]),
    .res2_kind       (part_kind[2]),
    .res2_stack      (part_stack[2]),
    .res2_depth      (part_depth[2]),
    .res2_strip      (part_strip[2]),
    .res2_next_hop   (part_next_hop[2]),
    .res2_handle     (part_handle[2]),
    .res2_flags      (part_flags[2]),
    .lkp3_valid      (lkp3_valid),
    .lkp3_kind       (lkp3_kind),
    .lkp3_stack      (lkp3_stack),
    .lkp3_depth      (lkp3_depth),
    .lkp3_strip      (lkp3_strip),
    .lkp3_next_hop   (lkp3_next_hop),
    .lkp3_handle     (lkp3_handle),
    .lkp3_flags      (lkp3_flags),
    .lkp3_bind_valid (lkp3_bind_valid),
    .lkp3_bind_index (lkp3_bind_index),
    .lkp3_ttl        (lkp3_ttl),
    .lkp3_tc         (lkp3_tc),
    .res3_valid      (part_valid[3]),
    .res3_kind       (part_kind[3]),
    .res3_stack      (part_stack[3]),
    .res3_depth      (part_depth[3]),
    .res3_strip      (part_strip[3]),
    .res3_next_hop   (part_next_hop[3]),
    .res3_handle     (part_handle[3]),
    .res3_flags      (part_flags[3])
  );

  // ==========================================================================
  // South station
  // ==========================================================================

  ilm_south_station u_south (
    .clk            (clk),
    .rst_n          (south_rst_n),
    .scan_en        (scan_en),
    .part_valid     (part_valid),
    .part_kind      (part_kind),
    .part_stack     (part_stack),
    .part_depth     (part_depth),
    .part_strip     (part_strip),
    .part_next_hop  (part_next_hop),
    .part_handle    (part_handle),
    .part_flags     (part_flags),
    .res_valid      ({res3_valid, res2_valid, res1_valid, res0_valid}),
    .res_kind       ({res3_kind, res2_kind, res1_kind, res0_kind}),
    .res_stack      ({res3_stack, res2_stack, res1_stack, res0_stack}),
    .res_depth      ({res3_depth, res2_depth, res1_depth, res0_depth}),
    .res_strip      ({res3_strip, res2_strip, res1_strip, res0_strip}),
    .res_next_hop   ({res3_next_hop, res2_next_hop, res1_next_hop, res0_next_hop}),
    .res_handle     ({res3_handle, res2_handle, res1_handle, res0_handle}),
    .res_flags      ({res3_flags, res2_flags, res1_flags, res0_flags}),
    .desc_in_valid  (desc_mid_valid),
    .desc_in_data   (desc_mid_data),
    .desc_out_valid (desc_out_valid),
    .desc_out_data  (desc_out_data)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
