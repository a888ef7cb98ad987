// ============================================================================
// flu_rsqrt.sv : pipelined reciprocal square root
// ============================================================================
module flu_rsqrt (
  input  logic        clk,
  input  logic [33:0] x,
  output logic [17:0] y,
  output logic [4:0]  k
);

  localparam int LATENCY = 3;

  // --------------------------------------------------------------------------
  // Stage 1: leading pair, mantissa, seed
  // --------------------------------------------------------------------------
  logic [4:0]  lead_k;
  logic [4:0]  align;
  logic [15:0] mantissa;
  logic [15:0] seed;
  logic [15:0] square;

  // Below 2^14 the pair stays at 7 to keep the shift defined. The caller
  // discards such results.
  always_comb begin
    lead_k = 5'd7;
    for (int pair = 8; pair <= 16; pair++) begin
      if (x[2*pair] || x[2*pair+1]) begin
        lead_k = 5'(pair);
      end
    end
  end

  assign align    = 5'((lead_k << 1) - 5'd14);
  assign mantissa = 16'(x >> align);

  flu_rsqrt_seed u_seed (
    .index     (mantissa[15:8]),
    .seed      (seed),
    .square    (square),
    .slope     (),
    .intercept ()
  );

  logic [15:0] mantissa_s1;
  logic [14:0] seed_s1;
  logic [15:0] square_s1;
  logic [4:0]  k_s1;

  // Every seed is below 2^15.
  always_ff @(posedge clk) begin
    mantissa_s1 <= mantissa;
    seed_s1     <= seed[14:0];
    square_s1   <= square;
    k_s1        <= lead_k;
  end

  // --------------------------------------------------------------------------
  // Stage 2: Newton correction
  // --------------------------------------------------------------------------
  logic [31:0] scaled;
  logic [19:0] correction;

  assign scaled     = mantissa_s1 * square_s1;
  assign correction = 20'(20'd786432 - 20'(scaled >> 12));

  logic [14:0] seed_s2;
  logic [19:0] correction_s2;
  logic [4:0]  k_s2;

  always_ff @(posedge clk) begin
    seed_s2       <= seed_s1;
    correction_s2 <= correction;
    k_s2          <= k_s1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: refined reciprocal
  // --------------------------------------------------------------------------
  logic [34:0] refined;

  assign refined = seed_s2 * correction_s2;

  always_ff @(posedge clk) begin
    y <= refined[34:17];
    k <= k_s2;
  end

endmodule
