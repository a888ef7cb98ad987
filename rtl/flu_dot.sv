// ============================================================================
// flu_dot.sv : dot product of two s1.14 vectors
// ============================================================================
module flu_dot (
  input  logic        clk,
  input  logic [47:0] a,
  input  logic [47:0] b,
  output logic [16:0] dot
);

  // --------------------------------------------------------------------------
  // Stage 1: products
  // --------------------------------------------------------------------------
  logic signed [31:0] product    [3];
  logic        [30:0] product_s1 [3];

  for (genvar i = 0; i < 3; i++) begin : g_product
    assign product[i] = $signed(a[16*i +: 16]) * $signed(b[16*i +: 16]);
  end

  // Only the low 31 bits of each product reach the 17 kept bits of the sum.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      product_s1[i] <= product[i][30:0];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: sum
  // --------------------------------------------------------------------------
  logic [30:0] sum;

  assign sum = product_s1[0] + product_s1[1] + product_s1[2];

  always_ff @(posedge clk) begin
    dot <= sum[30:14];
  end

endmodule
