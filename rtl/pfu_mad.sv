// Exact multiply-add of a signed coefficient and an unsigned tile coordinate.
module pfu_mad #(
  parameter int MULTIPLICAND_W = 32,
  parameter int ADDEND_W = 41,
  parameter int RESULT_W = 42
) (
  input  logic [MULTIPLICAND_W-1:0] multiplicand,   // signed
  input  logic [7:0]                multiplier,     // unsigned
  input  logic [ADDEND_W-1:0]       addend,         // signed
  output logic [RESULT_W-1:0]       result
);

  logic signed [RESULT_W-1:0] multiplicand_wide;
  logic signed [RESULT_W-1:0] multiplier_wide;
  logic signed [RESULT_W-1:0] addend_wide;

  // OPERANDS
  // RESULT_W holds the exact sum, so truncating the wide product loses nothing.
  assign multiplicand_wide = RESULT_W'(signed'(multiplicand));
  assign multiplier_wide = RESULT_W'(multiplier);
  assign addend_wide = RESULT_W'(signed'(addend));

  // MULTIPLY-ADD
  assign result = addend_wide + multiplicand_wide * multiplier_wide;

endmodule
