// ============================================================================
// flu_quat_normal.sv : quaternion to unit normal
// ============================================================================
module flu_quat_normal
  import flu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_quat,
  output logic        out_valid,
  output logic [47:0] out_normal
);

  // must equal LATENCY of flu_rsqrt
  localparam int RSQRT_LATENCY = 3;
  localparam int LAST_DELAY    = RSQRT_LATENCY + 1;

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
  // Stage 1: squared norm and rotated axis
  // --------------------------------------------------------------------------
  logic signed [15:0] qx;
  logic signed [15:0] qy;
  logic signed [15:0] qz;
  logic signed [15:0] qw;

  assign {qw, qz, qy, qx} = in_quat;

  logic signed [31:0] xx;
  logic signed [31:0] yy;
  logic signed [31:0] zz;
  logic signed [31:0] ww;
  logic signed [31:0] xz;
  logic signed [31:0] wy;
  logic signed [31:0] yz;
  logic signed [31:0] wx;

  assign xx = qx * qx;
  assign yy = qy * qy;
  assign zz = qz * qz;
  assign ww = qw * qw;
  assign xz = qx * qz;
  assign wy = qw * qy;
  assign yz = qy * qz;
  assign wx = qw * qx;

  logic        [32:0] norm2;
  logic signed [33:0] axis [3];

  assign norm2   = 33'(xx) + 33'(yy) + 33'(zz) + 33'(ww);
  assign axis[0] = (34'(xz) + 34'(wy)) <<< 1;
  assign axis[1] = (34'(yz) - 34'(wx)) <<< 1;
  assign axis[2] = 34'(ww) + 34'(zz) - 34'(xx) - 34'(yy);

  logic        [32:0] norm2_s1;
  logic signed [33:0] axis_s1 [3];

  always_ff @(posedge clk) begin
    norm2_s1 <= norm2;
    axis_s1  <= axis;
  end

  // --------------------------------------------------------------------------
  // Stages 2 to 4: reciprocal square root
  // --------------------------------------------------------------------------
  logic [17:0] reciprocal;
  logic [4:0]  k;

  flu_rsqrt u_rsqrt (
    .clk (clk),
    .x   ({1'b0, norm2_s1}),
    .y   (reciprocal),
    .k   (k)
  );

  logic signed [33:0] axis_delay  [2:LAST_DELAY][3];
  logic               short_delay [2:LAST_DELAY];

  always_ff @(posedge clk) begin
    axis_delay[2]  <= axis_s1;
    short_delay[2] <= norm2_s1 < 33'(QUAT_MIN_NORM2);
    for (int stage = 3; stage <= LAST_DELAY; stage++) begin
      axis_delay[stage]  <= axis_delay[stage-1];
      short_delay[stage] <= short_delay[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: reciprocal of the norm, aligned axis
  // --------------------------------------------------------------------------
  logic        [35:0] reciprocal2;
  logic        [4:0]  align;
  logic signed [19:0] aligned [3];

  assign reciprocal2 = reciprocal * reciprocal;
  assign align       = 5'((k << 1) - 5'd17);

  // |axis| never exceeds the squared norm, so 20 bits hold the aligned value
  for (genvar i = 0; i < 3; i++) begin : g_align
    assign aligned[i] = 20'(axis_delay[LAST_DELAY][i] >>> align);
  end

  logic        [16:0] inverse_s5;
  logic signed [19:0] aligned_s5 [3];
  logic               short_s5;

  always_ff @(posedge clk) begin
    inverse_s5 <= reciprocal2[33:17];
    aligned_s5 <= aligned;
    short_s5   <= short_delay[LAST_DELAY];
  end

  // --------------------------------------------------------------------------
  // Stage 6: scale, round, clamp, hold
  // --------------------------------------------------------------------------
  localparam logic signed [17:0] ONE = 18'(UNIT);

  logic signed [37:0] product [3];
  logic signed [17:0] rounded [3];
  logic signed [15:0] unit    [3];
  logic        [47:0] result;

  for (genvar i = 0; i < 3; i++) begin : g_scale
    assign product[i] = aligned_s5[i] * $signed({1'b0, inverse_s5}) + 38'sd524288;
    assign rounded[i] = 18'(product[i] >>> 20);
    assign unit[i]    = rounded[i] > ONE  ? 16'(ONE)
                      : rounded[i] < -ONE ? 16'(-ONE)
                      : 16'(rounded[i]);
  end

  assign result = short_s5 ? {16'(UNIT), 32'd0} : {unit[2], unit[1], unit[0]};

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      out_normal <= result;
    end
  end

endmodule
