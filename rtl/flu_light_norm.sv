// ============================================================================
// flu_light_norm.sv : sequential normalizer of a light direction
// ============================================================================
module flu_light_norm
  import flu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [47:0] in_vector,
  output logic        done,
  output logic [47:0] out_vector
);

  // --------------------------------------------------------------------------
  // Step counter
  // --------------------------------------------------------------------------
  localparam int LAST_STEP = 26;

  logic [4:0] step;

  // Step 0 is the idle state, and the cycle of start. A start while busy is
  // ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= (step == 5'(LAST_STEP));
      if (step == 5'(LAST_STEP)) begin
        step <= 5'd0;
      end else if ((step != 5'd0) || start) begin
        step <= step + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------
  // Every product takes two passes through the multiplier, with the low and
  // then the high ten bits of its second operand. A pass started in step s
  // reaches the accumulator at the end of step s + 2.
  //
  //   steps 0 to 5     squares of x, y and z, summed
  //   step  8          leading pair and mantissa
  //   steps 9 and 10   mantissa times the seed's square
  //   steps 13 and 14  seed times the correction
  //   step  17         root y
  //   steps 18 to 23   x, y and z times the root
  //   steps 22 to 26   x, y and z rounded, clamped and written
  typedef enum logic [2:0] {
    PASS_NONE,
    PASS_SQUARE,
    PASS_NEWTON,
    PASS_REFINE,
    PASS_SCALE
  } pass_t;

  pass_t      pass;
  logic [1:0] axis;
  logic       high;
  logic       clear;
  logic       bias;
  logic       load_mantissa;
  logic       load_root;
  logic       write_result;

  always_comb begin
    case (step)
      5'd0:                                     pass = start ? PASS_SQUARE : PASS_NONE;
      5'd1, 5'd2, 5'd3, 5'd4, 5'd5:             pass = PASS_SQUARE;
      5'd9, 5'd10:                              pass = PASS_NEWTON;
      5'd13, 5'd14:                             pass = PASS_REFINE;
      5'd18, 5'd19, 5'd20, 5'd21, 5'd22, 5'd23: pass = PASS_SCALE;
      default:                                  pass = PASS_NONE;
    endcase
  end

  always_comb begin
    case (step)
      5'd2, 5'd3, 5'd20, 5'd21: axis = 2'd1;
      5'd4, 5'd5, 5'd22, 5'd23: axis = 2'd2;
      default:                  axis = 2'd0;
    endcase
  end

  assign high          = step inside {5'd1, 5'd3, 5'd5, 5'd10, 5'd14, 5'd19, 5'd21, 5'd23};
  assign clear         = step inside {5'd0, 5'd9, 5'd13, 5'd18, 5'd20, 5'd22};
  assign bias          = step inside {5'd18, 5'd20, 5'd22};
  assign load_mantissa = (step == 5'd8);
  assign load_root     = (step == 5'd17);
  assign write_result  = step inside {5'd22, 5'd24, 5'd26};

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------
  logic        [15:0] component;
  logic        [15:0] magnitude;
  logic        [16:0] factor;
  logic        [2:0]  pair;
  logic               short_vector;
  logic signed [33:0] accumulator;
  logic        [15:0] seed;
  logic        [15:0] square;
  logic        [19:0] correction;

  always_comb begin
    case (axis)
      2'd1:    component = in_vector[31:16];
      2'd2:    component = in_vector[47:32];
      default: component = in_vector[15:0];
    endcase
  end

  assign magnitude = component[15] ? 16'(-component) : component;

  // Every seed is below 2^15.
  flu_rsqrt_seed u_seed (
    .index     (factor[15:8]),
    .seed      (seed),
    .square    (square),
    .slope     (),
    .intercept ()
  );

  assign correction = 20'(20'd786432 - accumulator[31:12]);

  logic signed [16:0] operand_a;
  logic        [19:0] operand_b;

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    case (pass)
      PASS_SQUARE: begin
        operand_a = {1'b0, magnitude};
        operand_b = {4'd0, magnitude};
      end
      PASS_NEWTON: begin
        operand_a = {1'b0, factor[15:0]};
        operand_b = {4'd0, square};
      end
      PASS_REFINE: begin
        operand_a = {2'd0, seed[14:0]};
        operand_b = correction;
      end
      PASS_SCALE: begin
        operand_a = {component[15], component};
        operand_b = {3'd0, factor};
      end
      default: ;
    endcase
  end

  // --------------------------------------------------------------------------
  // Multiplier and accumulator
  // --------------------------------------------------------------------------
  // The operands drop to zero between passes, so the accumulator holds its
  // value without an enable. The three stages stop between normalizations,
  // when nothing reads them. The first pass loads in the cycle of start, and
  // its clear discards whatever the accumulator held.
  logic running;
  logic multiplier_clk;
  logic accumulator_clk;

  assign running = start || (step != 5'd0);

  flu_clock_gate u_gate_multiplier (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (multiplier_clk)
  );

  flu_clock_gate u_gate_accumulator (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  logic signed [16:0] multiplicand;
  logic        [9:0]  multiplier;
  logic               multiplier_high;
  logic               multiplier_clear;
  logic               multiplier_bias;

  always_ff @(posedge multiplier_clk) begin
    multiplicand     <= operand_a;
    multiplier       <= high ? operand_b[19:10] : operand_b[9:0];
    multiplier_high  <= high;
    multiplier_clear <= clear;
    multiplier_bias  <= bias;
  end

  logic signed [26:0] product;
  logic               product_high;
  logic               product_clear;
  logic               product_bias;

  always_ff @(posedge multiplier_clk) begin
    product       <= 27'(multiplicand * $signed({1'b0, multiplier}));
    product_high  <= multiplier_high;
    product_clear <= multiplier_clear;
    product_bias  <= multiplier_bias;
  end

  // A scaled component starts from 2^(k+2) instead of zero, so that the
  // final shift by k + 3 rounds half up without an adder of its own.
  logic signed [33:0] addend;
  logic        [33:0] start_value;
  logic signed [33:0] base;

  assign addend      = product_high ? 34'(product) <<< 10 : 34'(product);
  assign start_value = product_bias ? 34'd1 << (5'd10 + {2'd0, pair}) : 34'd0;
  assign base        = product_clear ? start_value : accumulator;

  always_ff @(posedge accumulator_clk) begin
    accumulator <= base + addend;
  end

  // --------------------------------------------------------------------------
  // Mantissa and root
  // --------------------------------------------------------------------------
  // The factor register holds the mantissa during the Newton step and the
  // root y after it. The pair counts from bit 16, where k is 8.
  logic [2:0]  lead_pair;
  logic [15:0] mantissa;

  always_comb begin
    lead_pair = 3'd0;
    for (int index = 1; index < 8; index++) begin
      if (accumulator[16 + 2*index +: 2] != 2'd0) begin
        lead_pair = 3'(index);
      end
    end
  end

  assign mantissa = 16'(accumulator[31:0] >> (5'd2 + {lead_pair, 1'b0}));

  always_ff @(posedge clk) begin
    if (load_mantissa) begin
      factor       <= {1'b0, mantissa};
      pair         <= lead_pair;
      short_vector <= (accumulator[33:16] == 18'd0);
    end else if (load_root) begin
      factor <= accumulator[33:17];
    end
  end

  // --------------------------------------------------------------------------
  // Shift, clamp and result
  // --------------------------------------------------------------------------
  localparam logic signed [23:0] ONE = 24'(UNIT);

  logic signed [23:0] rounded;
  logic signed [15:0] unit;

  assign rounded = 24'(accumulator >>> (5'd11 + {2'd0, pair}));
  assign unit    = (rounded > ONE)  ? 16'(ONE)
                 : (rounded < -ONE) ? 16'(-ONE)
                 : 16'(rounded);

  // Results arrive x first and shift in from the top, so that z ends in
  // the top field. A short vector gives (0, 0, 1.0).
  logic [15:0] result;

  assign result = !short_vector           ? unit
                : (step == 5'(LAST_STEP)) ? 16'(UNIT)
                :                           16'd0;

  always_ff @(posedge clk) begin
    if (write_result) begin
      out_vector <= {result, out_vector[47:16]};
    end
  end

endmodule
