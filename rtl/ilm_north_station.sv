// ============================================================================
// ilm_north_station.sv : stage 1 header registers and descriptor stages 1-2
// ============================================================================

module ilm_north_station
  import pilica_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [3:0]            hdr_valid,
  input  logic [3:0][255:0]     hdr_stack,
  input  logic [3:0][3:0]       hdr_depth,
  input  logic [3:0][31:0]      hdr_handle,
  output logic [3:0]            hdr_ready,

  output logic [3:0]            slot_valid,
  output logic [3:0]            slot_command,
  output logic [3:0][255:0]     slot_stack,
  output logic [3:0][3:0]       slot_depth,
  output logic [3:0][31:0]      slot_handle,

  input  logic                  desc_in_valid,
  input  logic [511:0]          desc_in_data,
  output logic                  desc_valid,
  output logic [511:0]          desc_data
);

  // ==========================================================================
  // Local reset
  // ==========================================================================

  logic station_rst_n;

  always_ff @(posedge clk) begin
    station_rst_n <= rst_n;
  end

  // ==========================================================================
  // Lane 0
  // ==========================================================================

  logic [3:0]   accept;
  logic         decode_command;
  logic [255:0] decode_stack;
  logic         config_accept;
  logic         lane0_clk;
  logic         lane0_command;
  logic [255:0] lane0_stack;
  logic [3:0]   lane0_depth;
  logic [31:0]  lane0_handle;

  assign accept = hdr_valid & hdr_ready;

  ilm_north_decode u_decode (
    .hdr_stack    (hdr_stack[0]),
    .hdr_depth    (hdr_depth[0]),
    .slot_command (decode_command),
    .slot_stack   (decode_stack)
  );

  assign config_accept = accept[0] && decode_command;

  always_ff @(posedge clk) begin
    if (!station_rst_n) begin
      hdr_ready[0]  <= 1'b0;
      slot_valid[0] <= 1'b0;
    end else begin
      hdr_ready[0]  <= 1'b1;
      slot_valid[0] <= accept[0];
    end
  end

  ilm_clock_gate u_lane0_gate (
    .clk     (clk),
    .enable  (accept[0]),
    .scan_en (scan_en),
    .gclk    (lane0_clk)
  );

  always_ff @(posedge lane0_clk) begin
    lane0_command <= decode_command;
    lane0_stack   <= decode_stack;
    lane0_depth   <= hdr_depth[0];
    lane0_handle  <= hdr_handle[0];
  end

  assign slot_command[0] = lane0_command;
  assign slot_stack[0]   = lane0_stack;
  assign slot_depth[0]   = lane0_depth;
  assign slot_handle[0]  = lane0_handle;

  // ==========================================================================
  // Lanes 1 to 3
  // ==========================================================================

  // Lane 0's command slot is copied into the bubble that follows it. Each
  // lane registers the copy decision next to its own registers: one
  // decision register fanned out to all three lanes across the north strip
  // missed setup by 112 ps (sign-off run S9).
  for (genvar lane = 1; lane < 4; lane++) begin : g_lane
    logic         copy;
    logic         load;
    logic         lane_clk;
    logic [255:0] copy_stack;
    logic         command;
    logic [255:0] stack;
    logic [3:0]   depth;
    logic [31:0]  handle;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!station_rst_n) begin
        copy <= 1'b0;
      end else begin
        copy <= accept[0] && decode_command;
      end
    end

    assign load = accept[lane] || copy;

    always_comb begin
      copy_stack                  = lane0_stack;
      copy_stack[224+CMD_RESPOND] = (lane0_stack[224+CMD_OP_MSB:224+CMD_OP_LSB] == CMD_READ)
                                 && (lane0_stack[224+CMD_LANE_MSB:224+CMD_LANE_LSB] == 2'(lane));
    end

    // Each lane keeps its own ready register next to its pins
    (* keep *)
    always_ff @(posedge clk) begin
      if (!station_rst_n) begin
        hdr_ready[lane] <= 1'b0;
      end else begin
        hdr_ready[lane] <= !config_accept;
      end
    end

    always_ff @(posedge clk) begin
      if (!station_rst_n) begin
        slot_valid[lane] <= 1'b0;
      end else begin
        slot_valid[lane] <= load;
      end
    end

    ilm_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (copy) begin
        command <= 1'b1;
        stack   <= copy_stack;
        depth   <= lane0_depth;
        handle  <= lane0_handle;
      end else begin
        command <= 1'b0;
        stack   <= hdr_stack[lane];
        depth   <= hdr_depth[lane];
        handle  <= hdr_handle[lane];
      end
    end

    assign slot_command[lane] = command;
    assign slot_stack[lane]   = stack;
    assign slot_depth[lane]   = depth;
    assign slot_handle[lane]  = handle;
  end

  // ==========================================================================
  // Descriptor stages 1 and 2
  // ==========================================================================

  logic         desc_stage1_valid;
  logic [511:0] desc_stage1_data;

  ilm_descriptor_stage u_desc_stage1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (desc_in_valid),
    .in_data   (desc_in_data),
    .out_valid (desc_stage1_valid),
    .out_data  (desc_stage1_data)
  );

  ilm_descriptor_stage u_desc_stage2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (desc_stage1_valid),
    .in_data   (desc_stage1_data),
    .out_valid (desc_valid),
    .out_data  (desc_data)
  );

endmodule
