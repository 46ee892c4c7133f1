// ============================================================================
// ilm_secded_decode.sv : extended Hamming correction and detection
// ============================================================================

module ilm_secded_decode
  import pilica_pkg::*;
#(
  parameter int DATA_BITS  = 57,
  parameter int CHECK_BITS = 6
) (
  input  logic [DATA_BITS-1:0]  data,
  input  logic [CHECK_BITS-1:0] check,
  input  logic                  parity,
  output logic [DATA_BITS-1:0]  corrected,
  output logic                  single_error,
  output logic                  double_error
);

  logic [CHECK_BITS-1:0] recomputed;
  logic                  recomputed_parity;
  logic [CHECK_BITS-1:0] syndrome;
  logic                  word_parity;
  logic [DATA_BITS-1:0]  flip;
  logic                  syndrome_zero;
  logic                  syndrome_power;

  ilm_secded_encode #(
    .DATA_BITS  (DATA_BITS),
    .CHECK_BITS (CHECK_BITS)
  ) u_encode (
    .data   (data),
    .check  (recomputed),
    .parity (recomputed_parity)
  );

  assign syndrome    = check ^ recomputed;
  assign word_parity = (^data) ^ (^check) ^ parity;

  // Data bit to invert
  for (genvar i = 0; i < DATA_BITS; i++) begin : g_flip
    assign flip[i] = word_parity && (syndrome == CHECK_BITS'(ecc_column(i)));
  end

  assign corrected = data ^ flip;

  // Classification
  assign syndrome_zero  = (syndrome == '0);
  assign syndrome_power = !syndrome_zero && ((syndrome & (syndrome - 1'b1)) == '0);

  assign single_error = word_parity && (syndrome_zero || syndrome_power || (|flip));
  assign double_error = (!word_parity && !syndrome_zero) || (word_parity && !single_error);

endmodule
