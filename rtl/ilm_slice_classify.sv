// ============================================================================
// ilm_slice_classify.sv : label class and table index
// ============================================================================

module ilm_slice_classify (
  input  logic [19:0] label,
  input  logic [19:0] node_base,
  input  logic [20:0] node_limit,
  input  logic [19:0] adjacency_base,
  input  logic [20:0] adjacency_limit,
  input  logic [19:0] binding_base,
  input  logic [20:0] binding_limit,
  output logic        explicit_null,
  output logic        reserved,
  output logic        node,
  output logic        adjacency,
  output logic        binding,
  output logic [8:0]  node_index,
  output logic [7:0]  adjacency_index,
  output logic [7:0]  binding_index
);

  logic special;
  logic node_hit;
  logic adjacency_hit;
  logic binding_hit;

  // Labels 0 to 15
  assign special       = (label[19:4] == 16'd0);
  assign explicit_null = (label == 20'd0) || (label == 20'd2);
  assign reserved      = special && !explicit_null;

  // Range hits
  // Each limit holds base plus the clamped size, so the two compares run in
  // parallel instead of a subtract followed by a compare.
  assign node_hit      = (label >= node_base) && ({1'b0, label} < node_limit);
  assign adjacency_hit = (label >= adjacency_base) && ({1'b0, label} < adjacency_limit);
  assign binding_hit   = (label >= binding_base) && ({1'b0, label} < binding_limit);

  // First class that applies
  assign node      = !special && node_hit;
  assign adjacency = !special && !node_hit && adjacency_hit;
  assign binding   = !special && !node_hit && !adjacency_hit && binding_hit;

  // Table indices
  assign node_index      = label[8:0] - node_base[8:0];
  assign adjacency_index = label[7:0] - adjacency_base[7:0];
  assign binding_index   = label[7:0] - binding_base[7:0];

endmodule
