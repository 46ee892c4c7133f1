// ============================================================================
// scan_shift_tb.sv : gate-level shift through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  CHAINS       = `SCAN_CHAINS;
  localparam real PERIOD_NS    = 10.0;
  localparam int  MAX_CYCLES   = 4096;
  localparam int  REPORT_LIMIT = 4;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  // ==========================================================================
  // Chain table and pattern
  // ==========================================================================

  // One line per chain: length in four hex digits, then 1 when it inverts
  logic [19:0] chain_table [CHAINS];
  int          length      [CHAINS];
  logic        invert      [CHAINS];
  logic        pattern     [CHAINS][MAX_CYCLES];
  int          checked     [CHAINS];
  int          wrong       [CHAINS];

  string       table_file;
  int          cycles;
  int          seed;
  int          errors;
  logic        expected;

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    clk     = 1'b0;
    scan_en = 1'b1;
    errors  = 0;

    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "no +chains=FILE given");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles=N given");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (cycles >= MAX_CYCLES) $fatal(1, "%0d cycles exceed %0d", cycles, MAX_CYCLES);
    for (int i = 0; i < CHAINS; i++) chain_table[i] = 'x;
    $readmemh(table_file, chain_table);
    for (int i = 0; i < CHAINS; i++) begin
      if ($isunknown(chain_table[i])) $fatal(1, "%s has no line for chain %0d", table_file, i);
      length[i]  = chain_table[i][19:4];
      invert[i]  = chain_table[i][0];
      checked[i] = 0;
      wrong[i]   = 0;
    end

    $display("shift: %0d chains, %0d cycles of %.1f ns, seed %0d", CHAINS, cycles, PERIOD_NS, seed);
    void'($urandom(seed));
    for (int i = 0; i < CHAINS; i++)
      for (int t = 1; t <= cycles; t++) pattern[i][t] = 1'($urandom);

    // The clock starts low, so every clock gate's latch opens on scan_en
    // before the first edge
    for (int i = 0; i < CHAINS; i++) scan_in[i] = pattern[i][1];
    fork
      forever begin
        #(PERIOD_NS / 2.0) clk = 1'b1;
        #(PERIOD_NS / 2.0) clk = 1'b0;
      end
    join_none

    // Bit t enters at edge t and leaves a chain of length L after edge t + L - 1
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (edge_count - length[i] + 1 >= 1) begin
          expected = pattern[i][edge_count - length[i] + 1] ^ invert[i];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            wrong[i]++;
            errors++;
            if (wrong[i] <= REPORT_LIMIT)
              $display("MISMATCH chain %0d edge %0d bit %0d: scan_out %b, expected %b",
                       i, edge_count, edge_count - length[i] + 1, scan_out[i], expected);
          end
        end
        if (edge_count < cycles) scan_in[i] = pattern[i][edge_count + 1];
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d: %4d flops, %s, %4d bits checked, %0d wrong",
               i, length[i], invert[i] ? "inverting" : "true     ", checked[i], wrong[i]);
      if (checked[i] <= length[i]) begin
        errors++;
        $display("ERROR chain %0d: %0d bits checked is not more than its length", i, checked[i]);
      end
    end
    if (errors == 0) $display("SCAN-SHIFT PASS");
    else             $display("SCAN-SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
