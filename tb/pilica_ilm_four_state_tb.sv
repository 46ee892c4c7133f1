// ============================================================================
// pilica_ilm_four_state_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module pilica_ilm_four_state_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  LANES        = 4;
  localparam int  SCAN_CHAINS  = 34;
  localparam real PERIOD_NS    = 0.888;
  localparam int  RESET_FIRST  = 3;
  localparam int  RESET_EDGES  = 4;
  localparam int  RELEASE_EDGE = RESET_FIRST + RESET_EDGES;
  localparam int  LAST_EDGE    = 90;
  localparam int  QUEUE        = 16;
  localparam int  REPORT_LIMIT = 20;

  // Handles with this bit set read a table entry that was never written, so
  // their result payload may be unknown
  localparam int  UNWRITTEN_BIT = 31;

  // Command word fields
  localparam logic [1:0] OP_WRITE    = 2'd0;
  localparam logic [1:0] OP_READ     = 2'd2;
  localparam logic [2:0] TABLE_NODE  = 3'd0;
  localparam logic [2:0] TABLE_RANGE = 3'd3;
  localparam logic [2:0] TABLE_MODE  = 3'd4;

  localparam logic [19:0] NODE_BASE      = 20'h10000;
  localparam logic [19:0] UNMATCHED_BASE = 20'h50000;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;

  logic [3:0]   hdr_valid;
  logic [255:0] hdr_stack  [LANES];
  logic [3:0]   hdr_depth  [LANES];
  logic [31:0]  hdr_handle [LANES];
  wire  [3:0]   hdr_ready;

  wire  [3:0]   res_valid;
  wire  [1:0]   res_kind     [LANES];
  wire  [255:0] res_stack    [LANES];
  wire  [3:0]   res_depth    [LANES];
  wire  [3:0]   res_strip    [LANES];
  wire  [15:0]  res_next_hop [LANES];
  wire  [31:0]  res_handle   [LANES];
  wire  [7:0]   res_flags    [LANES];

  logic         desc_in_valid;
  logic [511:0] desc_in_data;
  wire          desc_out_valid;
  wire  [511:0] desc_out_data;

  wire  [SCAN_CHAINS-1:0] scan_out;

  pilica_ilm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out),

    .hdr0_valid     (hdr_valid[0]),
    .hdr0_stack     (hdr_stack[0]),
    .hdr0_depth     (hdr_depth[0]),
    .hdr0_handle    (hdr_handle[0]),
    .hdr0_ready     (hdr_ready[0]),
    .hdr1_valid     (hdr_valid[1]),
    .hdr1_stack     (hdr_stack[1]),
    .hdr1_depth     (hdr_depth[1]),
    .hdr1_handle    (hdr_handle[1]),
    .hdr1_ready     (hdr_ready[1]),
    .hdr2_valid     (hdr_valid[2]),
    .hdr2_stack     (hdr_stack[2]),
    .hdr2_depth     (hdr_depth[2]),
    .hdr2_handle    (hdr_handle[2]),
    .hdr2_ready     (hdr_ready[2]),
    .hdr3_valid     (hdr_valid[3]),
    .hdr3_stack     (hdr_stack[3]),
    .hdr3_depth     (hdr_depth[3]),
    .hdr3_handle    (hdr_handle[3]),
    .hdr3_ready     (hdr_ready[3]),

    .desc_in_valid  (desc_in_valid),
    .desc_in_data   (desc_in_data),
    .desc_out_valid (desc_out_valid),
    .desc_out_data  (desc_out_data),

    .res0_valid     (res_valid[0]),
    .res0_kind      (res_kind[0]),
    .res0_stack     (res_stack[0]),
    .res0_depth     (res_depth[0]),
    .res0_strip     (res_strip[0]),
    .res0_next_hop  (res_next_hop[0]),
    .res0_handle    (res_handle[0]),
    .res0_flags     (res_flags[0]),
    .res1_valid     (res_valid[1]),
    .res1_kind      (res_kind[1]),
    .res1_stack     (res_stack[1]),
    .res1_depth     (res_depth[1]),
    .res1_strip     (res_strip[1]),
    .res1_next_hop  (res_next_hop[1]),
    .res1_handle    (res_handle[1]),
    .res1_flags     (res_flags[1]),
    .res2_valid     (res_valid[2]),
    .res2_kind      (res_kind[2]),
    .res2_stack     (res_stack[2]),
    .res2_depth     (res_depth[2]),
    .res2_strip     (res_strip[2]),
    .res2_next_hop  (res_next_hop[2]),
    .res2_handle    (res_handle[2]),
    .res2_flags     (res_flags[2]),
    .res3_valid     (res_valid[3]),
    .res3_kind      (res_kind[3]),
    .res3_stack     (res_stack[3]),
    .res3_depth     (res_depth[3]),
    .res3_strip     (res_strip[3]),
    .res3_next_hop  (res_next_hop[3]),
    .res3_handle    (res_handle[3]),
    .res3_flags     (res_flags[3])
  );

  // ==========================================================================
  // Header queues
  // ==========================================================================

  logic [255:0] queue_stack  [LANES][QUEUE];
  logic [3:0]   queue_depth  [LANES][QUEUE];
  logic [31:0]  queue_handle [LANES][QUEUE];
  int           queue_edge   [LANES][QUEUE];
  int           queue_count  [LANES];
  int           queue_head   [LANES];
  logic [3:0]   accepting;

  int           edge_count;
  int           errors;
  int           accepted     [LANES];
  int           expected     [LANES];
  int           results      [LANES];
  int           responses;
  int           handles;
  int           seed;

  function automatic logic [31:0] entry(input logic [19:0] label, input logic [2:0] tc,
                                        input logic s, input logic [7:0] ttl);
    return {label, tc, s, ttl};
  endfunction

  function automatic logic [255:0] window(input logic [31:0] entry0, input logic [31:0] entry1,
                                          input logic [31:0] entry2);
    return {entry0, entry1, entry2, 160'd0};
  endfunction

  function automatic logic [31:0] command(input logic [1:0] op, input logic [2:0] table_id,
                                          input logic [1:0] lane, input logic copy,
                                          input logic [8:0] index);
    return {op, table_id, lane, copy, 14'd0, 1'b0, index};
  endfunction

  task automatic send(input int lane, input int at_edge, input logic [255:0] stack,
                      input logic [3:0] depth, input bit unwritten);
    int slot;
    slot = queue_count[lane];
    if (slot >= QUEUE) $fatal(1, "header queue of lane %0d is full", lane);
    handles++;
    queue_stack[lane][slot]  = stack;
    queue_depth[lane][slot]  = depth;
    queue_handle[lane][slot] = {unwritten, 7'd0, 8'(lane), 16'(handles)};
    queue_edge[lane][slot]   = at_edge;
    queue_count[lane]        = slot + 1;
  endtask

  task automatic configure(input int at_edge, input logic [31:0] word, input logic [127:0] data);
    send(0, at_edge, {word, data, 96'd0}, 4'd15, 1'b0);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic plan();
    logic [31:0] node5;
    logic [31:0] node7;

    node5 = entry(NODE_BASE + 20'd5, 3'd2, 1'b0, 8'd64);
    node7 = entry(NODE_BASE + 20'd7, 3'd1, 1'b0, 8'd64);

    // Ranges at reset size 0: unmatched, bad depths, reserved label
    for (int k = 0; k < LANES; k++)
      send(k, 20, window(entry(UNMATCHED_BASE + 20'(k), 3'd0, 1'b1, 8'd9), 32'd0, 32'd0), 4'd1, 1'b0);
    send(1, 21, {8{32'hDEAD_BEEF}}, 4'd15, 1'b0);
    send(2, 21, {8{32'h0123_4567}}, 4'd0, 1'b0);
    send(3, 21, window(entry(20'd7, 3'd0, 1'b1, 8'd9), 32'd0, 32'd0), 4'd1, 1'b0);

    // Node range, one node entry and lookups around the packets
    configure(24, command(OP_WRITE, TABLE_RANGE, 2'd0, 1'b0, 9'd0), 128'(NODE_BASE) | (128'd512 << 20));
    configure(25, command(OP_WRITE, TABLE_NODE, 2'd0, 1'b0, 9'd5),
              128'(20'h12345) | (128'h0505 << 20) | (128'd1 << 38));
    for (int k = 1; k < LANES; k++) begin
      send(k, 24, window(node5, entry(20'd100, 3'd0, 1'b1, 8'd9), 32'd0), 4'd2, 1'b0);
      send(k, 25, window(node5, entry(20'd100, 3'd0, 1'b1, 8'd9), 32'd0), 4'd2, 1'b0);
    end
    for (int k = 0; k < LANES; k++)
      send(k, 30, window(node5, entry(20'd100, 3'd0, 1'b1, 8'd9), 32'd0), 4'd2, 1'b0);

    // Read back on lane 2, then lookups of an entry that holds no word
    configure(32, command(OP_READ, TABLE_NODE, 2'd2, 1'b1, 9'd5), 128'd0);
    send(1, 34, window(node7, entry(20'd100, 3'd0, 1'b1, 8'd9), 32'd0), 4'd2, 1'b1);
    send(2, 34, window(node7, entry(20'd100, 3'd0, 1'b1, 8'd9), 32'd0), 4'd2, 1'b1);

    // Mode register, a bad depth and local pops in front of node 5
    configure(36, command(OP_WRITE, TABLE_MODE, 2'd0, 1'b0, 9'd0), 128'd200 | (128'd3 << 8));
    send(3, 36, {8{32'h89AB_CDEF}}, 4'd9, 1'b0);
    for (int k = 0; k < LANES; k++)
      send(k, 40, window(entry(20'd0, 3'd5, 1'b0, 8'd40), node5, entry(20'd200, 3'd0, 1'b1, 8'd9)),
           4'd3, 1'b0);
  endtask

  // Inputs for the next edge. Ready is a register output, so the value seen
  // now is the one sampled at that edge.
  task automatic drive();
    int head;
    for (int k = 0; k < LANES; k++) begin
      if (accepting[k]) queue_head[k]++;
      head = queue_head[k];
      if (head < queue_count[k] && queue_edge[k][head] <= edge_count + 1) begin
        hdr_valid[k]  = 1'b1;
        hdr_stack[k]  = queue_stack[k][head];
        hdr_depth[k]  = queue_depth[k][head];
        hdr_handle[k] = queue_handle[k][head];
      end else begin
        hdr_valid[k]  = 1'b0;
        hdr_stack[k]  = 'x;
        hdr_depth[k]  = 'x;
        hdr_handle[k] = 'x;
      end
      accepting[k] = hdr_valid[k] && (hdr_ready[k] === 1'b1);
      if (accepting[k]) begin
        accepted[k]++;
        if (k != 0 || hdr_depth[0] != 4'd15) begin
          expected[k]++;
        end else if (hdr_stack[0][255:254] == OP_READ) begin
          expected[hdr_stack[0][250:249]]++;
        end else begin
          expected[0]++;
        end
      end
    end

    desc_in_valid = 1'($urandom);
    for (int w = 0; w < 16; w++) desc_in_data[32*w +: 32] = desc_in_valid ? $urandom : 'x;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic report(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) $display("UNKNOWN edge %0d: %s", edge_count, text);
  endtask

  task automatic problem(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) $display("ERROR %s", text);
  endtask

  task automatic check();
    for (int k = 0; k < LANES; k++) begin
      if ($isunknown(hdr_ready[k])) report($sformatf("hdr%0d_ready is %b", k, hdr_ready[k]));
      if ($isunknown(res_valid[k])) report($sformatf("res%0d_valid is %b", k, res_valid[k]));
    end
    if ($isunknown(desc_out_valid)) report($sformatf("desc_out_valid is %b", desc_out_valid));

    // Payloads are defined while their valid is 1
    for (int k = 0; k < LANES; k++) begin
      if (res_valid[k] === 1'b1) begin
        results[k]++;
        if (res_kind[k] === 2'd3) responses++;
        if ($isunknown(res_handle[k])) begin
          report($sformatf("res%0d_handle is %h with res%0d_valid 1", k, res_handle[k], k));
        end else if (!res_handle[k][UNWRITTEN_BIT]
                  && $isunknown({res_kind[k], res_stack[k], res_depth[k], res_strip[k],
                                 res_next_hop[k], res_flags[k]})) begin
          report($sformatf("res%0d payload of handle %h has unknown bits", k, res_handle[k]));
        end
      end
    end
    if (desc_out_valid === 1'b1 && $isunknown(desc_out_data))
      report("desc_out_data has unknown bits with desc_out_valid 1");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    clk           = 1'b0;
    rst_n         = 1'b1;
    hdr_valid     = '0;
    accepting     = '0;
    desc_in_valid = 1'b0;
    desc_in_data  = 'x;
    edge_count    = -1;
    errors        = 0;
    responses     = 0;
    handles       = 0;
    for (int k = 0; k < LANES; k++) begin
      hdr_stack[k]   = 'x;
      hdr_depth[k]   = 'x;
      hdr_handle[k]  = 'x;
      queue_count[k] = 0;
      queue_head[k]  = 0;
      accepted[k]    = 0;
      expected[k]    = 0;
      results[k]     = 0;
    end
    seed          = 7;
    void'($urandom(seed));
    plan();

    $display("four-state: rst_n low at edges %0d to %0d, control outputs checked from edge %0d to %0d",
             RESET_FIRST, RELEASE_EDGE - 1, RELEASE_EDGE, LAST_EDGE);

    // Every line below runs between two rising edges
    fork
      forever #(PERIOD_NS / 2.0) clk = !clk;
    join_none
    drive();
    while (edge_count < LAST_EDGE) begin
      @(posedge clk);
      edge_count++;
      @(negedge clk);
      if (edge_count >= RELEASE_EDGE) check();
      rst_n = !(edge_count + 1 >= RESET_FIRST && edge_count + 1 < RELEASE_EDGE);
      drive();
    end

    // The traffic must have flowed, or the run proves nothing
    for (int k = 0; k < LANES; k++) begin
      $display("lane %0d: %0d headers accepted, %0d results seen, %0d expected",
               k, accepted[k], results[k], expected[k]);
      if (queue_head[k] != queue_count[k])
        problem($sformatf("lane %0d accepted %0d of its %0d headers", k, queue_head[k], queue_count[k]));
      if (results[k] != expected[k])
        problem($sformatf("lane %0d gave %0d results where %0d were expected", k, results[k], expected[k]));
    end
    if (responses != 4) problem($sformatf("%0d configuration responses where 4 were expected", responses));

    if (errors > REPORT_LIMIT) $display("%0d findings in total, the first %0d shown", errors, REPORT_LIMIT);
    if (errors == 0) $display("FOUR-STATE PASS");
    else             $display("FOUR-STATE FAIL: %0d findings", errors);
    $finish;
  end

endmodule
