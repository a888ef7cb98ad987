// ============================================================================
// flu_front_mac.sv : signed multiply-add of the shared front
// ============================================================================
module flu_front_mac #(
  parameter int A_BITS   = 16,
  parameter int B_BITS   = 16,
  parameter int SUM_BITS = 32
) (
  input  logic signed [A_BITS-1:0]   a,
  input  logic signed [B_BITS-1:0]   b,
  input  logic signed [SUM_BITS-1:0] addend,
  output logic signed [SUM_BITS-1:0] sum
);

  assign sum = SUM_BITS'(a * b) + addend;

endmodule
