// ============================================================================
// flu_half.sv : half-vector terms N.H and V.H
// ============================================================================
module flu_half
  import flu_pkg::*;
(
  input  logic        clk,
  input  logic [16:0] nl,
  input  logic [16:0] nv,
  input  logic [16:0] lv,
  output logic [16:0] nh,
  output logic [16:0] vh
);

  // --------------------------------------------------------------------------
  // Stage 1: leading pair, seed, Newton correction
  // --------------------------------------------------------------------------
  // half of s = 2.0 + 2 L.V, which is also 1.0 + L.V
  logic signed [17:0] half_s;
  logic               short;
  logic [3:0]         lead_k;
  logic [15:0]        mantissa;

  assign half_s = $signed({lv[16], lv}) + 18'(UNIT);
  assign short  = half_s < 18'(HALF_MIN / 2);

  // X = s << 8 lies below 2^26, so k is 8 to 12 and the mantissa is a
  // fixed window of half_s for each k.
  always_comb begin
    if (half_s[16:15] != 2'b00) begin
      lead_k   = 4'd12;
      mantissa = half_s[16:1];
    end else if (half_s[14:13] != 2'b00) begin
      lead_k   = 4'd11;
      mantissa = {half_s[14:0], 1'b0};
    end else if (half_s[12:11] != 2'b00) begin
      lead_k   = 4'd10;
      mantissa = {half_s[12:0], 3'b0};
    end else if (half_s[10:9] != 2'b00) begin
      lead_k   = 4'd9;
      mantissa = {half_s[10:0], 5'b0};
    end else begin
      lead_k   = 4'd8;
      mantissa = {half_s[8:0], 7'b0};
    end
  end

  logic [15:0] seed;
  logic [15:0] square;

  flu_rsqrt_seed u_seed (
    .index  (mantissa[15:8]),
    .seed   (seed),
    .square (square)
  );

  logic [31:0] scaled;
  logic [19:0] correction;

  assign scaled     = mantissa * square;
  assign correction = 20'(20'd786432 - 20'(scaled >> 12));

  // The shift by k + 6 after the product becomes a fixed shift by 18 once
  // the operands are scaled by 2^(12 - k).
  logic [2:0]         lift;
  logic signed [17:0] sum_nl_nv;
  logic signed [21:0] lifted_sum;
  logic signed [21:0] lifted_half;

  assign lift        = 3'(4'd12 - lead_k);
  assign sum_nl_nv   = $signed({nl[16], nl}) + $signed({nv[16], nv});
  assign lifted_sum  = 22'(sum_nl_nv) <<< lift;
  assign lifted_half = 22'(half_s) <<< lift;

  logic [14:0]        seed_s1;
  logic [19:0]        correction_s1;
  logic signed [21:0] lifted_sum_s1;
  logic signed [21:0] lifted_half_s1;
  logic               short_s1;

  always_ff @(posedge clk) begin
    seed_s1        <= seed[14:0];
    correction_s1  <= correction;
    lifted_sum_s1  <= lifted_sum;
    lifted_half_s1 <= lifted_half;
    short_s1       <= short;
  end

  // --------------------------------------------------------------------------
  // Stage 2: reciprocal, products, rounding, saturation
  // --------------------------------------------------------------------------
  localparam logic signed [21:0] HIGH = 22'sd65535;
  localparam logic signed [21:0] LOW  = -22'sd65536;

  logic [34:0]        refined;
  logic [16:0]        reciprocal;
  logic signed [39:0] product_nh;
  logic signed [39:0] product_vh;
  logic signed [21:0] rounded_nh;
  logic signed [21:0] rounded_vh;

  assign refined    = seed_s1 * correction_s1;
  assign reciprocal = refined[33:17];
  assign product_nh = lifted_sum_s1 * $signed({1'b0, reciprocal}) + 40'sd131072;
  assign product_vh = lifted_half_s1 * $signed({1'b0, reciprocal}) + 40'sd131072;
  assign rounded_nh = 22'(product_nh >>> 18);
  assign rounded_vh = 22'(product_vh >>> 18);

  always_ff @(posedge clk) begin
    if (short_s1) begin
      nh <= '0;
      vh <= '0;
    end else begin
      nh <= rounded_nh > HIGH ? 17'(HIGH) : rounded_nh < LOW ? 17'(LOW) : 17'(rounded_nh);
      vh <= rounded_vh > HIGH ? 17'(HIGH) : rounded_vh < LOW ? 17'(LOW) : 17'(rounded_vh);
    end
  end

endmodule
