// ============================================================================
// ilm_north_decode.sv : lane 0 configuration decode and encoding
// ============================================================================

module ilm_north_decode
  import pilica_pkg::*;
(
  input  logic [255:0] hdr_stack,
  input  logic [3:0]   hdr_depth,
  output logic         slot_command,
  output logic [255:0] slot_stack
);

  logic [31:0]  command;
  logic [127:0] data;
  logic [1:0]   op;
  logic [2:0]   table_id;
  logic         bad_command;
  logic [1:0]   op_normal;
  logic         respond;
  logic [31:0]  command_normal;

  logic [NODE_CHECK_BITS-1:0] node_check;
  logic                       node_parity;
  logic [ADJ_CHECK_BITS-1:0]  adj_check;
  logic                       adj_parity;
  logic [BIND_CHECK_BITS-1:0] bind_check;
  logic                       bind_parity;
  logic [BIND_DATA_BITS-1:0]  parity_mask;

  logic [127:0] node_word;
  logic [127:0] adj_word;
  logic [127:0] bind_word;
  logic [127:0] store_word;

  assign slot_command = (hdr_depth == 4'd15);

  assign command  = hdr_stack[255:224];
  assign data     = hdr_stack[223:96];
  assign op       = command[CMD_OP_MSB:CMD_OP_LSB];
  assign table_id = command[CMD_TABLE_MSB:CMD_TABLE_LSB];

  // Command normalization
  assign bad_command = (op == CMD_BAD)
                    || (table_id > TABLE_MODE)
                    || (table_id == TABLE_RANGE && command[1:0] == 2'd3);

  assign op_normal = bad_command ? CMD_BAD : op;

  // Lane 0 answers every non-read and its own reads
  assign respond = (op_normal != CMD_READ)
                || (command[CMD_LANE_MSB:CMD_LANE_LSB] == 2'd0);

  always_comb begin
    command_normal                        = command;
    command_normal[CMD_OP_MSB:CMD_OP_LSB] = op_normal;
    command_normal[CMD_RESPOND]           = respond;
  end

  // Check bits
  ilm_secded_encode #(
    .DATA_BITS  (NODE_DATA_BITS),
    .CHECK_BITS (NODE_CHECK_BITS)
  ) u_node_encode (
    .data   (data[NODE_DATA_BITS-1:0]),
    .check  (node_check),
    .parity ()
  );

  ilm_secded_encode #(
    .DATA_BITS  (ADJ_DATA_BITS),
    .CHECK_BITS (ADJ_CHECK_BITS)
  ) u_adj_encode (
    .data   (data[ADJ_DATA_BITS-1:0]),
    .check  (adj_check),
    .parity ()
  );

  ilm_secded_encode #(
    .DATA_BITS  (BIND_DATA_BITS),
    .CHECK_BITS (BIND_CHECK_BITS)
  ) u_bind_encode (
    .data   (data[BIND_DATA_BITS-1:0]),
    .check  (bind_check),
    .parity ()
  );

  // The overall parity is the XOR of the data bits whose column has even
  // weight. One flat tree is shallower than the encoder's check-then-parity
  // chain, which was the longest path from the lane 0 pins.
  for (genvar i = 0; i < BIND_DATA_BITS; i++) begin : g_parity_mask
    assign parity_mask[i] = !(^ecc_column(i));
  end

  assign node_parity = ^(data[NODE_DATA_BITS-1:0] & parity_mask[NODE_DATA_BITS-1:0]);
  assign adj_parity  = ^(data[ADJ_DATA_BITS-1:0] & parity_mask[ADJ_DATA_BITS-1:0]);
  assign bind_parity = ^(data[BIND_DATA_BITS-1:0] & parity_mask[BIND_DATA_BITS-1:0]);

  // Protected words
  assign node_word = {64'd0, node_parity, node_check, data[NODE_DATA_BITS-1:0]};
  assign adj_word  = {96'd0, adj_parity, adj_check, data[ADJ_DATA_BITS-1:0]};
  assign bind_word = {bind_parity, bind_check, (120 - BIND_DATA_BITS)'(0), data[BIND_DATA_BITS-1:0]};

  // Word to store. A write to a table is never a bad command, so the raw op
  // selects W and the normalization stays off this path.
  always_comb begin
    store_word = data;
    if (op == CMD_WRITE) begin
      case (table_id)
        TABLE_NODE:      store_word = node_word;
        TABLE_ADJACENCY: store_word = adj_word;
        TABLE_BINDING:   store_word = bind_word;
        default:         store_word = data;
      endcase
    end
  end

  assign slot_stack = slot_command ? {command_normal, store_word, 96'd0} : hdr_stack;

endmodule
