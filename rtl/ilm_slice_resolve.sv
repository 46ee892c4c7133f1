// ============================================================================
// ilm_slice_resolve.sv : lookup resolution and window rewrite
// ============================================================================

module ilm_slice_resolve
  import pilica_pkg::*;
(
  input  logic         command,
  input  logic [255:0] window,
  input  logic [3:0]   depth,
  input  logic         early_stop,
  input  logic         early_drop,
  input  logic [3:0]   early_reason,
  input  logic         l0_null,
  input  logic         l0_node,
  input  logic         l0_adjacency,
  input  logic         l0_binding,
  input  logic         l1_end,
  input  logic         l1_stop,
  input  logic [3:0]   l1_reason,
  input  logic         l1_node,
  input  logic         l1_adjacency,
  input  logic         l1_binding,
  input  logic         ttl1_expired,
  input  logic [7:0]   binding_index,
  input  logic         bad_command,
  input  logic         read_node_a,
  input  logic         read_node_b,
  input  logic         read_adjacency_a,
  input  logic         read_adjacency_b,
  input  logic [40:0]  node_a,
  input  logic         node_a_single,
  input  logic         node_a_double,
  input  logic [40:0]  node_b,
  input  logic         node_b_single,
  input  logic         node_b_double,
  input  logic [20:0]  adjacency_a,
  input  logic         adjacency_a_single,
  input  logic         adjacency_a_double,
  input  logic [20:0]  adjacency_b,
  input  logic         adjacency_b_single,
  input  logic         adjacency_b_double,
  output logic [1:0]   result_kind,
  output logic [255:0] result_stack,
  output logic [3:0]   result_depth,
  output logic [3:0]   result_strip,
  output logic [15:0]  result_next_hop,
  output logic [7:0]   result_flags,
  output logic         result_bind_valid,
  output logic [7:0]   result_bind_index,
  output logic [7:0]   result_ttl,
  output logic [2:0]   result_tc
);

  // ==========================================================================
  // Fields
  // ==========================================================================

  logic [31:0] entry [10];
  logic [7:0]  ttl0;
  logic [2:0]  tc0;
  logic [7:0]  ttl1;
  logic [2:0]  tc1;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    assign entry[i] = window[255-32*i -: 32];
  end

  assign entry[8] = '0;
  assign entry[9] = '0;

  assign ttl0 = window[231:224];
  assign tc0  = window[235:233];
  assign ttl1 = window[199:192];
  assign tc1  = window[203:201];

  logic [19:0] node_a_out_label;
  logic [15:0] node_a_next_hop;
  logic [1:0]  node_a_op;
  logic        node_a_valid;
  logic        node_a_ttl_pipe;
  logic        node_a_tc_pipe;
  logic [19:0] node_b_out_label;
  logic [15:0] node_b_next_hop;
  logic [1:0]  node_b_op;
  logic        node_b_valid;
  logic        node_b_ttl_pipe;
  logic        node_b_tc_pipe;

  assign node_a_out_label = node_a[19:0];
  assign node_a_next_hop  = node_a[35:20];
  assign node_a_op        = node_a[37:36];
  assign node_a_valid     = node_a[38];
  assign node_a_ttl_pipe  = node_a[39];
  assign node_a_tc_pipe   = node_a[40];

  assign node_b_out_label = node_b[19:0];
  assign node_b_next_hop  = node_b[35:20];
  assign node_b_op        = node_b[37:36];
  assign node_b_valid     = node_b[38];
  assign node_b_ttl_pipe  = node_b[39];
  assign node_b_tc_pipe   = node_b[40];

  logic [15:0] adjacency_a_next_hop;
  logic [1:0]  adjacency_a_op;
  logic        adjacency_a_valid;
  logic        adjacency_a_ttl_pipe;
  logic        adjacency_a_tc_pipe;
  logic [15:0] adjacency_b_next_hop;
  logic [1:0]  adjacency_b_op;
  logic        adjacency_b_valid;
  logic        adjacency_b_ttl_pipe;
  logic        adjacency_b_tc_pipe;

  assign adjacency_a_next_hop = adjacency_a[15:0];
  assign adjacency_a_op       = adjacency_a[17:16];
  assign adjacency_a_valid    = adjacency_a[18];
  assign adjacency_a_ttl_pipe = adjacency_a[19];
  assign adjacency_a_tc_pipe  = adjacency_a[20];

  assign adjacency_b_next_hop = adjacency_b[15:0];
  assign adjacency_b_op       = adjacency_b[17:16];
  assign adjacency_b_valid    = adjacency_b[18];
  assign adjacency_b_ttl_pipe = adjacency_b[19];
  assign adjacency_b_tc_pipe  = adjacency_b[20];

  // ==========================================================================
  // Action
  // ==========================================================================

  logic [1:0]  kind;
  logic [3:0]  reason;
  logic        forward;
  logic [1:0]  pop_count;
  logic        swap;
  logic        swap_from_b;
  logic        set_ttl;
  logic        set_tc;
  logic        push;
  logic        end_of_stack;
  logic [15:0] next_hop;
  logic        local_pop;
  logic        working_ttl_pipe;
  logic        working_tc_pipe;
  logic        examine_node_b;
  logic        examine_adjacency_b;

  always_comb begin
    kind                = KIND_FORWARD;
    reason              = REASON_NONE;
    forward             = 1'b0;
    pop_count           = 2'd0;
    swap                = 1'b0;
    swap_from_b         = 1'b0;
    set_ttl             = 1'b0;
    set_tc              = 1'b0;
    push                = 1'b0;
    end_of_stack        = 1'b0;
    next_hop            = 16'd0;
    local_pop           = 1'b0;
    working_ttl_pipe    = 1'b0;
    working_tc_pipe     = 1'b0;
    examine_node_b      = 1'b0;
    examine_adjacency_b = 1'b0;

    // L0
    if (command) begin
      kind   = KIND_RESPONSE;
      reason = bad_command ? REASON_BAD_COMMAND : REASON_NONE;
    end else if (early_stop) begin
      kind   = early_drop ? KIND_DROP : KIND_PUNT;
      reason = early_reason;
    end else if (l0_node) begin
      if (node_a_double) begin
        kind   = KIND_DROP;
        reason = REASON_ECC_DOUBLE;
      end else if (!node_a_valid) begin
        kind   = KIND_PUNT;
        reason = REASON_NO_ENTRY;
      end else begin
        case (node_a_op)
          OP_SWAP: begin
            forward  = 1'b1;
            swap     = 1'b1;
            set_ttl  = 1'b1;
            set_tc   = 1'b1;
            next_hop = node_a_next_hop;
          end
          OP_POP: begin
            forward   = 1'b1;
            pop_count = 2'd1;
            set_ttl   = !node_a_ttl_pipe;
            set_tc    = !node_a_tc_pipe;
            next_hop  = node_a_next_hop;
          end
          OP_LOCAL: begin
            local_pop        = 1'b1;
            working_ttl_pipe = node_a_ttl_pipe;
            working_tc_pipe  = node_a_tc_pipe;
          end
          OP_RESERVED: begin
            kind   = KIND_PUNT;
            reason = REASON_BAD_ENTRY;
          end
        endcase
      end
    end else if (l0_adjacency) begin
      if (adjacency_a_double) begin
        kind   = KIND_DROP;
        reason = REASON_ECC_DOUBLE;
      end else if (!adjacency_a_valid) begin
        kind   = KIND_PUNT;
        reason = REASON_NO_ENTRY;
      end else if (adjacency_a_op != OP_POP) begin
        kind   = KIND_PUNT;
        reason = REASON_BAD_ENTRY;
      end else begin
        forward   = 1'b1;
        pop_count = 2'd1;
        set_ttl   = !adjacency_a_ttl_pipe;
        set_tc    = !adjacency_a_tc_pipe;
        next_hop  = adjacency_a_next_hop;
      end
    end else if (l0_binding) begin
      forward   = 1'b1;
      pop_count = 2'd1;
      push      = 1'b1;
    end else if (l0_null) begin
      local_pop = 1'b1;
    end

    // L1 after a local pop
    if (local_pop) begin
      if (l1_end) begin
        forward      = 1'b1;
        pop_count    = 2'd1;
        end_of_stack = 1'b1;
      end else if (working_ttl_pipe && ttl1_expired) begin
        kind   = KIND_PUNT;
        reason = REASON_TTL_EXPIRED;
      end else if (l1_stop) begin
        kind   = KIND_PUNT;
        reason = l1_reason;
      end else if (l1_node) begin
        examine_node_b = 1'b1;
        if (node_b_double) begin
          kind   = KIND_DROP;
          reason = REASON_ECC_DOUBLE;
        end else if (!node_b_valid) begin
          kind   = KIND_PUNT;
          reason = REASON_NO_ENTRY;
        end else begin
          case (node_b_op)
            OP_SWAP: begin
              forward     = 1'b1;
              pop_count   = 2'd1;
              swap        = 1'b1;
              swap_from_b = 1'b1;
              set_ttl     = 1'b1;
              set_tc      = 1'b1;
              next_hop    = node_b_next_hop;
            end
            OP_POP: begin
              forward   = 1'b1;
              pop_count = 2'd2;
              set_ttl   = !node_b_ttl_pipe;
              set_tc    = !node_b_tc_pipe;
              next_hop  = node_b_next_hop;
            end
            OP_LOCAL: begin
              kind   = KIND_PUNT;
              reason = REASON_SECOND_LOCAL;
            end
            OP_RESERVED: begin
              kind   = KIND_PUNT;
              reason = REASON_BAD_ENTRY;
            end
          endcase
        end
      end else if (l1_adjacency) begin
        examine_adjacency_b = 1'b1;
        if (adjacency_b_double) begin
          kind   = KIND_DROP;
          reason = REASON_ECC_DOUBLE;
        end else if (!adjacency_b_valid) begin
          kind   = KIND_PUNT;
          reason = REASON_NO_ENTRY;
        end else if (adjacency_b_op != OP_POP) begin
          kind   = KIND_PUNT;
          reason = REASON_BAD_ENTRY;
        end else begin
          forward   = 1'b1;
          pop_count = 2'd2;
          set_ttl   = !adjacency_b_ttl_pipe;
          set_tc    = !adjacency_b_tc_pipe;
          next_hop  = adjacency_b_next_hop;
        end
      end else if (l1_binding) begin
        forward   = 1'b1;
        pop_count = 2'd2;
        push      = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Working TTL and TC
  // ==========================================================================

  logic [7:0] working_ttl;
  logic [7:0] working_ttl_decremented;
  logic [2:0] working_tc;

  assign working_ttl             = working_ttl_pipe ? ttl1 : ttl0;
  assign working_ttl_decremented = working_ttl_pipe ? ttl1 - 8'd1 : ttl0 - 8'd1;
  assign working_tc              = working_tc_pipe ? tc1 : tc0;

  // ==========================================================================
  // Window
  // ==========================================================================

  logic [9:0]  present;
  logic [31:0] shifted [8];
  logic [31:0] top;
  logic        top_present;

  // Entries below the received depth
  for (genvar j = 0; j < 10; j++) begin : g_present
    assign present[j] = (j < 8) && (4'(j) < depth);
  end

  for (genvar i = 0; i < 8; i++) begin : g_shift
    always_comb begin
      case (pop_count)
        2'd0:    shifted[i] = present[i]   ? entry[i]   : 32'd0;
        2'd1:    shifted[i] = present[i+1] ? entry[i+1] : 32'd0;
        default: shifted[i] = present[i+2] ? entry[i+2] : 32'd0;
      endcase
    end
  end

  // New entry 0
  assign top_present = present[{2'd0, pop_count}];

  always_comb begin
    top = shifted[0];
    if (swap) begin
      top[31:12] = swap_from_b ? node_b_out_label : node_a_out_label;
    end
    if (set_tc && top_present) begin
      top[11:9] = working_tc;
    end
    if (set_ttl && top_present) begin
      top[7:0] = working_ttl_decremented;
    end
  end

  always_comb begin
    if (forward) begin
      result_stack[255:224] = top;
      for (int i = 1; i < 8; i++) begin
        result_stack[255-32*i -: 32] = shifted[i];
      end
    end else begin
      result_stack = window;
    end
  end

  // ==========================================================================
  // Result fields
  // ==========================================================================

  logic examine_node_a;
  logic examine_adjacency_a;
  logic ecc_single;
  logic ecc_double;

  // A command read examines the copy it reads
  assign examine_node_a      = read_node_a || l0_node;
  assign examine_adjacency_a = read_adjacency_a || l0_adjacency;

  assign ecc_single = (examine_node_a && node_a_single)
                   || (examine_adjacency_a && adjacency_a_single)
                   || ((read_node_b || examine_node_b) && node_b_single)
                   || ((read_adjacency_b || examine_adjacency_b) && adjacency_b_single);

  assign ecc_double = (examine_node_a && node_a_double)
                   || (examine_adjacency_a && adjacency_a_double)
                   || ((read_node_b || examine_node_b) && node_b_double)
                   || ((read_adjacency_b || examine_adjacency_b) && adjacency_b_double);

  assign result_kind       = kind;
  assign result_depth      = command ? 4'd15 : forward ? depth - {2'd0, pop_count} : depth;
  assign result_strip      = forward ? {2'd0, pop_count} : 4'd0;
  assign result_next_hop   = next_hop;
  assign result_bind_valid = push;
  assign result_bind_index = push ? binding_index : 8'd0;
  assign result_ttl        = command ? 8'd0 : working_ttl;
  assign result_tc         = command ? 3'd0 : working_tc;

  always_comb begin
    result_flags                    = {4'd0, reason};
    result_flags[FLAG_ECC_SINGLE]   = ecc_single;
    result_flags[FLAG_ECC_DOUBLE]   = ecc_double;
    result_flags[FLAG_END_OF_STACK] = end_of_stack;
  end

endmodule
