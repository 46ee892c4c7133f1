// ============================================================================
// pilica_pkg.sv : Pilica-ILM constants and field codes
// ============================================================================

package pilica_pkg;

  // ==========================================================================
  // Sizing
  // ==========================================================================

  localparam int MAX_BIND_LABELS = 3;
  localparam int BIND_DATA_BITS  = 20 * MAX_BIND_LABELS + 18;

  localparam int NODE_DATA_BITS  = 57;
  localparam int ADJ_DATA_BITS   = 26;

  localparam int NODE_CHECK_BITS = 6;
  localparam int ADJ_CHECK_BITS  = 5;
  localparam int BIND_CHECK_BITS = 7;

  localparam int SLICE_SCAN_CHAINS     = 4;
  localparam int EXPANSION_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS       = 6;
  localparam int ALL_SCAN_CHAINS       = TOP_SCAN_CHAINS + 4 * SLICE_SCAN_CHAINS + EXPANSION_SCAN_CHAINS;

  // ==========================================================================
  // Result kinds
  // ==========================================================================

  localparam logic [1:0] KIND_FORWARD  = 2'd0;
  localparam logic [1:0] KIND_PUNT     = 2'd1;
  localparam logic [1:0] KIND_DROP     = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  // ==========================================================================
  // Reason codes
  // ==========================================================================

  localparam logic [3:0] REASON_NONE           = 4'd0;
  localparam logic [3:0] REASON_DEPTH_ZERO     = 4'd1;
  localparam logic [3:0] REASON_DEPTH_BAD      = 4'd2;
  localparam logic [3:0] REASON_DEPTH_RESERVED = 4'd3;
  localparam logic [3:0] REASON_RESERVED_LABEL = 4'd4;
  localparam logic [3:0] REASON_UNKNOWN_LABEL  = 4'd5;
  localparam logic [3:0] REASON_TTL_EXPIRED    = 4'd6;
  localparam logic [3:0] REASON_SECOND_LOCAL   = 4'd7;
  localparam logic [3:0] REASON_NO_ENTRY       = 4'd8;
  localparam logic [3:0] REASON_BAD_ENTRY      = 4'd9;
  localparam logic [3:0] REASON_ECC_DOUBLE     = 4'd10;
  localparam logic [3:0] REASON_BAD_COMMAND    = 4'd12;

  // ==========================================================================
  // Flag bits
  // ==========================================================================

  localparam int FLAG_ECC_SINGLE  = 7;
  localparam int FLAG_ECC_DOUBLE  = 6;
  localparam int FLAG_END_OF_STACK = 5;

  // ==========================================================================
  // Entry operations
  // ==========================================================================

  localparam logic [1:0] OP_SWAP     = 2'd0;
  localparam logic [1:0] OP_POP      = 2'd1;
  localparam logic [1:0] OP_LOCAL    = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // ==========================================================================
  // Command word
  // ==========================================================================

  localparam logic [1:0] CMD_WRITE     = 2'd0;
  localparam logic [1:0] CMD_RAW_WRITE = 2'd1;
  localparam logic [1:0] CMD_READ      = 2'd2;
  localparam logic [1:0] CMD_BAD       = 2'd3;

  localparam logic [2:0] TABLE_NODE      = 3'd0;
  localparam logic [2:0] TABLE_ADJACENCY = 3'd1;
  localparam logic [2:0] TABLE_BINDING   = 3'd2;
  localparam logic [2:0] TABLE_RANGE     = 3'd3;
  localparam logic [2:0] TABLE_MODE      = 3'd4;

  localparam int CMD_OP_MSB      = 31;
  localparam int CMD_OP_LSB      = 30;
  localparam int CMD_TABLE_MSB   = 29;
  localparam int CMD_TABLE_LSB   = 27;
  localparam int CMD_LANE_MSB    = 26;
  localparam int CMD_LANE_LSB    = 25;
  localparam int CMD_COPY        = 24;
  localparam int CMD_RESPOND     = 23;
  localparam int CMD_INDEX_MSB   = 8;
  localparam int CMD_INDEX_LSB   = 0;

  // ==========================================================================
  // SEC-DED columns
  // ==========================================================================

  // Column of data bit i: the i-th integer from 3 upward that is not a power of two
  function automatic int unsigned ecc_column(input int unsigned bit_index);
    int unsigned value;
    value = bit_index + 3;
    for (int unsigned power = 4; power <= 128; power = power * 2) begin
      if (power <= value) begin
        value++;
      end
    end
    return value;
  endfunction

endpackage
