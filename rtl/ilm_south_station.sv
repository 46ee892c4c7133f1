// ============================================================================
// ilm_south_station.sv : stage 16 result registers and descriptor stages 3-4
// ============================================================================

module ilm_south_station (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [3:0]            part_valid,
  input  logic [3:0][1:0]       part_kind,
  input  logic [3:0][255:0]     part_stack,
  input  logic [3:0][3:0]       part_depth,
  input  logic [3:0][3:0]       part_strip,
  input  logic [3:0][15:0]      part_next_hop,
  input  logic [3:0][31:0]      part_handle,
  input  logic [3:0][7:0]       part_flags,

  output logic [3:0]            res_valid,
  output logic [3:0][1:0]       res_kind,
  output logic [3:0][255:0]     res_stack,
  output logic [3:0][3:0]       res_depth,
  output logic [3:0][3:0]       res_strip,
  output logic [3:0][15:0]      res_next_hop,
  output logic [3:0][31:0]      res_handle,
  output logic [3:0][7:0]       res_flags,

  input  logic                  desc_in_valid,
  input  logic [511:0]          desc_in_data,
  output logic                  desc_out_valid,
  output logic [511:0]          desc_out_data
);

  // ==========================================================================
  // Local reset
  // ==========================================================================

  logic station_rst_n;

  always_ff @(posedge clk) begin
    station_rst_n <= rst_n;
  end

  // ==========================================================================
  // Result registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!station_rst_n) begin
      res_valid <= '0;
    end else begin
      res_valid <= part_valid;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic         lane_clk;
    logic [1:0]   kind;
    logic [255:0] stack;
    logic [3:0]   depth;
    logic [3:0]   strip;
    logic [15:0]  next_hop;
    logic [31:0]  handle;
    logic [7:0]   flags;

    ilm_clock_gate u_gate (
      .clk     (clk),
      .enable  (part_valid[lane]),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      kind     <= part_kind[lane];
      stack    <= part_stack[lane];
      depth    <= part_depth[lane];
      strip    <= part_strip[lane];
      next_hop <= part_next_hop[lane];
      handle   <= part_handle[lane];
      flags    <= part_flags[lane];
    end

    assign res_kind[lane]     = kind;
    assign res_stack[lane]    = stack;
    assign res_depth[lane]    = depth;
    assign res_strip[lane]    = strip;
    assign res_next_hop[lane] = next_hop;
    assign res_handle[lane]   = handle;
    assign res_flags[lane]    = flags;
  end

  // ==========================================================================
  // Descriptor stages 3 and 4
  // ==========================================================================

  logic         desc_stage3_valid;
  logic [511:0] desc_stage3_data;

  ilm_descriptor_stage u_desc_stage3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (desc_in_valid),
    .in_data   (desc_in_data),
    .out_valid (desc_stage3_valid),
    .out_data  (desc_stage3_data)
  );

  ilm_descriptor_stage u_desc_stage4 (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (desc_stage3_valid),
    .in_data   (desc_stage3_data),
    .out_valid (desc_out_valid),
    .out_data  (desc_out_data)
  );

endmodule
