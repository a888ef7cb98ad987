// ============================================================================
// flu_front.sv : normal, view vector and N.V on shared multipliers
// ============================================================================
module flu_front
  import flu_pkg::*;
(
  input  logic        clk,
  input  logic        datapath_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_quat,
  input  logic [47:0] in_view,
  output logic        out_valid,
  output logic [47:0] out_normal,
  output logic [47:0] out_view,
  output logic [16:0] out_nv,
  output logic        early_valid,
  output logic [47:0] early_normal,
  output logic [47:0] early_view
);

  localparam int LATENCY = 8;

  localparam logic signed [17:0] ONE = 18'(UNIT);

  // --------------------------------------------------------------------------
  // Phase line
  // --------------------------------------------------------------------------
  // phase[e] is high in the cycle after a fragment passed edge e. Operands
  // are chosen by this position, not by a count modulo 4, so that fragments
  // may come at any spacing of four cycles or more.
  logic [LATENCY:1] phase;

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[LATENCY-1:1], in_valid};
    end
  end

  assign out_valid = phase[LATENCY];

  // --------------------------------------------------------------------------
  // Group clocks
  // --------------------------------------------------------------------------
  // Each group loads only at the phases whose values are read later. The
  // gates take the free clock to stand at the level of the datapath gate,
  // whose window holds every phase, and reset opens them as it opens that
  // gate.
  logic       start_load;
  logic       square_load;
  logic       seed_load;
  logic       axis_load;
  logic       newton_load;
  logic       aligned_load;
  logic       view_scaled_load;
  logic [2:0] scale_load;
  logic       normal_load;
  logic       result_load;

  assign start_load       = !rst_n || in_valid;
  assign square_load      = !rst_n || in_valid || phase[1] || phase[2];
  assign seed_load        = !rst_n || phase[1] || phase[3];
  assign axis_load        = !rst_n || phase[1];
  assign newton_load      = !rst_n || phase[1] || phase[2] || phase[3] || phase[4];
  assign aligned_load     = !rst_n || phase[2];
  assign view_scaled_load = !rst_n || phase[4];
  assign normal_load      = !rst_n || phase[5];
  assign result_load      = !rst_n || phase[7];

  // Unit 0 also squares the reciprocal, from the operands of edge 4
  assign scale_load[0] = !rst_n || phase[3] || phase[4] || phase[5] || phase[6];
  assign scale_load[1] = !rst_n || phase[4] || phase[5] || phase[6];
  assign scale_load[2] = !rst_n || phase[4] || phase[5] || phase[6];

  logic [1:0] cross_clk;
  logic       view_hold_clk;
  logic [1:0] square_clk;
  logic       seed_clk;
  logic       norm2_clk;
  logic       axis_z_clk;
  logic       newton_clk;
  logic       aligned_clk;
  logic       view_scaled_clk;
  logic [2:0] scale_clk;
  logic       normal_clk;
  logic       out_normal_clk;
  logic       out_view_clk;
  logic       out_nv_clk;

  flu_clock_gate u_gate_cross_0 (
    .clk         (clk),
    .enable      (start_load),
    .test_enable (scan_en),
    .gated_clk   (cross_clk[0])
  );

  flu_clock_gate u_gate_cross_1 (
    .clk         (clk),
    .enable      (start_load),
    .test_enable (scan_en),
    .gated_clk   (cross_clk[1])
  );

  flu_clock_gate u_gate_view_hold (
    .clk         (clk),
    .enable      (start_load),
    .test_enable (scan_en),
    .gated_clk   (view_hold_clk)
  );

  flu_clock_gate u_gate_square_0 (
    .clk         (clk),
    .enable      (square_load),
    .test_enable (scan_en),
    .gated_clk   (square_clk[0])
  );

  flu_clock_gate u_gate_square_1 (
    .clk         (clk),
    .enable      (square_load),
    .test_enable (scan_en),
    .gated_clk   (square_clk[1])
  );

  flu_clock_gate u_gate_seed (
    .clk         (clk),
    .enable      (seed_load),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  flu_clock_gate u_gate_norm2 (
    .clk         (clk),
    .enable      (axis_load),
    .test_enable (scan_en),
    .gated_clk   (norm2_clk)
  );

  flu_clock_gate u_gate_axis_z (
    .clk         (clk),
    .enable      (axis_load),
    .test_enable (scan_en),
    .gated_clk   (axis_z_clk)
  );

  flu_clock_gate u_gate_newton (
    .clk         (clk),
    .enable      (newton_load),
    .test_enable (scan_en),
    .gated_clk   (newton_clk)
  );

  flu_clock_gate u_gate_aligned (
    .clk         (clk),
    .enable      (aligned_load),
    .test_enable (scan_en),
    .gated_clk   (aligned_clk)
  );

  flu_clock_gate u_gate_view_scaled (
    .clk         (clk),
    .enable      (view_scaled_load),
    .test_enable (scan_en),
    .gated_clk   (view_scaled_clk)
  );

  flu_clock_gate u_gate_scale_0 (
    .clk         (clk),
    .enable      (scale_load[0]),
    .test_enable (scan_en),
    .gated_clk   (scale_clk[0])
  );

  flu_clock_gate u_gate_scale_1 (
    .clk         (clk),
    .enable      (scale_load[1]),
    .test_enable (scan_en),
    .gated_clk   (scale_clk[1])
  );

  flu_clock_gate u_gate_scale_2 (
    .clk         (clk),
    .enable      (scale_load[2]),
    .test_enable (scan_en),
    .gated_clk   (scale_clk[2])
  );

  flu_clock_gate u_gate_normal (
    .clk         (clk),
    .enable      (normal_load),
    .test_enable (scan_en),
    .gated_clk   (normal_clk)
  );

  flu_clock_gate u_gate_out_normal (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (out_normal_clk)
  );

  flu_clock_gate u_gate_out_view (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (out_view_clk)
  );

  flu_clock_gate u_gate_out_nv (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (out_nv_clk)
  );

  // ==========================================================================
  // Stages 1 to 3: sums of squares
  // ==========================================================================
  // Stage 1 squares the quaternion, stage 2 forms the rotated axis as
  // (x+z)^2 + (w+y)^2 - S and (y+z)^2 + (w-x)^2 - S, stage 3 squares the view.
  logic signed [15:0] quat_x;
  logic signed [15:0] quat_y;
  logic signed [15:0] quat_z;
  logic signed [15:0] quat_w;
  logic [3:0][16:0]   cross_q;
  logic        [47:0] view_hold;
  logic signed [15:0] view_component [3];

  assign {quat_w, quat_z, quat_y, quat_x} = in_quat;

  always_ff @(posedge cross_clk[0]) begin
    cross_q[0] <= 17'(quat_x) + 17'(quat_z);
    cross_q[1] <= 17'(quat_w) + 17'(quat_y);
  end

  always_ff @(posedge cross_clk[1]) begin
    cross_q[2] <= 17'(quat_y) + 17'(quat_z);
    cross_q[3] <= 17'(quat_w) - 17'(quat_x);
  end

  always_ff @(posedge view_hold_clk) begin
    view_hold <= in_view;
  end

  for (genvar i = 0; i < 3; i++) begin : g_view
    assign view_component[i] = $signed(view_hold[16*i +: 16]);
  end

  logic signed [16:0] square_a [2];
  logic signed [16:0] square_b [2];
  logic        [33:0] square_sum   [2];
  logic [1:0][33:0]   square_sum_q;

  always_comb begin
    if (phase[1]) begin
      square_a[0] = cross_q[0];
      square_b[0] = cross_q[1];
      square_a[1] = cross_q[2];
      square_b[1] = cross_q[3];
    end else if (phase[2]) begin
      square_a[0] = 17'(view_component[0]);
      square_b[0] = 17'(view_component[1]);
      square_a[1] = 17'(view_component[2]);
      square_b[1] = '0;
    end else begin
      square_a[0] = 17'(quat_z);
      square_b[0] = 17'(quat_w);
      square_a[1] = 17'(quat_x);
      square_b[1] = 17'(quat_y);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_squares
    flu_front_squares u_squares (
      .a   (square_a[i]),
      .b   (square_b[i]),
      .sum (square_sum[i])
    );

    always_ff @(posedge square_clk[i]) begin
      square_sum_q[i] <= square_sum[i];
    end
  end

  // ==========================================================================
  // Stages 2 and 4: leading pair and seed
  // ==========================================================================
  // The quaternion's S = z^2 + w^2 + x^2 + y^2 passes in stage 2 and the
  // view's squared length in stage 4, both as the sum of the two registers.
  logic [32:0] norm2;
  logic [33:0] norm2_pairs;
  logic [4:0]  lead_k;
  logic [4:0]  align;
  logic [15:0] mantissa;
  logic [15:0] seed;
  logic [15:0] seed_square;

  assign norm2       = 33'(square_sum_q[0] + square_sum_q[1]);
  assign norm2_pairs = {1'b0, norm2};

  // Below 2^14 the pair stays at 7 to keep the shift defined, and the short
  // flag discards the result.
  always_comb begin
    lead_k = 5'd7;
    for (int pair = 8; pair <= 16; pair++) begin
      if (norm2_pairs[2*pair +: 2] != 2'b00) begin
        lead_k = 5'(pair);
      end
    end
  end

  assign align    = 5'((lead_k << 1) - 5'd14);
  assign mantissa = 16'(norm2 >> align);

  flu_rsqrt_seed u_seed (
    .index     (mantissa[15:8]),
    .seed      (seed),
    .square    (seed_square),
    .slope     (),
    .intercept ()
  );

  logic [4:0]  lead_k_q;
  logic [14:0] seed_q;
  logic [32:0] norm2_q;
  logic signed [33:0] axis_z_q;
  logic        short_normal;
  logic        short_view;

  always_ff @(posedge seed_clk) begin
    seed_q <= seed[14:0];
  end

  always_ff @(posedge norm2_clk) begin
    norm2_q <= norm2;
  end

  always_ff @(posedge axis_z_clk) begin
    axis_z_q <= 34'($signed({1'b0, square_sum_q[0]}) - $signed({1'b0, square_sum_q[1]}));
  end

  always_ff @(posedge datapath_clk) begin
    lead_k_q <= lead_k;
    if (phase[1]) begin
      short_normal <= norm2 < 33'(QUAT_MIN_NORM2);
    end
    if (phase[3]) begin
      short_view <= norm2 < 33'(VECTOR_MIN_NORM2);
    end
  end

  // ==========================================================================
  // Stages 3 to 6: Newton step
  // ==========================================================================
  // Stages 3 and 5 keep t = bits 23:12 of m * square. The product
  // (m * square) >> 12 lies within 2^18 +- 2^11, so it equals 2^18 + t and the
  // correction is 2^19 - t. Stages 4 and 6 then form
  // y = (seed * ~t + seed * (2^19 + 1)) >> 17. Both operands of m * square are
  // offset by 2^15 to fit the signed unit, and (m + square) << 15 restores the
  // low 24 bits of the product.
  logic               product_step;
  logic signed [15:0] newton_a;
  logic signed [15:0] newton_b;
  logic signed [34:0] newton_addend;
  logic signed [34:0] newton_sum;
  logic        [8:0]  offset_low;
  logic signed [11:0] newton_t;
  logic        [16:0] reciprocal;

  assign product_step = phase[2] || phase[4];

  assign offset_low = newton_a[8:0] + newton_b[8:0];

  always_comb begin
    if (product_step) begin
      newton_addend = 35'({offset_low, 15'd0});
    end else begin
      newton_addend = 35'({newton_a[14:0], 4'd0, newton_a[14:0]});
    end
  end

  flu_front_mac #(
    .A_BITS   (16),
    .B_BITS   (16),
    .SUM_BITS (35)
  ) u_newton (
    .a      (newton_a),
    .b      (newton_b),
    .addend (newton_addend),
    .sum    (newton_sum)
  );

  assign newton_t   = newton_sum[23:12];
  assign reciprocal = newton_sum[33:17];

  always_ff @(posedge newton_clk) begin
    if (product_step) begin
      newton_a <= $signed({1'b0, seed_q});
      newton_b <= ~16'(newton_t);
    end else begin
      newton_a <= $signed(mantissa ^ 16'h8000);
      newton_b <= $signed(seed_square ^ 16'h8000);
    end
  end

  // ==========================================================================
  // Stage 3: rotated axis aligned to the norm
  // ==========================================================================
  // |M| never exceeds S < 2^(2k+2), so M >> (2k - 17) fits 20 bits
  logic        [3:0]  axis_shift;
  logic signed [33:0] axis    [3];
  logic signed [19:0] aligned_q [3];

  assign axis_shift = 4'((lead_k_q << 1) - 5'd17);
  assign axis[0]    = 34'($signed({1'b0, square_sum_q[0]}) - $signed({1'b0, norm2_q}));
  assign axis[1]    = 34'($signed({1'b0, square_sum_q[1]}) - $signed({1'b0, norm2_q}));
  assign axis[2]    = axis_z_q;

  // Held to edge 5, where the scale units take them
  always_ff @(posedge aligned_clk) begin
    for (int i = 0; i < 3; i++) begin
      aligned_q[i] <= 20'(axis[i] >>> axis_shift);
    end
  end

  // ==========================================================================
  // Stage 5: view scaled to a fixed rounding shift
  // ==========================================================================
  // |v| < 2^(k+1), so v << (15 - k) fits 17 bits and
  // rshift(v * y, k + 3) = rshift((v << (15 - k)) * y, 18).
  logic        [2:0]  view_shift;
  logic signed [16:0] view_scaled_q [3];

  assign view_shift = ~lead_k_q[2:0];

  always_ff @(posedge view_scaled_clk) begin
    for (int i = 0; i < 3; i++) begin
      view_scaled_q[i] <= 17'(view_component[i]) <<< view_shift;
    end
  end

  // ==========================================================================
  // Stages 5 to 8: scale units
  // ==========================================================================
  // Unit 0 squares the quaternion's y into r in stage 5. All three units form
  // N in stage 6, V in stage 7 and the products of N.V in stage 8.
  logic [2:0][19:0]   scale_a;
  logic [2:0][17:0]   scale_b;
  logic signed [37:0] scale_round;
  logic signed [37:0] scale_sum [3];
  logic        [16:0] norm_inverse;
  logic signed [15:0] normal_q [3];

  always_comb begin
    if (phase[5]) begin
      scale_round = 38'sd1 <<< 19;
    end else if (phase[6]) begin
      scale_round = 38'sd1 <<< 17;
    end else begin
      scale_round = '0;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_scale
    flu_front_mac #(
      .A_BITS   (20),
      .B_BITS   (18),
      .SUM_BITS (38)
    ) u_scale (
      .a      (scale_a[i]),
      .b      (scale_b[i]),
      .addend (scale_round),
      .sum    (scale_sum[i])
    );
  end

  assign norm_inverse = scale_sum[0][33:17];

  // Round and clamp, N in stage 6 and V in stage 7
  logic signed [17:0] rounded [3];
  logic signed [15:0] clamped [3];
  logic               short;

  assign short = phase[5] ? short_normal : short_view;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      rounded[i] = phase[5] ? 18'(scale_sum[i] >>> 20) : 18'(scale_sum[i] >>> 18);
      if (rounded[i] > ONE) begin
        clamped[i] = 16'(ONE);
      end else if (rounded[i] < -ONE) begin
        clamped[i] = 16'(-ONE);
      end else begin
        clamped[i] = 16'(rounded[i]);
      end
    end
    if (short) begin
      clamped[0] = '0;
      clamped[1] = '0;
      clamped[2] = 16'(ONE);
    end
  end

  always_ff @(posedge normal_clk) begin
    normal_q <= clamped;
  end

  // Operand registers, loaded at edges 4 to 7
  for (genvar i = 0; i < 3; i++) begin : g_operand
    always_ff @(posedge scale_clk[i]) begin
      if (phase[5]) begin
        scale_a[i] <= 20'(view_scaled_q[i]);
      end else if (phase[6]) begin
        scale_a[i] <= 20'(normal_q[i]);
      end else if (phase[3] && i == 0) begin
        scale_a[i] <= 20'(reciprocal);
      end else begin
        scale_a[i] <= aligned_q[i];
      end
      if (phase[4]) begin
        scale_b[i] <= 18'(norm_inverse);
      end else if (phase[6]) begin
        scale_b[i] <= 18'(clamped[i]);
      end else begin
        scale_b[i] <= 18'(reciprocal);
      end
    end
  end

  // ==========================================================================
  // Stage 8: N.V and result registers
  // ==========================================================================
  // The true sum fits 31 bits, so the products are added modulo 2^31
  logic [30:0] dot_sum;

  assign dot_sum = 31'(scale_sum[0]) + 31'(scale_sum[1]) + 31'(scale_sum[2]);

  // N and V also leave one cycle early, from the cycle after edge 7 and held
  // as the result registers hold them. They are those registers' next values,
  // so the early outputs add no register.
  assign early_valid  = phase[7];
  assign early_normal = phase[7] ? {16'(scale_a[2]), 16'(scale_a[1]), 16'(scale_a[0])} : out_normal;
  assign early_view   = phase[7] ? {16'(scale_b[2]), 16'(scale_b[1]), 16'(scale_b[0])} : out_view;

  always_ff @(posedge out_normal_clk) begin
    out_normal <= early_normal;
  end

  always_ff @(posedge out_view_clk) begin
    out_view <= early_view;
  end

  always_ff @(posedge out_nv_clk) begin
    out_nv <= dot_sum[30:14];
  end

endmodule
