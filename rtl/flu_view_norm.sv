// ============================================================================
// flu_view_norm.sv : normalizes a vector of three s16 components
// ============================================================================
module flu_view_norm
  import flu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [47:0] in_vector,
  output logic        out_valid,
  output logic [47:0] out_vector
);

  // must equal LATENCY of flu_rsqrt
  localparam int RSQRT_LATENCY = 3;

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------
  logic [6:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], in_valid};
    end
  end

  assign out_valid = valid[6];

  // --------------------------------------------------------------------------
  // Stage 1: squared length
  // --------------------------------------------------------------------------
  logic signed [15:0] component [3];
  logic signed [31:0] square    [3];
  logic        [31:0] length2;

  for (genvar axis = 0; axis < 3; axis++) begin : g_square
    assign component[axis] = $signed(in_vector[16*axis +: 16]);
    assign square[axis]    = component[axis] * component[axis];
  end

  assign length2 = square[0] + square[1] + square[2];

  logic [31:0] length2_s1;
  logic [47:0] vector_s1;

  always_ff @(posedge clk) begin
    length2_s1 <= length2;
    vector_s1  <= in_vector;
  end

  // --------------------------------------------------------------------------
  // Stages 2 to 4: reciprocal square root
  // --------------------------------------------------------------------------
  logic [17:0] reciprocal;
  logic [4:0]  k;

  flu_rsqrt u_rsqrt (
    .clk (clk),
    .x   ({2'b00, length2_s1}),
    .y   (reciprocal),
    .k   (k)
  );

  logic [47:0] vector_delay [2:RSQRT_LATENCY+1];
  logic        short_delay  [2:RSQRT_LATENCY+1];

  always_ff @(posedge clk) begin
    vector_delay[2] <= vector_s1;
    short_delay[2]  <= length2_s1 < 32'(VECTOR_MIN_NORM2);
    for (int stage = 3; stage <= RSQRT_LATENCY + 1; stage++) begin
      vector_delay[stage] <= vector_delay[stage-1];
      short_delay[stage]  <= short_delay[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: scale by the reciprocal
  // --------------------------------------------------------------------------
  logic signed [33:0] scaled    [3];
  logic signed [33:0] scaled_s5 [3];
  logic        [4:0]  k_s5;
  logic               short_s5;

  for (genvar axis = 0; axis < 3; axis++) begin : g_scale
    assign scaled[axis] = $signed(vector_delay[RSQRT_LATENCY+1][16*axis +: 16])
                        * $signed({16'd0, reciprocal});
  end

  always_ff @(posedge clk) begin
    scaled_s5 <= scaled;
    k_s5      <= k;
    short_s5  <= short_delay[RSQRT_LATENCY+1];
  end

  // --------------------------------------------------------------------------
  // Stage 6: round, clamp, hold
  // --------------------------------------------------------------------------
  localparam logic signed [33:0] ONE = 34'(UNIT);

  logic [4:0]         shift;
  logic signed [33:0] rounded [3];
  logic signed [15:0] unit    [3];
  logic        [47:0] result;

  assign shift = k_s5 + 5'd3;

  for (genvar axis = 0; axis < 3; axis++) begin : g_round
    assign rounded[axis] = (scaled_s5[axis] + (34'sd1 <<< (shift - 5'd1))) >>> shift;
    assign unit[axis]    = rounded[axis] > ONE  ? 16'(ONE)
                         : rounded[axis] < -ONE ? 16'(-ONE)
                         : 16'(rounded[axis]);
  end

  assign result = short_s5 ? {16'(UNIT), 32'd0} : {unit[2], unit[1], unit[0]};

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      out_vector <= result;
    end
  end

endmodule
