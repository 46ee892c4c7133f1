// ============================================================================
// pilica_ilm_tb.sv : self-checking top-level testbench of Pilica-ILM
// ============================================================================

module pilica_ilm_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES          = 4;
  localparam int MAX_LINES      = 1 << 15;
  localparam int STIM_BITS      = 297 * 4;
  localparam int EXPECT_BITS    = 330 * 4;
  localparam int STIM_LANE      = 74 * 4;
  localparam int EXPECT_LANE    = 82 * 4;
  localparam int LATENCY_LIMIT  = 17;
  localparam int WATCHDOG_SLACK = 200;
  localparam int REPORT_LIMIT   = 12;
  localparam int HISTORY        = 8;

  // Line headers: 0 or 1 is rst_n, F ends the case, E marks a line the file
  // did not fill (the memories are preset with it before loading)
  localparam logic [3:0] DIGIT_END     = 4'hF;
  localparam logic [3:0] DIGIT_MISSING = 4'hE;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;

  logic [3:0]   hdr_valid;
  logic [255:0] hdr_stack      [LANES];
  logic [3:0]   hdr_depth      [LANES];
  logic [31:0]  hdr_handle     [LANES];
  wire  [3:0]   hdr_ready;

  wire  [3:0]   res_valid;
  wire  [1:0]   res_kind       [LANES];
  wire  [255:0] res_stack      [LANES];
  wire  [3:0]   res_depth      [LANES];
  wire  [3:0]   res_strip      [LANES];
  wire  [15:0]  res_next_hop   [LANES];
  wire  [31:0]  res_handle     [LANES];
  wire  [7:0]   res_flags      [LANES];

  logic         desc_in_valid;
  logic [511:0] desc_in_data;
  wire          desc_out_valid;
  wire  [511:0] desc_out_data;

  wire  [33:0]  scan_out;

  pilica_ilm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (34'd0),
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
  // Case data and bookkeeping
  // ==========================================================================

  logic [STIM_BITS-1:0]   stim     [MAX_LINES];
  logic [EXPECT_BITS-1:0] expected [MAX_LINES];

  string  case_name;
  real    period_ns;
  int     end_line;
  int     errors;
  int     first_reset;

  // Headers by handle, kept until their result is seen
  int     accept_edge    [bit [31:0]];
  int     accept_lane    [bit [31:0]];
  bit     accept_command [bit [31:0]];

  int     results_seen     [LANES];
  int     results_expected [LANES];
  int     results_matched;
  int     latency_max;

  int     window_run;
  int     window_longest;
  int     window_headers;
  int     window_headers_longest;

  int     config_packets;
  int     slots_lost [LANES];

  // Lanes whose result payload may change with res_valid low in a cycle
  logic [LANES-1:0] hold_exempt [MAX_LINES];

  logic         desc_valid_history [HISTORY];
  logic [511:0] desc_data_history  [HISTORY];
  logic [511:0] desc_data_last;

  logic [1:0]   last_kind     [LANES];
  logic [255:0] last_stack    [LANES];
  logic [3:0]   last_depth    [LANES];
  logic [3:0]   last_strip    [LANES];
  logic [15:0]  last_next_hop [LANES];
  logic [31:0]  last_handle   [LANES];
  logic [7:0]   last_flags    [LANES];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic mismatch(input int line, input int lane, input string field,
                          input logic [511:0] want, input logic [511:0] seen);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      if (lane < 0)
        $display("MISMATCH cycle %0d %s expected %0h seen %0h", line, field, want, seen);
      else
        $display("MISMATCH cycle %0d lane %0d %s expected %0h seen %0h", line, lane, field, want, seen);
    end
  endtask

  task automatic problem(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) $display("ERROR %s", text);
  endtask

  // Outputs are judged only once the first reset has reached every register
  function automatic bit settled(input int line);
    return first_reset >= 0 && line >= first_reset + 6;
  endfunction

  // ==========================================================================
  // Outputs sampled at edge "line"
  // ==========================================================================

  task automatic observe(input int line);
    logic [EXPECT_BITS-1:0] entry;
    logic [EXPECT_LANE-1:0] lane_entry;
    logic [3:0]             mask;
    logic [3:0]             ready;
    int                     age;

    entry = expected[line];
    mask  = entry[EXPECT_BITS-1 -: 4];
    ready = entry[EXPECT_BITS-5 -: 4];
    if (mask > 4'd3) problem($sformatf("expect.hex line %0d has check mask %0h", line, mask));

    // Ready
    if (mask[0]) begin
      for (int k = 0; k < LANES; k++)
        if (hdr_ready[k] !== ready[k]) mismatch(line, k, "ready", 512'(ready[k]), 512'(hdr_ready[k]));
    end

    // Results
    if (mask[1]) begin
      for (int k = 0; k < LANES; k++) begin
        lane_entry = entry[EXPECT_BITS-9-EXPECT_LANE*k -: EXPECT_LANE];
        if (lane_entry[327:324] > 4'd1)
          problem($sformatf("expect.hex line %0d lane %0d has valid digit %0h", line, k, lane_entry[327:324]));
        if (lane_entry[324]) results_expected[k]++;

        if (res_valid[k] !== lane_entry[324]) begin
          mismatch(line, k, "valid", 512'(lane_entry[324]), 512'(res_valid[k]));
        end else if (res_valid[k]) begin
          if ({2'b00, res_kind[k]} !== lane_entry[323:320])
            mismatch(line, k, "kind", 512'(lane_entry[323:320]), 512'(res_kind[k]));
          if (res_depth[k] !== lane_entry[319:316])
            mismatch(line, k, "depth", 512'(lane_entry[319:316]), 512'(res_depth[k]));
          if (res_strip[k] !== lane_entry[315:312])
            mismatch(line, k, "strip", 512'(lane_entry[315:312]), 512'(res_strip[k]));
          if (res_next_hop[k] !== lane_entry[311:296])
            mismatch(line, k, "next_hop", 512'(lane_entry[311:296]), 512'(res_next_hop[k]));
          if (res_flags[k] !== lane_entry[295:288])
            mismatch(line, k, "flags", 512'(lane_entry[295:288]), 512'(res_flags[k]));
          if (res_handle[k] !== lane_entry[287:256])
            mismatch(line, k, "handle", 512'(lane_entry[287:256]), 512'(res_handle[k]));
          if (res_stack[k] !== lane_entry[255:0])
            mismatch(line, k, "stack", 512'(lane_entry[255:0]), 512'(res_stack[k]));
        end

        if (res_valid[k]) begin
          results_seen[k]++;
          if (!accept_edge.exists(res_handle[k])) begin
            problem($sformatf("cycle %0d lane %0d result handle %h matches no outstanding header",
                              line, k, res_handle[k]));
          end else begin
            age = line - accept_edge[res_handle[k]];
            if (!accept_command[res_handle[k]] && accept_lane[res_handle[k]] != k)
              problem($sformatf("cycle %0d lane %0d result handle %h was accepted on lane %0d",
                                line, k, res_handle[k], accept_lane[res_handle[k]]));
            if (age > latency_max) latency_max = age;
            results_matched++;
            accept_edge.delete(res_handle[k]);
            accept_lane.delete(res_handle[k]);
            accept_command.delete(res_handle[k]);
          end
        end

        // The payload registers load only when a valid slot enters them
        if (!res_valid[k] && !hold_exempt[line][k] && settled(line - 1)) begin
          if (res_kind[k]     !== last_kind[k])     mismatch(line, k, "held kind",     512'(last_kind[k]),     512'(res_kind[k]));
          if (res_depth[k]    !== last_depth[k])    mismatch(line, k, "held depth",    512'(last_depth[k]),    512'(res_depth[k]));
          if (res_strip[k]    !== last_strip[k])    mismatch(line, k, "held strip",    512'(last_strip[k]),    512'(res_strip[k]));
          if (res_next_hop[k] !== last_next_hop[k]) mismatch(line, k, "held next_hop", 512'(last_next_hop[k]), 512'(res_next_hop[k]));
          if (res_flags[k]    !== last_flags[k])    mismatch(line, k, "held flags",    512'(last_flags[k]),    512'(res_flags[k]));
          if (res_handle[k]   !== last_handle[k])   mismatch(line, k, "held handle",   512'(last_handle[k]),   512'(res_handle[k]));
          if (res_stack[k]    !== last_stack[k])    mismatch(line, k, "held stack",    512'(last_stack[k]),    512'(res_stack[k]));
        end
      end
    end

    for (int k = 0; k < LANES; k++) begin
      last_kind[k]     = res_kind[k];
      last_stack[k]    = res_stack[k];
      last_depth[k]    = res_depth[k];
      last_strip[k]    = res_strip[k];
      last_next_hop[k] = res_next_hop[k];
      last_handle[k]   = res_handle[k];
      last_flags[k]    = res_flags[k];
    end

    // Slots lost to configuration
    if (settled(line) && hdr_ready[0]) begin
      for (int k = 1; k < LANES; k++)
        if (!hdr_ready[k]) slots_lost[k]++;
    end

    // Descriptor bus, checked in reset too
    if (line >= 4) begin
      if (desc_out_valid !== desc_valid_history[(line - 4) % HISTORY]) begin
        mismatch(line, -1, "desc_out_valid", 512'(desc_valid_history[(line - 4) % HISTORY]), 512'(desc_out_valid));
      end else if (desc_out_valid) begin
        if (desc_out_data !== desc_data_history[(line - 4) % HISTORY])
          mismatch(line, -1, "desc_out_data", desc_data_history[(line - 4) % HISTORY], desc_out_data);
      end else if (line >= 5 && desc_out_data !== desc_data_last) begin
        mismatch(line, -1, "held desc_out_data", desc_data_last, desc_out_data);
      end
    end
    desc_data_last = desc_out_data;
  endtask

  // ==========================================================================
  // Inputs sampled at edge "line"
  // ==========================================================================

  task automatic apply(input int line);
    logic [STIM_BITS-1:0] entry;
    logic [STIM_LANE-1:0] lane_entry;
    logic [3:0]           head;
    logic [3:0]           accepted;

    entry = stim[line];
    head  = entry[STIM_BITS-1 -: 4];
    if (head > 4'd1) problem($sformatf("stim.hex line %0d starts with %0h", line, head));
    rst_n = head[0];

    for (int k = 0; k < LANES; k++) begin
      lane_entry = entry[STIM_BITS-5-STIM_LANE*k -: STIM_LANE];
      if (lane_entry[295:292] > 4'd1)
        problem($sformatf("stim.hex line %0d lane %0d has valid digit %0h", line, k, lane_entry[295:292]));
      hdr_valid[k]  = lane_entry[292];
      hdr_depth[k]  = lane_entry[291:288];
      hdr_handle[k] = lane_entry[287:256];
      hdr_stack[k]  = lane_entry[255:0];
    end

    desc_in_valid = 1'($urandom);
    for (int w = 0; w < 16; w++) desc_in_data[32*w +: 32] = $urandom;
    desc_valid_history[line % HISTORY] = desc_in_valid;
    desc_data_history[line % HISTORY]  = desc_in_data;

    // Reset bookkeeping
    if (!rst_n) begin
      if (first_reset < 0) first_reset = line;
      for (int d = 4; d <= 7; d++)
        if (line + d < MAX_LINES) hold_exempt[line + d] = '1;
    end

    // Handshake; ready is a register output, so its present value is the one
    // sampled at this edge
    accepted = hdr_valid & hdr_ready;
    for (int k = 0; k < LANES; k++) begin
      if (accepted[k]) begin
        accept_edge[hdr_handle[k]]    = line;
        accept_lane[hdr_handle[k]]    = k;
        accept_command[hdr_handle[k]] = (k == 0 && hdr_depth[k] == 4'd15);
      end
    end

    if (settled(line)) begin
      // Command slots: lane 0 at once, lanes 1 to 3 one cycle later
      if (accepted[0] && hdr_depth[0] == 4'd15) begin
        if (line + 1 < end_line) config_packets++;
        if (line + 16 < MAX_LINES) hold_exempt[line + 16][0] = 1'b1;
        if (line + 17 < MAX_LINES) hold_exempt[line + 17][3:1] = '1;
      end

      // Full-rate window
      if (accepted == 4'hF) begin
        window_run++;
        window_headers += 4;
      end else begin
        window_run     = 0;
        window_headers = 0;
      end
      if (window_run > window_longest) begin
        window_longest         = window_run;
        window_headers_longest = window_headers;
      end
    end
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic conclude();
    real throughput;
    real lost_per_packet;

    for (int k = 0; k < LANES; k++) begin
      if (results_seen[k] != results_expected[k])
        problem($sformatf("lane %0d gave %0d results where %0d were expected",
                          k, results_seen[k], results_expected[k]));
    end
    $display("results seen per lane %0d %0d %0d %0d, matched by handle %0d",
             results_seen[0], results_seen[1], results_seen[2], results_seen[3], results_matched);

    if (case_name == "workload") begin
      throughput = window_longest > 0 ? real'(window_headers_longest) / real'(window_longest) : 0.0;
      $display("FIGURE headers_per_cycle %.2f", throughput);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("full-rate window of %0d cycles", window_longest);
      if (results_matched == 0) problem("no result could be matched to a header");
      if (latency_max > LATENCY_LIMIT) problem($sformatf("latency %0d exceeds %0d cycles", latency_max, LATENCY_LIMIT));
      if (throughput < 4.0) problem($sformatf("throughput %.2f is below 4.00 headers per cycle", throughput));
    end

    if (case_name == "config_lanes") begin
      lost_per_packet = config_packets > 0
                      ? real'(slots_lost[1] + slots_lost[2] + slots_lost[3]) / real'(3 * config_packets)
                      : 0.0;
      $display("FIGURE config_slots_lost %.2f", lost_per_packet);
      $display("configuration packets %0d, slots lost on lanes 1 to 3: %0d %0d %0d",
               config_packets, slots_lost[1], slots_lost[2], slots_lost[3]);
      if (config_packets == 0) problem("no configuration packet was accepted");
      for (int k = 1; k < LANES; k++)
        if (slots_lost[k] != config_packets)
          problem($sformatf("lane %0d lost %0d slots for %0d configuration packets", k, slots_lost[k], config_packets));
    end

    $display("FIGURE cycles %0d", end_line);
    if (errors > REPORT_LIMIT) $display("%0d errors in total, the first %0d shown", errors, REPORT_LIMIT);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL case %s: %0d errors", case_name, errors);
    $finish;
  endtask

  // ==========================================================================
  // Case loading
  // ==========================================================================

  function automatic bit load_case();
    int stim_lines;
    int expect_lines;

    if (!$value$plusargs("test=%s", case_name)) begin
      $display("BENCH FAIL no case given, run with +test=<case>");
      return 0;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;

    for (int i = 0; i < MAX_LINES; i++) begin
      stim[i]        = {DIGIT_MISSING, {(STIM_BITS - 4){1'b0}}};
      expected[i]    = {DIGIT_MISSING, {(EXPECT_BITS - 4){1'b0}}};
      hold_exempt[i] = '0;
    end
    $readmemh({"tests/cases/", case_name, "/stim.hex"}, stim);
    $readmemh({"tests/cases/", case_name, "/expect.hex"}, expected);

    stim_lines = MAX_LINES;
    for (int i = 0; i < MAX_LINES; i++)
      if (stim[i][STIM_BITS-1 -: 4] == DIGIT_MISSING) begin
        stim_lines = i;
        break;
      end
    expect_lines = MAX_LINES;
    for (int i = 0; i < MAX_LINES; i++)
      if (expected[i][EXPECT_BITS-1 -: 4] == DIGIT_MISSING) begin
        expect_lines = i;
        break;
      end
    end_line = stim_lines;
    for (int i = 0; i < stim_lines; i++)
      if (stim[i][STIM_BITS-1 -: 4] == DIGIT_END) begin
        end_line = i;
        break;
      end

    if (stim_lines == 0) begin
      $display("BENCH FAIL tests/cases/%s/stim.hex is missing or empty", case_name);
      return 0;
    end
    if (stim_lines >= MAX_LINES || expect_lines >= MAX_LINES) begin
      $display("BENCH FAIL case %s is longer than the %0d lines the bench holds", case_name, MAX_LINES - 1);
      return 0;
    end
    if (expect_lines != stim_lines) begin
      $display("BENCH FAIL expect.hex has %0d lines and stim.hex %0d", expect_lines, stim_lines);
      return 0;
    end
    if (end_line == 0) begin
      $display("BENCH FAIL case %s has no cycle before its end mark", case_name);
      return 0;
    end
    return 1;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    clk            = 1'b0;
    rst_n          = 1'b0;
    hdr_valid      = '0;
    desc_in_valid  = 1'b0;
    desc_in_data   = '0;
    desc_data_last = '0;
    errors         = 0;
    first_reset    = -1;
    results_matched        = 0;
    latency_max            = 0;
    window_run             = 0;
    window_longest         = 0;
    window_headers         = 0;
    window_headers_longest = 0;
    config_packets         = 0;
    for (int k = 0; k < LANES; k++) begin
      hdr_stack[k]        = '0;
      hdr_depth[k]        = '0;
      hdr_handle[k]       = '0;
      results_seen[k]     = 0;
      results_expected[k] = 0;
      slots_lost[k]       = 0;
    end

    if (!load_case()) begin
      $finish;
    end else begin
      $display("case %s: %0d cycles at %.3f ns", case_name, end_line, period_ns);

      // Clock and watchdog
      fork
        forever begin
          #(period_ns / 2.0) clk = 1'b1;
          #(period_ns / 2.0) clk = 1'b0;
        end
        begin
          #(real'(end_line + WATCHDOG_SLACK) * period_ns);
          $display("BENCH FAIL watchdog: case %s not finished after %0d cycles", case_name, end_line + WATCHDOG_SLACK);
          $finish;
        end
      join_none

      // Line i is compared and driven between edges i-1 and i
      for (int line = 0; line < end_line; line++) begin
        if (line > 0) @(negedge clk);
        observe(line);
        apply(line);
      end

      conclude();
    end
  end

endmodule
