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
  input  logic         node_a_swap,
  input  logic         node_a_pop,
  input  logic         node_a_local,
  input  logic         node_a_local_ttl_ok,
  input  logic         node_b_swap,
  input  logic         node_b_pop,
  input  logic         adjacency_a_pop,
  input  logic         adjacency_b_pop,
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
  // Entry faults
  // ==========================================================================

  function automatic logic [3:0] node_fault(input logic       double_error,
                                            input logic       valid,
                                            input logic [1:0] op,
                                            input logic       second);
    if (double_error) begin
      return REASON_ECC_DOUBLE;
    end else if (!valid) begin
      return REASON_NO_ENTRY;
    end else if (op == OP_RESERVED) begin
      return REASON_BAD_ENTRY;
    end else if (second && (op == OP_LOCAL)) begin
      return REASON_SECOND_LOCAL;
    end
    return REASON_NONE;
  endfunction

  function automatic logic [3:0] adjacency_fault(input logic       double_error,
                                                 input logic       valid,
                                                 input logic [1:0] op);
    if (double_error) begin
      return REASON_ECC_DOUBLE;
    end else if (!valid) begin
      return REASON_NO_ENTRY;
    end else if (op != OP_POP) begin
      return REASON_BAD_ENTRY;
    end
    return REASON_NONE;
  endfunction

  logic [3:0] node_a_fault;
  logic [3:0] node_b_fault;
  logic [3:0] adjacency_a_fault;
  logic [3:0] adjacency_b_fault;

  assign node_a_fault      = node_fault(node_a_double, node_a_valid, node_a_op, 1'b0);
  assign node_b_fault      = node_fault(node_b_double, node_b_valid, node_b_op, 1'b1);
  assign adjacency_a_fault = adjacency_fault(adjacency_a_double, adjacency_a_valid, adjacency_a_op);
  assign adjacency_b_fault = adjacency_fault(adjacency_b_double, adjacency_b_valid, adjacency_b_op);

  // ==========================================================================
  // Actions
  // ==========================================================================

  // Written as flat terms on the registered entry verdicts rather than as one
  // priority chain, because the pop count selects every bit of the window.
  logic swap_l0;
  logic pop_l0_node;
  logic pop_l0_adjacency;
  logic local_l0;
  logic local_pop;
  logic end_of_stack;
  logic working_ttl_expired;
  logic second;
  logic swap_l1;
  logic pop_l1_node;
  logic pop_l1_adjacency;
  logic push_l1;
  logic pop_none;
  logic pop_one;
  logic pop_two;
  logic forward;

  assign swap_l0          = l0_node && node_a_swap;
  assign pop_l0_node      = l0_node && node_a_pop;
  assign pop_l0_adjacency = l0_adjacency && adjacency_a_pop;
  assign local_l0         = l0_node && node_a_local;

  assign local_pop           = l0_null || local_l0;
  assign end_of_stack        = local_pop && l1_end;
  assign working_ttl_expired = local_l0 && node_a_ttl_pipe && ttl1_expired;
  assign second              = !l1_end && (l0_null || (l0_node && node_a_local_ttl_ok));

  assign swap_l1          = second && l1_node && node_b_swap;
  assign pop_l1_node      = second && l1_node && node_b_pop;
  assign pop_l1_adjacency = second && l1_adjacency && adjacency_b_pop;
  assign push_l1          = second && l1_binding;

  assign pop_none = swap_l0;
  assign pop_one  = pop_l0_node || pop_l0_adjacency || l0_binding || end_of_stack || swap_l1;
  assign pop_two  = pop_l1_node || pop_l1_adjacency || push_l1;
  assign forward  = pop_none || pop_one || pop_two;

  // ==========================================================================
  // Reason and kind
  // ==========================================================================

  logic [3:0] reason;
  logic [1:0] kind;

  always_comb begin
    reason = REASON_NONE;
    if (command) begin
      reason = bad_command ? REASON_BAD_COMMAND : REASON_NONE;
    end else if (early_stop) begin
      reason = early_reason;
    end else if (l0_node && (node_a_fault != REASON_NONE)) begin
      reason = node_a_fault;
    end else if (l0_adjacency) begin
      reason = adjacency_a_fault;
    end else if (!l1_end && working_ttl_expired) begin
      reason = REASON_TTL_EXPIRED;
    end else if (second && l1_stop) begin
      reason = l1_reason;
    end else if (second && l1_node) begin
      reason = node_b_fault;
    end else if (second && l1_adjacency) begin
      reason = adjacency_b_fault;
    end
  end

  always_comb begin
    if (command) begin
      kind = KIND_RESPONSE;
    end else if (forward) begin
      kind = KIND_FORWARD;
    end else if ((early_stop && early_drop) || (reason == REASON_ECC_DOUBLE)) begin
      kind = KIND_DROP;
    end else begin
      kind = KIND_PUNT;
    end
  end

  // ==========================================================================
  // Working TTL and TC
  // ==========================================================================

  logic       working_ttl_pipe;
  logic       working_tc_pipe;
  logic [7:0] working_ttl;
  logic [7:0] working_ttl_decremented;
  logic [2:0] working_tc;

  assign working_ttl_pipe = local_l0 && node_a_ttl_pipe;
  assign working_tc_pipe  = local_l0 && node_a_tc_pipe;

  assign working_ttl             = working_ttl_pipe ? ttl1 : ttl0;
  assign working_ttl_decremented = working_ttl_pipe ? ttl1 - 8'd1 : ttl0 - 8'd1;
  assign working_tc              = working_tc_pipe ? tc1 : tc0;

  // ==========================================================================
  // Window
  // ==========================================================================

  logic [9:0]  present;
  logic [7:0]  select_same;
  logic [7:0]  select_next;
  logic [7:0]  select_after;
  logic [31:0] shifted [8];

  // Entries below the received depth
  for (genvar j = 0; j < 10; j++) begin : g_present
    assign present[j] = (j < 8) && (4'(j) < depth);
  end

  // A header that is not forwarded keeps every received entry
  for (genvar i = 0; i < 8; i++) begin : g_shift
    assign select_same[i]  = !pop_one && !pop_two && (!pop_none || present[i]);
    assign select_next[i]  = pop_one && present[i+1];
    assign select_after[i] = pop_two && present[i+2];

    assign shifted[i] = ({32{select_same[i]}} & entry[i])
                      | ({32{select_next[i]}} & entry[i+1])
                      | ({32{select_after[i]}} & entry[i+2]);
  end

  // New entry 0
  logic        swap;
  logic        set_ttl;
  logic        set_tc;
  logic [31:0] top;

  assign swap    = swap_l0 || swap_l1;
  assign set_ttl = swap
                || (pop_l0_node && !node_a_ttl_pipe && present[1])
                || (pop_l0_adjacency && !adjacency_a_ttl_pipe && present[1])
                || (pop_l1_node && !node_b_ttl_pipe && present[2])
                || (pop_l1_adjacency && !adjacency_b_ttl_pipe && present[2]);
  assign set_tc  = swap
                || (pop_l0_node && !node_a_tc_pipe && present[1])
                || (pop_l0_adjacency && !adjacency_a_tc_pipe && present[1])
                || (pop_l1_node && !node_b_tc_pipe && present[2])
                || (pop_l1_adjacency && !adjacency_b_tc_pipe && present[2]);

  always_comb begin
    top = shifted[0];
    if (swap) begin
      top[31:12] = swap_l1 ? node_b_out_label : node_a_out_label;
    end
    if (set_tc) begin
      top[11:9] = working_tc;
    end
    if (set_ttl) begin
      top[7:0] = working_ttl_decremented;
    end
  end

  always_comb begin
    result_stack[255:224] = top;
    for (int i = 1; i < 8; i++) begin
      result_stack[255-32*i -: 32] = shifted[i];
    end
  end

  // ==========================================================================
  // Next hop
  // ==========================================================================

  logic [15:0] next_hop;

  always_comb begin
    next_hop = 16'd0;
    if (swap_l0 || pop_l0_node) begin
      next_hop = node_a_next_hop;
    end else if (pop_l0_adjacency) begin
      next_hop = adjacency_a_next_hop;
    end else if (swap_l1 || pop_l1_node) begin
      next_hop = node_b_next_hop;
    end else if (pop_l1_adjacency) begin
      next_hop = adjacency_b_next_hop;
    end
  end

  // ==========================================================================
  // Result fields
  // ==========================================================================

  logic examine_node_a;
  logic examine_adjacency_a;
  logic examine_node_b;
  logic examine_adjacency_b;
  logic ecc_single;
  logic ecc_double;

  // A command read examines the copy it reads
  assign examine_node_a      = read_node_a || l0_node;
  assign examine_adjacency_a = read_adjacency_a || l0_adjacency;

  assign examine_node_b      = read_node_b || (second && l1_node);
  assign examine_adjacency_b = read_adjacency_b || (second && l1_adjacency);

  assign ecc_single = (examine_node_a && node_a_single)
                   || (examine_adjacency_a && adjacency_a_single)
                   || (examine_node_b && node_b_single)
                   || (examine_adjacency_b && adjacency_b_single);

  assign ecc_double = (examine_node_a && node_a_double)
                   || (examine_adjacency_a && adjacency_a_double)
                   || (examine_node_b && node_b_double)
                   || (examine_adjacency_b && adjacency_b_double);

  assign result_kind       = kind;
  assign result_depth      = command  ? 4'd15
                           : pop_one  ? depth - 4'd1
                           : pop_two  ? depth - 4'd2
                           :            depth;
  assign result_strip      = {2'd0, pop_two, pop_one};
  assign result_next_hop   = next_hop;
  assign result_bind_valid = l0_binding || push_l1;
  assign result_bind_index = (l0_binding || push_l1) ? binding_index : 8'd0;
  assign result_ttl        = command ? 8'd0 : working_ttl;
  assign result_tc         = command ? 3'd0 : working_tc;

  always_comb begin
    result_flags                    = {4'd0, reason};
    result_flags[FLAG_ECC_SINGLE]   = ecc_single;
    result_flags[FLAG_ECC_DOUBLE]   = ecc_double;
    result_flags[FLAG_END_OF_STACK] = end_of_stack;
  end

endmodule
