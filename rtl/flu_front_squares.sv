// ============================================================================
// flu_front_squares.sv : sum of two squares of the shared front
// ============================================================================
module flu_front_squares (
  input  logic signed [16:0] a,
  input  logic signed [16:0] b,
  output logic        [33:0] sum
);

  logic [33:0] square_a;
  logic [33:0] square_b;

  assign square_a = 34'(a * a);
  assign square_b = 34'(b * b);
  assign sum      = square_a + square_b;

endmodule
