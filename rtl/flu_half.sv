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
  // Stage 1: leading pair, table, Newton numerator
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
  logic [30:0] slope;
  logic [37:0] intercept;

  flu_rsqrt_seed u_seed (
    .index     (mantissa[15:8]),
    .seed      (seed),
    .square    (square),
    .slope     (slope),
    .intercept (intercept)
  );

  // The Newton step of the reciprocal square root is refolded so that only
  // small products follow the table. The refined value is
  // (numerator + seed * residue) >> 29, and the second term is below 2^27.
  logic [45:0] numerator;
  logic [23:0] residue_full;
  logic [11:0] residue;

  assign numerator    = {intercept, 8'd0} - mantissa[7:0] * slope;
  assign residue_full = mantissa[11:0] * square[11:0];
  assign residue      = residue_full[11:0];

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

  logic [45:0]        numerator_s1;
  logic [11:0]        residue_s1;
  logic [14:0]        seed_s1;
  logic signed [21:0] lifted_sum_s1;
  logic signed [21:0] lifted_half_s1;
  logic               short_s1;

  // Every seed is below 2^15.
  always_ff @(posedge clk) begin
    numerator_s1   <= numerator;
    residue_s1     <= residue;
    seed_s1        <= seed[14:0];
    lifted_sum_s1  <= lifted_sum;
    lifted_half_s1 <= lifted_half;
    short_s1       <= short;
  end

  // --------------------------------------------------------------------------
  // Stage 2: carry of the low term, products, rounding, saturation
  // --------------------------------------------------------------------------
  localparam logic signed [21:0] HIGH  = 22'sd65535;
  localparam logic signed [21:0] LOW   = -22'sd65536;
  localparam logic signed [39:0] ROUND = 40'sd131072;

  logic [27:0] low_sum;
  logic        carry;
  logic [16:0] reciprocal;

  // A carry out of bit 29 needs bits 28 and 27 of the numerator set.
  assign low_sum    = {1'b0, numerator_s1[26:0]} + seed_s1 * residue_s1;
  assign carry      = numerator_s1[28] & numerator_s1[27] & low_sum[27];
  assign reciprocal = numerator_s1[45:29];

  logic signed [39:0] product_nh;
  logic signed [39:0] product_vh;
  logic signed [21:0] rounded_nh;
  logic signed [21:0] rounded_vh;

  assign product_nh = lifted_sum_s1 * $signed({1'b0, reciprocal}) + (carry ? 40'(lifted_sum_s1) : 40'sd0) + ROUND;
  assign product_vh = lifted_half_s1 * $signed({1'b0, reciprocal}) + (carry ? 40'(lifted_half_s1) : 40'sd0) + ROUND;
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
