// ============================================================================
// ilm_expansion_lane.sv : binding push and result stages of one lane
// ============================================================================

module ilm_expansion_lane
  import pilica_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         lkp_valid,
  input  logic [1:0]   lkp_kind,
  input  logic [255:0] lkp_stack,
  input  logic [3:0]   lkp_depth,
  input  logic [3:0]   lkp_strip,
  input  logic [15:0]  lkp_next_hop,
  input  logic [31:0]  lkp_handle,
  input  logic [7:0]   lkp_flags,
  input  logic         lkp_bind_valid,
  input  logic [7:0]   lkp_bind_index,
  input  logic [7:0]   lkp_ttl,
  input  logic [2:0]   lkp_tc,

  output logic         res_valid,
  output logic [1:0]   res_kind,
  output logic [255:0] res_stack,
  output logic [3:0]   res_depth,
  output logic [3:0]   res_strip,
  output logic [15:0]  res_next_hop,
  output logic [31:0]  res_handle,
  output logic [7:0]   res_flags
);

  // ==========================================================================
  // Binding word layout
  // ==========================================================================

  localparam int LABELS       = MAX_BIND_LABELS;
  localparam int COUNT_BITS   = $clog2(LABELS + 1);
  localparam int HOP_LSB      = 20 * LABELS;
  localparam int TTL_PIPE_BIT = 20 * LABELS + 16;
  localparam int TC_PIPE_BIT  = 20 * LABELS + 17;
  localparam int CHECK_LSB    = 127 - BIND_CHECK_BITS;
  localparam int PARITY_BIT   = 127;
  localparam int LAST_COLUMN  = ecc_column(BIND_DATA_BITS - 1);

  localparam logic [19:0] IMPLICIT_NULL = 20'd3;

  // Window bits 223:96 carry the data field of a command
  localparam int TOP_LSB      = 224;
  localparam int DATA_MSB     = 223;
  localparam int DATA_LSB     = 96;
  localparam int COMMAND_LSB  = TOP_LSB;
  localparam int SELECTOR_MSB = COMMAND_LSB + CMD_OP_MSB;
  localparam int SELECTOR_LSB = COMMAND_LSB + CMD_TABLE_LSB;
  localparam int RESPOND_BIT  = COMMAND_LSB + CMD_RESPOND;

  // ==========================================================================
  // Command decode
  // ==========================================================================

  // The selector is the op and table fields of the command word
  function automatic logic table_write(
    input logic [1:0] kind,
    input logic [4:0] selector,
    input logic [2:0] target
  );
    return kind == KIND_RESPONSE
        && selector[2:0] == target
        && (selector[4:3] == CMD_WRITE || selector[4:3] == CMD_RAW_WRITE);
  endfunction

  function automatic logic table_read(
    input logic [1:0] kind,
    input logic [4:0] selector,
    input logic       respond,
    input logic [2:0] target
  );
    return kind == KIND_RESPONSE
        && selector[2:0] == target
        && selector[4:3] == CMD_READ
        && respond;
  endfunction

  // ==========================================================================
  // Stage 9: input register
  // ==========================================================================

  logic         clk_s9;
  logic         s9_valid;
  logic [1:0]   s9_kind;
  logic [255:0] s9_stack;
  logic [3:0]   s9_depth;
  logic [3:0]   s9_strip;
  logic [15:0]  s9_next_hop;
  logic [31:0]  s9_handle;
  logic [7:0]   s9_flags;
  logic         s9_bind_valid;
  logic [7:0]   s9_bind_index;
  logic [7:0]   s9_ttl;
  logic [2:0]   s9_tc;

  ilm_clock_gate u_gate_s9 (
    .clk     (clk),
    .enable  (lkp_valid),
    .scan_en (scan_en),
    .gclk    (clk_s9)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s9_valid <= 1'b0;
    end else begin
      s9_valid <= lkp_valid;
    end
  end

  always_ff @(posedge clk_s9) begin
    s9_kind       <= lkp_kind;
    s9_stack      <= lkp_stack;
    s9_depth      <= lkp_depth;
    s9_strip      <= lkp_strip;
    s9_next_hop   <= lkp_next_hop;
    s9_handle     <= lkp_handle;
    s9_flags      <= lkp_flags;
    s9_bind_valid <= lkp_bind_valid;
    s9_bind_index <= lkp_bind_index;
    s9_ttl        <= lkp_ttl;
    s9_tc         <= lkp_tc;
  end

  // ==========================================================================
  // Stage 10: binding address and slot summary
  // ==========================================================================

  logic         s9_push;
  logic         s9_bind_write;
  logic         s9_bind_read;
  logic [3:0]   s9_depth_next;
  logic [3:0]   s9_strip_next;
  logic [15:0]  s9_hop_next;
  logic [7:0]   s9_flags_next;

  logic         clk_s10;
  logic         s10_valid;
  logic         s10_ram_enable;
  logic         s10_ram_write;
  logic [7:0]   s10_ram_address;
  logic [1:0]   s10_kind;
  logic         s10_push;
  logic [255:0] s10_stack;
  logic [3:0]   s10_depth;
  logic [3:0]   s10_strip;
  logic [15:0]  s10_hop;
  logic [31:0]  s10_handle;
  logic [7:0]   s10_flags;

  assign s9_push       = s9_kind == KIND_FORWARD && s9_bind_valid;
  assign s9_bind_write = table_write(s9_kind, s9_stack[SELECTOR_MSB:SELECTOR_LSB], TABLE_BINDING);
  assign s9_bind_read  = table_read(s9_kind, s9_stack[SELECTOR_MSB:SELECTOR_LSB], s9_stack[RESPOND_BIT], TABLE_BINDING);

  // A push has no next hop until the binding entry is read, so the hop field
  // carries the working TTL and TC of the push until stage 13.
  always_comb begin
    s9_depth_next = s9_depth;
    s9_strip_next = 4'd0;
    s9_hop_next   = 16'd0;
    s9_flags_next = s9_flags;
    case (s9_kind)
      KIND_FORWARD: begin
        if (s9_bind_valid) begin
          s9_strip_next = s9_strip;
          s9_hop_next   = {5'd0, s9_ttl, s9_tc};
        end else begin
          s9_strip_next = s9_strip + s9_depth;
          s9_hop_next   = s9_next_hop;
        end
      end
      KIND_RESPONSE: begin
        s9_depth_next = 4'd15;
        if (s9_stack[COMMAND_LSB + CMD_OP_MSB -: 2] == CMD_BAD) begin
          s9_flags_next[3:0] = REASON_BAD_COMMAND;
        end
      end
      default: begin
      end
    endcase
  end

  ilm_clock_gate u_gate_s10 (
    .clk     (clk),
    .enable  (s9_valid),
    .scan_en (scan_en),
    .gclk    (clk_s10)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s10_valid      <= 1'b0;
      s10_ram_enable <= 1'b0;
    end else begin
      s10_valid      <= s9_valid;
      s10_ram_enable <= s9_valid && (s9_push || s9_bind_write || s9_bind_read);
    end
  end

  // The data field of the window doubles as the macro's write data
  always_ff @(posedge clk_s10) begin
    s10_ram_write   <= s9_bind_write;
    s10_ram_address <= s9_push ? s9_bind_index : s9_stack[COMMAND_LSB +: 8];
    s10_kind        <= s9_kind;
    s10_push        <= s9_push;
    s10_stack       <= s9_stack;
    s10_depth       <= s9_depth_next;
    s10_strip       <= s9_strip_next;
    s10_hop         <= s9_hop_next;
    s10_handle      <= s9_handle;
    s10_flags       <= s9_flags_next;
  end

  // ==========================================================================
  // Stage 11: binding macro
  // ==========================================================================

  logic [127:0] binding_read_data;

  logic         clk_s11;
  logic         s11_valid;
  logic [1:0]   s11_kind;
  logic         s11_push;
  logic [255:0] s11_stack;
  logic [3:0]   s11_depth;
  logic [3:0]   s11_strip;
  logic [15:0]  s11_hop;
  logic [31:0]  s11_handle;
  logic [7:0]   s11_flags;

  ilm_sram_256x128 u_binding (
    .clk        (clk),
    .enable     (s10_ram_enable),
    .write      (s10_ram_write),
    .address    (s10_ram_address),
    .write_data (s10_stack[DATA_MSB:DATA_LSB]),
    .read_data  (binding_read_data)
  );

  ilm_clock_gate u_gate_s11 (
    .clk     (clk),
    .enable  (s10_valid),
    .scan_en (scan_en),
    .gclk    (clk_s11)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s11_valid <= 1'b0;
    end else begin
      s11_valid <= s10_valid;
    end
  end

  always_ff @(posedge clk_s11) begin
    s11_kind   <= s10_kind;
    s11_push   <= s10_push;
    s11_stack  <= s10_stack;
    s11_depth  <= s10_depth;
    s11_strip  <= s10_strip;
    s11_hop    <= s10_hop;
    s11_handle <= s10_handle;
    s11_flags  <= s10_flags;
  end

  // ==========================================================================
  // Stage 12: read data
  // ==========================================================================

  logic         clk_s12;
  logic         s12_valid;
  logic [127:0] s12_word;
  logic [1:0]   s12_kind;
  logic         s12_push;
  logic [255:0] s12_stack;
  logic [3:0]   s12_depth;
  logic [3:0]   s12_strip;
  logic [15:0]  s12_hop;
  logic [31:0]  s12_handle;
  logic [7:0]   s12_flags;

  ilm_clock_gate u_gate_s12 (
    .clk     (clk),
    .enable  (s11_valid),
    .scan_en (scan_en),
    .gclk    (clk_s12)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s12_valid <= 1'b0;
    end else begin
      s12_valid <= s11_valid;
    end
  end

  always_ff @(posedge clk_s12) begin
    s12_word   <= binding_read_data;
    s12_kind   <= s11_kind;
    s12_push   <= s11_push;
    s12_stack  <= s11_stack;
    s12_depth  <= s11_depth;
    s12_strip  <= s11_strip;
    s12_hop    <= s11_hop;
    s12_handle <= s11_handle;
    s12_flags  <= s11_flags;
  end

  // ==========================================================================
  // Stage 13: corrected list and its length
  // ==========================================================================

  logic [BIND_DATA_BITS-1:0]  corrected;
  logic [BIND_CHECK_BITS-1:0] recomputed;
  logic [BIND_CHECK_BITS-1:0] syndrome;
  logic                       word_parity;
  logic [LABELS-1:0]          null_slot;
  logic [COUNT_BITS-1:0]      list_length;
  logic [255:0]               s12_stack_next;

  logic                       clk_s13;
  logic                       s13_valid;
  logic [BIND_DATA_BITS-1:0]  s13_list;
  logic [COUNT_BITS-1:0]      s13_length;
  logic [BIND_CHECK_BITS-1:0] s13_syndrome;
  logic                       s13_parity;
  logic [1:0]                 s13_kind;
  logic                       s13_push;
  logic [255:0]               s13_stack;
  logic [3:0]                 s13_depth;
  logic [3:0]                 s13_strip;
  logic [15:0]                s13_hop;
  logic [31:0]                s13_handle;
  logic [7:0]                 s13_flags;

  ilm_secded_decode #(
    .DATA_BITS  (BIND_DATA_BITS),
    .CHECK_BITS (BIND_CHECK_BITS)
  ) u_decode (
    .data         (s12_word[BIND_DATA_BITS-1:0]),
    .check        (s12_word[CHECK_LSB +: BIND_CHECK_BITS]),
    .parity       (s12_word[PARITY_BIT]),
    .corrected    (corrected),
    .single_error (),
    .double_error ()
  );

  // Syndrome and word parity, classified in stage 14 to keep the decode
  // stage short. Synthesis shares the check trees with the decoder.
  ilm_secded_encode #(
    .DATA_BITS  (BIND_DATA_BITS),
    .CHECK_BITS (BIND_CHECK_BITS)
  ) u_check (
    .data   (s12_word[BIND_DATA_BITS-1:0]),
    .check  (recomputed),
    .parity ()
  );

  assign syndrome    = s12_word[CHECK_LSB +: BIND_CHECK_BITS] ^ recomputed;
  assign word_parity = ^{s12_word[PARITY_BIT -: BIND_CHECK_BITS + 1], s12_word[BIND_DATA_BITS-1:0]};

  // Implicit null in the corrected list
  // A corrected label is 3 when the stored label is 3 and no bit of the slot
  // is corrected, or when it differs from 3 in exactly the corrected bit.
  // Testing this on the stored label keeps the compare off the syndrome path.
  for (genvar slot = 0; slot < LABELS; slot++) begin : g_null
    logic [19:0]                difference;
    logic [19:0]                column_match;
    logic [BIND_CHECK_BITS-1:0] near_column;
    logic                       exact;
    logic                       near;

    assign difference = s12_word[20 * slot +: 20] ^ IMPLICIT_NULL;
    assign exact      = difference == 20'd0;
    assign near       = !exact && (difference & (difference - 20'd1)) == 20'd0;

    for (genvar position = 0; position < 20; position++) begin : g_match
      assign column_match[position] = syndrome == BIND_CHECK_BITS'(ecc_column(20 * slot + position));
    end

    // Column of the single differing bit
    for (genvar j = 0; j < BIND_CHECK_BITS; j++) begin : g_column
      logic [19:0] mask;
      for (genvar position = 0; position < 20; position++) begin : g_mask
        assign mask[position] = ecc_column(20 * slot + position)[j];
      end
      assign near_column[j] = |(difference & mask);
    end

    assign null_slot[slot] = (exact && !(word_parity && |column_match))
                          || (near && word_parity && syndrome == near_column);
  end

  // List ends at the first implicit null
  always_comb begin
    list_length = COUNT_BITS'(LABELS);
    for (int slot = LABELS - 1; slot >= 0; slot--) begin
      if (null_slot[slot]) begin
        list_length = COUNT_BITS'(slot);
      end
    end
  end

  // A binding read returns the raw stored word
  always_comb begin
    s12_stack_next = s12_stack;
    if (table_read(s12_kind, s12_stack[SELECTOR_MSB:SELECTOR_LSB], s12_stack[RESPOND_BIT], TABLE_BINDING)) begin
      s12_stack_next[DATA_MSB:DATA_LSB] = s12_word;
    end
  end

  ilm_clock_gate u_gate_s13 (
    .clk     (clk),
    .enable  (s12_valid),
    .scan_en (scan_en),
    .gclk    (clk_s13)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s13_valid <= 1'b0;
    end else begin
      s13_valid <= s12_valid;
    end
  end

  always_ff @(posedge clk_s13) begin
    s13_list     <= corrected;
    s13_length   <= list_length;
    s13_syndrome <= syndrome;
    s13_parity   <= word_parity;
    s13_kind     <= s12_kind;
    s13_push     <= s12_push;
    s13_stack    <= s12_stack_next;
    s13_depth    <= s12_depth;
    s13_strip    <= s12_strip;
    s13_hop      <= s12_hop;
    s13_handle   <= s12_handle;
    s13_flags    <= s12_flags;
  end

  // ==========================================================================
  // Stage 14: merged window and strip count
  // ==========================================================================

  logic [255:0]          remainder;
  logic [255:0]          merged;
  logic [3:0]            length_wide;
  logic [3:0]            merged_depth;
  logic [3:0]            kept;
  logic [LABELS-1:0]     pushed;
  logic                  syndrome_power;
  logic                  single_error;
  logic                  double_error;
  logic [1:0]            s13_kind_next;
  logic [255:0]          s13_stack_next;
  logic [3:0]            s13_depth_next;
  logic [3:0]            s13_strip_next;
  logic [15:0]           s13_hop_next;
  logic [7:0]            s13_flags_next;

  logic                  clk_s14;
  logic                  s14_valid;
  logic [LABELS-1:0]     s14_pushed;
  logic                  s14_exposed;
  logic                  s14_ttl_pipe;
  logic                  s14_tc_pipe;
  logic [7:0]            s14_ttl;
  logic [2:0]            s14_tc;
  logic [1:0]            s14_kind;
  logic [255:0]          s14_stack;
  logic [3:0]            s14_depth;
  logic [3:0]            s14_strip;
  logic [15:0]           s14_next_hop;
  logic [31:0]           s14_handle;
  logic [7:0]            s14_flags;

  // ECC outcome of the stored word
  // Data columns are every non-power of two from 3 up to the last column, so
  // a syndrome up to that column is zero, a check bit or a data bit.
  assign syndrome_power = (s13_syndrome & (s13_syndrome - 1'b1)) == '0;
  assign single_error   = s13_parity && (syndrome_power || 32'(s13_syndrome) <= LAST_COLUMN);
  assign double_error   = s13_parity ? !single_error : s13_syndrome != '0;

  // Pushed labels on top of the remainder, cut at eight entries
  always_comb begin
    length_wide  = 4'(s13_length);
    remainder    = s13_stack & ~({256{1'b1}} >> (32 * s13_depth));
    merged       = remainder >> (32 * length_wide);
    merged_depth = (length_wide + s13_depth > 4'd8) ? 4'd8 : length_wide + s13_depth;
    kept         = (s13_depth > 4'd8 - length_wide) ? 4'd8 - length_wide : s13_depth;
    for (int slot = 0; slot < LABELS; slot++) begin
      pushed[slot] = COUNT_BITS'(slot) < s13_length;
      if (pushed[slot]) begin
        merged[TOP_LSB - 32 * slot + 12 +: 20] = s13_list[20 * slot +: 20];
        merged[TOP_LSB - 32 * slot + 8]        = COUNT_BITS'(slot + 1) == s13_length && s13_depth == 4'd0;
      end
    end
  end

  always_comb begin
    s13_kind_next  = s13_kind;
    s13_stack_next = s13_stack;
    s13_depth_next = s13_depth;
    s13_strip_next = s13_strip;
    s13_hop_next   = s13_hop;
    s13_flags_next = s13_flags;
    if (s13_push && double_error) begin
      s13_kind_next                   = KIND_DROP;
      s13_strip_next                  = 4'd0;
      s13_hop_next                    = 16'd0;
      s13_flags_next[FLAG_ECC_DOUBLE] = 1'b1;
      s13_flags_next[3:0]             = REASON_ECC_DOUBLE;
    end else if (s13_push) begin
      s13_stack_next                  = merged;
      s13_depth_next                  = merged_depth;
      s13_strip_next                  = s13_strip + kept;
      s13_hop_next                    = s13_list[HOP_LSB +: 16];
      s13_flags_next[FLAG_ECC_SINGLE] = s13_flags[FLAG_ECC_SINGLE] || single_error;
    end else if (table_read(s13_kind, s13_stack[SELECTOR_MSB:SELECTOR_LSB], s13_stack[RESPOND_BIT], TABLE_BINDING)) begin
      s13_flags_next[FLAG_ECC_SINGLE] = single_error;
      s13_flags_next[FLAG_ECC_DOUBLE] = double_error;
    end
  end

  ilm_clock_gate u_gate_s14 (
    .clk     (clk),
    .enable  (s13_valid),
    .scan_en (scan_en),
    .gclk    (clk_s14)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s14_valid <= 1'b0;
    end else begin
      s14_valid <= s13_valid;
    end
  end

  always_ff @(posedge clk_s14) begin
    s14_pushed   <= (s13_push && !double_error) ? pushed : '0;
    // An empty list pops the binding label and forwards the remainder, whose
    // entry 0 then takes the TTL and TC as after any pop
    s14_exposed  <= s13_push && !double_error && s13_length == '0 && s13_depth != 4'd0;
    s14_ttl_pipe <= s13_list[TTL_PIPE_BIT];
    s14_tc_pipe  <= s13_list[TC_PIPE_BIT];
    s14_ttl      <= s13_hop[10:3] - 8'd1;
    s14_tc       <= s13_hop[2:0];
    s14_kind     <= s13_kind_next;
    s14_stack    <= s13_stack_next;
    s14_depth    <= s13_depth_next;
    s14_strip    <= s13_strip_next;
    s14_next_hop <= s13_hop_next;
    s14_handle   <= s13_handle;
    s14_flags    <= s13_flags_next;
  end

  // ==========================================================================
  // Stage 15: TTL and TC, mode register and result
  // ==========================================================================

  logic         mode_write;
  logic         mode_read;
  logic         respond;
  logic [7:0]   mode_ttl;
  logic [2:0]   mode_tc;
  logic [7:0]   pushed_ttl;
  logic [2:0]   pushed_tc;
  logic [255:0] s14_stack_next;
  logic         clk_s15;

  assign mode_write = table_write(s14_kind, s14_stack[SELECTOR_MSB:SELECTOR_LSB], TABLE_MODE);
  assign mode_read  = table_read(s14_kind, s14_stack[SELECTOR_MSB:SELECTOR_LSB], s14_stack[RESPOND_BIT], TABLE_MODE);
  assign respond    = s14_kind != KIND_RESPONSE || s14_stack[RESPOND_BIT];
  assign pushed_ttl = s14_ttl_pipe ? mode_ttl : s14_ttl;
  assign pushed_tc  = s14_tc_pipe ? mode_tc : s14_tc;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mode_ttl <= 8'd255;
      mode_tc  <= 3'd0;
    end else if (s14_valid && mode_write) begin
      mode_ttl <= s14_stack[DATA_LSB +: 8];
      mode_tc  <= s14_stack[DATA_LSB + 8 +: 3];
    end
  end

  always_comb begin
    s14_stack_next = s14_stack;
    for (int slot = 0; slot < LABELS; slot++) begin
      if (s14_pushed[slot]) begin
        s14_stack_next[TOP_LSB - 32 * slot + 9 +: 3] = pushed_tc;
        s14_stack_next[TOP_LSB - 32 * slot +: 8]     = pushed_ttl;
      end
    end
    // Entry 0 of the remainder below an empty list: W - 1 and C in the
    // uniform models, its own TTL and TC in the pipe models
    if (s14_exposed && !s14_tc_pipe) begin
      s14_stack_next[TOP_LSB + 9 +: 3] = s14_tc;
    end
    if (s14_exposed && !s14_ttl_pipe) begin
      s14_stack_next[TOP_LSB +: 8] = s14_ttl;
    end
    if (mode_read) begin
      s14_stack_next[DATA_MSB:DATA_LSB] = {117'd0, mode_tc, mode_ttl};
    end
  end

  ilm_clock_gate u_gate_s15 (
    .clk     (clk),
    .enable  (s14_valid),
    .scan_en (scan_en),
    .gclk    (clk_s15)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= s14_valid && respond;
    end
  end

  always_ff @(posedge clk_s15) begin
    res_kind     <= s14_kind;
    res_stack    <= s14_stack_next;
    res_depth    <= s14_depth;
    res_strip    <= s14_strip;
    res_next_hop <= s14_next_hop;
    res_handle   <= s14_handle;
    res_flags    <= s14_flags;
  end

endmodule
