// ============================================================================
// ilm_slice.sv : lane lookup slice, pipeline stages 2 to 8
// ============================================================================

module ilm_slice
  import pilica_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  // Chains are stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic                         hdr_valid,
  input  logic                         hdr_command,
  input  logic [255:0]                 hdr_stack,
  input  logic [3:0]                   hdr_depth,
  input  logic [31:0]                  hdr_handle,
  output logic                         lkp_valid,
  output logic [1:0]                   lkp_kind,
  output logic [255:0]                 lkp_stack,
  output logic [3:0]                   lkp_depth,
  output logic [3:0]                   lkp_strip,
  output logic [15:0]                  lkp_next_hop,
  output logic [31:0]                  lkp_handle,
  output logic [7:0]                   lkp_flags,
  output logic                         lkp_bind_valid,
  output logic [7:0]                   lkp_bind_index,
  output logic [7:0]                   lkp_ttl,
  output logic [2:0]                   lkp_tc
);

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic       explicit_null;
    logic       reserved;
    logic       node;
    logic       adjacency;
    logic       binding;
    logic [8:0] node_index;
    logic [7:0] adjacency_index;
    logic [7:0] binding_index;
  } label_class_t;

  // Slot from stage 4 to stage 7, with every decision that needs no table
  typedef struct packed {
    logic         command;
    logic [255:0] window;
    logic [3:0]   depth;
    logic [31:0]  handle;
    logic         early_stop;
    logic         early_drop;
    logic [3:0]   early_reason;
    logic         l0_null;
    logic         l0_node;
    logic         l0_adjacency;
    logic         l0_binding;
    logic         l1_end;
    logic         l1_stop;
    logic [3:0]   l1_reason;
    logic         l1_node;
    logic         l1_adjacency;
    logic         l1_binding;
    logic         ttl1_expired;
    logic [7:0]   binding_index;
    logic         bad_command;
    logic         read_node_a;
    logic         read_node_b;
    logic         read_adjacency_a;
    logic         read_adjacency_b;
  } slot_t;

  // ==========================================================================
  // Reset, valid bits and stage clocks
  // ==========================================================================

  logic reset_n_local;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;
  logic s6_valid;
  logic s7_valid;

  always_ff @(posedge clk) begin
    reset_n_local <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_local) begin
      s2_valid  <= 1'b0;
      s3_valid  <= 1'b0;
      s4_valid  <= 1'b0;
      s5_valid  <= 1'b0;
      s6_valid  <= 1'b0;
      s7_valid  <= 1'b0;
      lkp_valid <= 1'b0;
    end else begin
      s2_valid  <= hdr_valid;
      s3_valid  <= s2_valid;
      s4_valid  <= s3_valid;
      s5_valid  <= s4_valid;
      s6_valid  <= s5_valid;
      s7_valid  <= s6_valid;
      lkp_valid <= s7_valid;
    end
  end

  logic s2_clk;
  logic s3_clk;
  logic s4_clk;
  logic s5_clk;
  logic s6_clk;
  logic s7_clk;
  logic s8_clk;

  ilm_clock_gate u_gate_s2 (.clk (clk), .enable (hdr_valid), .scan_en (scan_en), .gclk (s2_clk));
  ilm_clock_gate u_gate_s3 (.clk (clk), .enable (s2_valid),  .scan_en (scan_en), .gclk (s3_clk));
  ilm_clock_gate u_gate_s4 (.clk (clk), .enable (s3_valid),  .scan_en (scan_en), .gclk (s4_clk));
  ilm_clock_gate u_gate_s5 (.clk (clk), .enable (s4_valid),  .scan_en (scan_en), .gclk (s5_clk));
  ilm_clock_gate u_gate_s6 (.clk (clk), .enable (s5_valid),  .scan_en (scan_en), .gclk (s6_clk));
  ilm_clock_gate u_gate_s7 (.clk (clk), .enable (s6_valid),  .scan_en (scan_en), .gclk (s7_clk));
  ilm_clock_gate u_gate_s8 (.clk (clk), .enable (s7_valid),  .scan_en (scan_en), .gclk (s8_clk));

  assign scan_out = '0;

  // ==========================================================================
  // Stage 2: input register
  // ==========================================================================

  logic         s2_command;
  logic [255:0] s2_stack;
  logic [3:0]   s2_depth;
  logic [31:0]  s2_handle;

  always_ff @(posedge s2_clk) begin
    s2_command <= hdr_command;
    s2_stack   <= hdr_stack;
    s2_depth   <= hdr_depth;
    s2_handle  <= hdr_handle;
  end

  // ==========================================================================
  // Stage 3: range registers
  // ==========================================================================

  logic [31:0]  s2_word;
  logic [29:0]  s2_data;
  logic         s2_range_command;
  logic         range_write;
  logic         range_read;

  assign s2_word = s2_stack[255:224];
  assign s2_data = s2_stack[125:96];

  assign s2_range_command = s2_command && (s2_word[CMD_TABLE_MSB:CMD_TABLE_LSB] == TABLE_RANGE);

  assign range_write = s2_valid && s2_range_command
                    && ((s2_word[CMD_OP_MSB:CMD_OP_LSB] == CMD_WRITE)
                     || (s2_word[CMD_OP_MSB:CMD_OP_LSB] == CMD_RAW_WRITE));

  assign range_read = s2_range_command && s2_word[CMD_RESPOND]
                   && (s2_word[CMD_OP_MSB:CMD_OP_LSB] == CMD_READ);

  logic [19:0] node_base;
  logic [9:0]  node_size;
  logic [20:0] node_limit;
  logic [19:0] adjacency_base;
  logic [8:0]  adjacency_size;
  logic [20:0] adjacency_limit;
  logic [19:0] binding_base;
  logic [8:0]  binding_size;
  logic [20:0] binding_limit;

  // Sizes above the table size are clamped in the limit only, so a read
  // returns the size as written.
  logic [20:0] node_limit_next;
  logic [20:0] range_limit_next;

  assign node_limit_next  = {1'b0, s2_data[19:0]} + (s2_data[29] ? 21'd512 : {11'd0, s2_data[29:20]});
  assign range_limit_next = {1'b0, s2_data[19:0]} + (s2_data[28] ? 21'd256 : {12'd0, s2_data[28:20]});

  always_ff @(posedge clk) begin
    if (!reset_n_local) begin
      node_base       <= '0;
      node_size       <= '0;
      node_limit      <= '0;
      adjacency_base  <= '0;
      adjacency_size  <= '0;
      adjacency_limit <= '0;
      binding_base    <= '0;
      binding_size    <= '0;
      binding_limit   <= '0;
    end else if (range_write) begin
      case (s2_word[1:0])
        2'd0: begin
          node_base  <= s2_data[19:0];
          node_size  <= s2_data[29:20];
          node_limit <= node_limit_next;
        end
        2'd1: begin
          adjacency_base  <= s2_data[19:0];
          adjacency_size  <= s2_data[28:20];
          adjacency_limit <= range_limit_next;
        end
        2'd2: begin
          binding_base  <= s2_data[19:0];
          binding_size  <= s2_data[28:20];
          binding_limit <= range_limit_next;
        end
        default: begin
        end
      endcase
    end
  end

  logic [127:0] range_word;

  always_comb begin
    case (s2_word[1:0])
      2'd0:    range_word = {98'd0, node_size, node_base};
      2'd1:    range_word = {99'd0, adjacency_size, adjacency_base};
      2'd2:    range_word = {99'd0, binding_size, binding_base};
      default: range_word = '0;
    endcase
  end

  // ==========================================================================
  // Stage 3: classification
  // ==========================================================================

  label_class_t s2_label0;
  label_class_t s2_label1;

  ilm_slice_classify u_classify0 (
    .label           (s2_stack[255:236]),
    .node_base       (node_base),
    .node_limit      (node_limit),
    .adjacency_base  (adjacency_base),
    .adjacency_limit (adjacency_limit),
    .binding_base    (binding_base),
    .binding_limit   (binding_limit),
    .explicit_null   (s2_label0.explicit_null),
    .reserved        (s2_label0.reserved),
    .node            (s2_label0.node),
    .adjacency       (s2_label0.adjacency),
    .binding         (s2_label0.binding),
    .node_index      (s2_label0.node_index),
    .adjacency_index (s2_label0.adjacency_index),
    .binding_index   (s2_label0.binding_index)
  );

  ilm_slice_classify u_classify1 (
    .label           (s2_stack[223:204]),
    .node_base       (node_base),
    .node_limit      (node_limit),
    .adjacency_base  (adjacency_base),
    .adjacency_limit (adjacency_limit),
    .binding_base    (binding_base),
    .binding_limit   (binding_limit),
    .explicit_null   (s2_label1.explicit_null),
    .reserved        (s2_label1.reserved),
    .node            (s2_label1.node),
    .adjacency       (s2_label1.adjacency),
    .binding         (s2_label1.binding),
    .node_index      (s2_label1.node_index),
    .adjacency_index (s2_label1.adjacency_index),
    .binding_index   (s2_label1.binding_index)
  );

  logic         s3_command;
  logic [255:0] s3_stack;
  logic [3:0]   s3_depth;
  logic [31:0]  s3_handle;
  label_class_t s3_label0;
  label_class_t s3_label1;

  always_ff @(posedge s3_clk) begin
    s3_command <= s2_command;
    s3_stack   <= range_read ? {s2_word, range_word, s2_stack[95:0]} : s2_stack;
    s3_depth   <= s2_depth;
    s3_handle  <= s2_handle;
    s3_label0  <= s2_label0;
    s3_label1  <= s2_label1;
  end

  // ==========================================================================
  // Stage 4: command decode
  // ==========================================================================

  logic [31:0] s3_word;
  logic [1:0]  s3_op;
  logic [2:0]  s3_table;
  logic [8:0]  s3_index;
  logic        s3_write;
  logic        s3_read;
  logic        node_write;
  logic        adjacency_write;
  logic        node_read_a;
  logic        node_read_b;
  logic        adjacency_read_a;
  logic        adjacency_read_b;

  assign s3_word  = s3_stack[255:224];
  assign s3_op    = s3_word[CMD_OP_MSB:CMD_OP_LSB];
  assign s3_table = s3_word[CMD_TABLE_MSB:CMD_TABLE_LSB];
  assign s3_index = s3_word[CMD_INDEX_MSB:CMD_INDEX_LSB];

  assign s3_write = s3_command && ((s3_op == CMD_WRITE) || (s3_op == CMD_RAW_WRITE));
  assign s3_read  = s3_command && s3_word[CMD_RESPOND] && (s3_op == CMD_READ);

  assign node_write       = s3_write && (s3_table == TABLE_NODE);
  assign adjacency_write  = s3_write && (s3_table == TABLE_ADJACENCY);
  assign node_read_a      = s3_read && (s3_table == TABLE_NODE) && !s3_word[CMD_COPY];
  assign node_read_b      = s3_read && (s3_table == TABLE_NODE) && s3_word[CMD_COPY];
  assign adjacency_read_a = s3_read && (s3_table == TABLE_ADJACENCY) && !s3_word[CMD_COPY];
  assign adjacency_read_b = s3_read && (s3_table == TABLE_ADJACENCY) && s3_word[CMD_COPY];

  // ==========================================================================
  // Stage 4: decisions before the table read
  // ==========================================================================

  logic [7:0] s3_ttl0;
  logic [7:0] s3_ttl1;
  logic       depth_usable;
  logic       ttl0_expired;
  logic       unmatched0;
  logic       unmatched1;
  logic       first_lookup;
  logic       second_lookup;

  assign s3_ttl0 = s3_stack[231:224];
  assign s3_ttl1 = s3_stack[199:192];

  assign depth_usable = (s3_depth != 4'd0) && (s3_depth <= 4'd8);
  assign ttl0_expired = (s3_ttl0 <= 8'd1);

  assign unmatched0 = !(s3_label0.explicit_null || s3_label0.reserved || s3_label0.node
                     || s3_label0.adjacency || s3_label0.binding);
  assign unmatched1 = !(s3_label1.explicit_null || s3_label1.reserved || s3_label1.node
                     || s3_label1.adjacency || s3_label1.binding);

  // L1 is read only when L0 can end in a local pop
  assign first_lookup  = !s3_command && depth_usable && !ttl0_expired;
  assign second_lookup = first_lookup && (s3_depth >= 4'd2)
                      && (s3_label0.node || s3_label0.explicit_null);

  slot_t next_slot;

  always_comb begin
    next_slot.command = s3_command;
    next_slot.window  = s3_stack;
    next_slot.depth   = s3_depth;
    next_slot.handle  = s3_handle;

    // Rules up to the class of L0
    next_slot.early_stop   = !s3_command;
    next_slot.early_drop   = 1'b0;
    next_slot.early_reason = REASON_NONE;
    if (s3_depth == 4'd15) begin
      next_slot.early_drop   = 1'b1;
      next_slot.early_reason = REASON_DEPTH_RESERVED;
    end else if (s3_depth == 4'd0) begin
      next_slot.early_reason = REASON_DEPTH_ZERO;
    end else if (s3_depth > 4'd8) begin
      next_slot.early_reason = REASON_DEPTH_BAD;
    end else if (ttl0_expired) begin
      next_slot.early_reason = REASON_TTL_EXPIRED;
    end else if (s3_label0.reserved) begin
      next_slot.early_reason = REASON_RESERVED_LABEL;
    end else if (unmatched0) begin
      next_slot.early_reason = REASON_UNKNOWN_LABEL;
    end else begin
      next_slot.early_stop = 1'b0;
    end

    next_slot.l0_null      = first_lookup && s3_label0.explicit_null;
    next_slot.l0_node      = first_lookup && s3_label0.node;
    next_slot.l0_adjacency = first_lookup && s3_label0.adjacency;
    next_slot.l0_binding   = first_lookup && s3_label0.binding;

    // L1 rules by class, used only after a local pop
    next_slot.l1_end       = (s3_depth == 4'd1);
    next_slot.l1_stop      = s3_label1.explicit_null || s3_label1.reserved || unmatched1;
    next_slot.l1_reason    = s3_label1.explicit_null ? REASON_SECOND_LOCAL
                           : s3_label1.reserved      ? REASON_RESERVED_LABEL
                           :                           REASON_UNKNOWN_LABEL;
    next_slot.l1_node      = s3_label1.node;
    next_slot.l1_adjacency = s3_label1.adjacency;
    next_slot.l1_binding   = s3_label1.binding;
    next_slot.ttl1_expired = (s3_ttl1 <= 8'd1);

    next_slot.binding_index = s3_label0.binding ? s3_label0.binding_index : s3_label1.binding_index;

    next_slot.bad_command      = s3_command && (s3_op == CMD_BAD);
    next_slot.read_node_a      = node_read_a;
    next_slot.read_node_b      = node_read_b;
    next_slot.read_adjacency_a = adjacency_read_a;
    next_slot.read_adjacency_b = adjacency_read_b;
  end

  // ==========================================================================
  // Stage 4: macro inputs
  // ==========================================================================

  logic       node_a_access;
  logic       node_b_access;
  logic       node_a_bank;
  logic       node_b_bank;
  logic [7:0] node_a_address;
  logic [7:0] node_b_address;
  logic       adjacency_a_access;
  logic       adjacency_b_access;
  logic [7:0] adjacency_a_address;
  logic [7:0] adjacency_b_address;

  assign node_a_access = s3_valid && ((first_lookup && s3_label0.node) || node_write || node_read_a);
  assign node_b_access = s3_valid && ((second_lookup && s3_label1.node) || node_write || node_read_b);

  assign node_a_bank    = s3_command ? s3_index[8] : s3_label0.node_index[8];
  assign node_b_bank    = s3_command ? s3_index[8] : s3_label1.node_index[8];
  assign node_a_address = s3_command ? s3_index[7:0] : s3_label0.node_index[7:0];
  assign node_b_address = s3_command ? s3_index[7:0] : s3_label1.node_index[7:0];

  assign adjacency_a_access = s3_valid && ((first_lookup && s3_label0.adjacency) || adjacency_write
                                        || adjacency_read_a);
  assign adjacency_b_access = s3_valid && ((second_lookup && s3_label1.adjacency) || adjacency_write
                                        || adjacency_read_b);

  assign adjacency_a_address = s3_command ? s3_index[7:0] : s3_label0.adjacency_index[7:0];
  assign adjacency_b_address = s3_command ? s3_index[7:0] : s3_label1.adjacency_index[7:0];

  logic [1:0]  s4_node_a_enable;
  logic [1:0]  s4_node_b_enable;
  logic [1:0]  s4_node_write;
  logic        s4_adjacency_a_enable;
  logic        s4_adjacency_b_enable;
  logic        s4_adjacency_write;

  // Enables and writes are reset so that no stale write reaches a table
  always_ff @(posedge clk) begin
    if (!reset_n_local) begin
      s4_node_a_enable      <= '0;
      s4_node_b_enable      <= '0;
      s4_node_write         <= '0;
      s4_adjacency_a_enable <= 1'b0;
      s4_adjacency_b_enable <= 1'b0;
      s4_adjacency_write    <= 1'b0;
    end else begin
      s4_node_a_enable      <= {node_a_access && node_a_bank, node_a_access && !node_a_bank};
      s4_node_b_enable      <= {node_b_access && node_b_bank, node_b_access && !node_b_bank};
      s4_node_write         <= {s3_valid && node_write && s3_index[8],
                                s3_valid && node_write && !s3_index[8]};
      s4_adjacency_a_enable <= adjacency_a_access;
      s4_adjacency_b_enable <= adjacency_b_access;
      s4_adjacency_write    <= s3_valid && adjacency_write;
    end
  end

  logic [7:0]  s4_node_a_address [2];
  logic [7:0]  s4_node_b_address [2];
  logic [63:0] s4_node_a_data [2];
  logic [63:0] s4_node_b_data [2];
  logic [7:0]  s4_adjacency_a_address;
  logic [7:0]  s4_adjacency_b_address;
  logic [31:0] s4_adjacency_a_data;
  logic [31:0] s4_adjacency_b_data;
  logic        s4_node_a_bank;
  logic        s4_node_b_bank;
  slot_t       s4_slot;

  // One register set for each macro, placed at its pins
  always_ff @(posedge s4_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      s4_node_a_address[bank] <= node_a_address;
      s4_node_b_address[bank] <= node_b_address;
      s4_node_a_data[bank]    <= s3_stack[159:96];
      s4_node_b_data[bank]    <= s3_stack[159:96];
    end
    s4_adjacency_a_address <= adjacency_a_address;
    s4_adjacency_b_address <= adjacency_b_address;
    s4_adjacency_a_data    <= s3_stack[127:96];
    s4_adjacency_b_data    <= s3_stack[127:96];
    s4_node_a_bank         <= node_a_bank;
    s4_node_b_bank         <= node_b_bank;
    s4_slot                <= next_slot;
  end

  // ==========================================================================
  // Stage 5: table macros
  // ==========================================================================

  logic [63:0] node_a0_read;
  logic [63:0] node_a1_read;
  logic [63:0] node_b0_read;
  logic [63:0] node_b1_read;
  logic [31:0] adjacency_a_read;
  logic [31:0] adjacency_b_read;

  ilm_sram_256x64 u_node_a0 (
    .clk        (clk),
    .enable     (s4_node_a_enable[0]),
    .write      (s4_node_write[0]),
    .address    (s4_node_a_address[0]),
    .write_data (s4_node_a_data[0]),
    .read_data  (node_a0_read)
  );

  ilm_sram_256x64 u_node_a1 (
    .clk        (clk),
    .enable     (s4_node_a_enable[1]),
    .write      (s4_node_write[1]),
    .address    (s4_node_a_address[1]),
    .write_data (s4_node_a_data[1]),
    .read_data  (node_a1_read)
  );

  ilm_sram_256x64 u_node_b0 (
    .clk        (clk),
    .enable     (s4_node_b_enable[0]),
    .write      (s4_node_write[0]),
    .address    (s4_node_b_address[0]),
    .write_data (s4_node_b_data[0]),
    .read_data  (node_b0_read)
  );

  ilm_sram_256x64 u_node_b1 (
    .clk        (clk),
    .enable     (s4_node_b_enable[1]),
    .write      (s4_node_write[1]),
    .address    (s4_node_b_address[1]),
    .write_data (s4_node_b_data[1]),
    .read_data  (node_b1_read)
  );

  ilm_sram_256x32 u_adjacency_a (
    .clk        (clk),
    .enable     (s4_adjacency_a_enable),
    .write      (s4_adjacency_write),
    .address    (s4_adjacency_a_address),
    .write_data (s4_adjacency_a_data),
    .read_data  (adjacency_a_read)
  );

  ilm_sram_256x32 u_adjacency_b (
    .clk        (clk),
    .enable     (s4_adjacency_b_enable),
    .write      (s4_adjacency_write),
    .address    (s4_adjacency_b_address),
    .write_data (s4_adjacency_b_data),
    .read_data  (adjacency_b_read)
  );

  logic  s5_node_a_bank;
  logic  s5_node_b_bank;
  slot_t s5_slot;

  always_ff @(posedge s5_clk) begin
    s5_node_a_bank <= s4_node_a_bank;
    s5_node_b_bank <= s4_node_b_bank;
    s5_slot        <= s4_slot;
  end

  // ==========================================================================
  // Stage 6: bank select
  // ==========================================================================

  logic [63:0] s6_node_a;
  logic [63:0] s6_node_b;
  logic [31:0] s6_adjacency_a;
  logic [31:0] s6_adjacency_b;
  slot_t       s6_slot;

  always_ff @(posedge s6_clk) begin
    s6_node_a      <= s5_node_a_bank ? node_a1_read : node_a0_read;
    s6_node_b      <= s5_node_b_bank ? node_b1_read : node_b0_read;
    s6_adjacency_a <= adjacency_a_read;
    s6_adjacency_b <= adjacency_b_read;
    s6_slot        <= s5_slot;
  end

  // ==========================================================================
  // Stage 7: correction
  // ==========================================================================

  logic [40:0] node_a_fields;
  logic [40:0] node_b_fields;
  logic [20:0] adjacency_a_fields;
  logic [20:0] adjacency_b_fields;
  logic [15:0] node_a_user_unused;
  logic [15:0] node_b_user_unused;
  logic [4:0]  adjacency_a_user_unused;
  logic [4:0]  adjacency_b_user_unused;
  logic        node_a_single;
  logic        node_a_double;
  logic        node_b_single;
  logic        node_b_double;
  logic        adjacency_a_single;
  logic        adjacency_a_double;
  logic        adjacency_b_single;
  logic        adjacency_b_double;

  ilm_secded_decode #(
    .DATA_BITS  (NODE_DATA_BITS),
    .CHECK_BITS (NODE_CHECK_BITS)
  ) u_decode_node_a (
    .data         (s6_node_a[56:0]),
    .check        (s6_node_a[62:57]),
    .parity       (s6_node_a[63]),
    .corrected    ({node_a_user_unused, node_a_fields}),
    .single_error (node_a_single),
    .double_error (node_a_double)
  );

  ilm_secded_decode #(
    .DATA_BITS  (NODE_DATA_BITS),
    .CHECK_BITS (NODE_CHECK_BITS)
  ) u_decode_node_b (
    .data         (s6_node_b[56:0]),
    .check        (s6_node_b[62:57]),
    .parity       (s6_node_b[63]),
    .corrected    ({node_b_user_unused, node_b_fields}),
    .single_error (node_b_single),
    .double_error (node_b_double)
  );

  ilm_secded_decode #(
    .DATA_BITS  (ADJ_DATA_BITS),
    .CHECK_BITS (ADJ_CHECK_BITS)
  ) u_decode_adjacency_a (
    .data         (s6_adjacency_a[25:0]),
    .check        (s6_adjacency_a[30:26]),
    .parity       (s6_adjacency_a[31]),
    .corrected    ({adjacency_a_user_unused, adjacency_a_fields}),
    .single_error (adjacency_a_single),
    .double_error (adjacency_a_double)
  );

  ilm_secded_decode #(
    .DATA_BITS  (ADJ_DATA_BITS),
    .CHECK_BITS (ADJ_CHECK_BITS)
  ) u_decode_adjacency_b (
    .data         (s6_adjacency_b[25:0]),
    .check        (s6_adjacency_b[30:26]),
    .parity       (s6_adjacency_b[31]),
    .corrected    ({adjacency_b_user_unused, adjacency_b_fields}),
    .single_error (adjacency_b_single),
    .double_error (adjacency_b_double)
  );

  // A read returns the raw stored word in place of W
  slot_t read_slot;

  always_comb begin
    read_slot = s6_slot;
    if (s6_slot.read_node_a) begin
      read_slot.window[223:96] = {64'd0, s6_node_a};
    end else if (s6_slot.read_node_b) begin
      read_slot.window[223:96] = {64'd0, s6_node_b};
    end else if (s6_slot.read_adjacency_a) begin
      read_slot.window[223:96] = {96'd0, s6_adjacency_a};
    end else if (s6_slot.read_adjacency_b) begin
      read_slot.window[223:96] = {96'd0, s6_adjacency_b};
    end
  end

  // Entry verdicts
  // They are registered with the entries, so stage 8 only chooses an action
  // and the window select stays shallow.
  logic node_usable_a;
  logic node_usable_b;
  logic adjacency_usable_a;
  logic adjacency_usable_b;
  logic node_a_swap;
  logic node_a_pop;
  logic node_a_local;
  logic node_a_local_ttl_ok;
  logic node_b_swap;
  logic node_b_pop;
  logic adjacency_a_pop;
  logic adjacency_b_pop;

  assign node_usable_a      = !node_a_double && node_a_fields[38];
  assign node_usable_b      = !node_b_double && node_b_fields[38];
  assign adjacency_usable_a = !adjacency_a_double && adjacency_a_fields[18];
  assign adjacency_usable_b = !adjacency_b_double && adjacency_b_fields[18];

  assign node_a_swap         = node_usable_a && (node_a_fields[37:36] == OP_SWAP);
  assign node_a_pop          = node_usable_a && (node_a_fields[37:36] == OP_POP);
  assign node_a_local        = node_usable_a && (node_a_fields[37:36] == OP_LOCAL);
  assign node_a_local_ttl_ok = node_a_local && !(node_a_fields[39] && s6_slot.ttl1_expired);
  assign node_b_swap         = node_usable_b && (node_b_fields[37:36] == OP_SWAP);
  assign node_b_pop          = node_usable_b && (node_b_fields[37:36] == OP_POP);
  assign adjacency_a_pop     = adjacency_usable_a && (adjacency_a_fields[17:16] == OP_POP);
  assign adjacency_b_pop     = adjacency_usable_b && (adjacency_b_fields[17:16] == OP_POP);

  logic [40:0] s7_node_a;
  logic [40:0] s7_node_b;
  logic [20:0] s7_adjacency_a;
  logic [20:0] s7_adjacency_b;
  logic        s7_node_a_single;
  logic        s7_node_a_double;
  logic        s7_node_b_single;
  logic        s7_node_b_double;
  logic        s7_adjacency_a_single;
  logic        s7_adjacency_a_double;
  logic        s7_adjacency_b_single;
  logic        s7_adjacency_b_double;
  logic        s7_node_a_swap;
  logic        s7_node_a_pop;
  logic        s7_node_a_local;
  logic        s7_node_a_local_ttl_ok;
  logic        s7_node_b_swap;
  logic        s7_node_b_pop;
  logic        s7_adjacency_a_pop;
  logic        s7_adjacency_b_pop;
  slot_t       s7_slot;

  always_ff @(posedge s7_clk) begin
    s7_node_a              <= node_a_fields;
    s7_node_b              <= node_b_fields;
    s7_adjacency_a         <= adjacency_a_fields;
    s7_adjacency_b         <= adjacency_b_fields;
    s7_node_a_single       <= node_a_single;
    s7_node_a_double       <= node_a_double;
    s7_node_b_single       <= node_b_single;
    s7_node_b_double       <= node_b_double;
    s7_adjacency_a_single  <= adjacency_a_single;
    s7_adjacency_a_double  <= adjacency_a_double;
    s7_adjacency_b_single  <= adjacency_b_single;
    s7_adjacency_b_double  <= adjacency_b_double;
    s7_node_a_swap         <= node_a_swap;
    s7_node_a_pop          <= node_a_pop;
    s7_node_a_local        <= node_a_local;
    s7_node_a_local_ttl_ok <= node_a_local_ttl_ok;
    s7_node_b_swap         <= node_b_swap;
    s7_node_b_pop          <= node_b_pop;
    s7_adjacency_a_pop     <= adjacency_a_pop;
    s7_adjacency_b_pop     <= adjacency_b_pop;
    s7_slot                <= read_slot;
  end

  // ==========================================================================
  // Stage 8: resolution and lkp outputs
  // ==========================================================================

  logic [1:0]   result_kind;
  logic [255:0] result_stack;
  logic [3:0]   result_depth;
  logic [3:0]   result_strip;
  logic [15:0]  result_next_hop;
  logic [7:0]   result_flags;
  logic         result_bind_valid;
  logic [7:0]   result_bind_index;
  logic [7:0]   result_ttl;
  logic [2:0]   result_tc;

  ilm_slice_resolve u_resolve (
    .command             (s7_slot.command),
    .window              (s7_slot.window),
    .depth               (s7_slot.depth),
    .early_stop          (s7_slot.early_stop),
    .early_drop          (s7_slot.early_drop),
    .early_reason        (s7_slot.early_reason),
    .l0_null             (s7_slot.l0_null),
    .l0_node             (s7_slot.l0_node),
    .l0_adjacency        (s7_slot.l0_adjacency),
    .l0_binding          (s7_slot.l0_binding),
    .l1_end              (s7_slot.l1_end),
    .l1_stop             (s7_slot.l1_stop),
    .l1_reason           (s7_slot.l1_reason),
    .l1_node             (s7_slot.l1_node),
    .l1_adjacency        (s7_slot.l1_adjacency),
    .l1_binding          (s7_slot.l1_binding),
    .ttl1_expired        (s7_slot.ttl1_expired),
    .binding_index       (s7_slot.binding_index),
    .bad_command         (s7_slot.bad_command),
    .read_node_a         (s7_slot.read_node_a),
    .read_node_b         (s7_slot.read_node_b),
    .read_adjacency_a    (s7_slot.read_adjacency_a),
    .read_adjacency_b    (s7_slot.read_adjacency_b),
    .node_a              (s7_node_a),
    .node_a_single       (s7_node_a_single),
    .node_a_double       (s7_node_a_double),
    .node_b              (s7_node_b),
    .node_b_single       (s7_node_b_single),
    .node_b_double       (s7_node_b_double),
    .adjacency_a         (s7_adjacency_a),
    .adjacency_a_single  (s7_adjacency_a_single),
    .adjacency_a_double  (s7_adjacency_a_double),
    .adjacency_b         (s7_adjacency_b),
    .adjacency_b_single  (s7_adjacency_b_single),
    .adjacency_b_double  (s7_adjacency_b_double),
    .node_a_swap         (s7_node_a_swap),
    .node_a_pop          (s7_node_a_pop),
    .node_a_local        (s7_node_a_local),
    .node_a_local_ttl_ok (s7_node_a_local_ttl_ok),
    .node_b_swap         (s7_node_b_swap),
    .node_b_pop          (s7_node_b_pop),
    .adjacency_a_pop     (s7_adjacency_a_pop),
    .adjacency_b_pop     (s7_adjacency_b_pop),
    .result_kind         (result_kind),
    .result_stack        (result_stack),
    .result_depth        (result_depth),
    .result_strip        (result_strip),
    .result_next_hop     (result_next_hop),
    .result_flags        (result_flags),
    .result_bind_valid   (result_bind_valid),
    .result_bind_index   (result_bind_index),
    .result_ttl          (result_ttl),
    .result_tc           (result_tc)
  );

  always_ff @(posedge s8_clk) begin
    lkp_kind       <= result_kind;
    lkp_stack      <= result_stack;
    lkp_depth      <= result_depth;
    lkp_strip      <= result_strip;
    lkp_next_hop   <= result_next_hop;
    lkp_handle     <= s7_slot.handle;
    lkp_flags      <= result_flags;
    lkp_bind_valid <= result_bind_valid;
    lkp_bind_index <= result_bind_index;
    lkp_ttl        <= result_ttl;
    lkp_tc         <= result_tc;
  end

endmodule
