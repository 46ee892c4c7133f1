// ============================================================================
// ilm_secded_encode.sv : extended Hamming check-bit encoder
// ============================================================================

module ilm_secded_encode
  import pilica_pkg::*;
#(
  parameter int DATA_BITS  = 57,
  parameter int CHECK_BITS = 6
) (
  input  logic [DATA_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check,
  output logic                  parity
);

  // Check bits
  for (genvar j = 0; j < CHECK_BITS; j++) begin : g_check
    logic [DATA_BITS-1:0] mask;
    for (genvar i = 0; i < DATA_BITS; i++) begin : g_mask
      assign mask[i] = ecc_column(i)[j];
    end
    assign check[j] = ^(data & mask);
  end

  // Overall parity
  assign parity = (^data) ^ (^check);

endmodule
