// ============================================================================
// flu_broadcast.sv : light sequencer and broadcast register
// ============================================================================
module flu_broadcast
  import flu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  lanes_idle,
  input  logic                  head_take,

  input  logic [3:0]            light_count,
  input  logic [7:0][47:0]      light_dir,
  input  logic [7:0][95:0]      light_color,

  output logic                  bc_valid,
  output logic [2:0]            bc_light,
  output logic [47:0]           bc_dir,
  output logic [95:0]           bc_color
);

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // Each light is held CYCLES_PER_LIGHT cycles and marked valid in the last
  // of them. With no light enabled the sequencer stays on light 0.
  logic [2:0] light;
  logic       phase_last;
  logic       light_last;
  logic       advance;

  // The sequence stops while no lane holds a fragment and none is being
  // dealt. A lane sums the terms of its N slots, so the light at which a
  // fragment starts does not change its color. The broadcast moves again on
  // the deal, nine cycles before that lane's first slot, so a light left
  // beyond a new light count has passed by then.
  assign advance = head_take || !lanes_idle;

  if (CYCLES_PER_LIGHT > 1) begin : g_phase
    localparam int PHASE_BITS = $clog2(CYCLES_PER_LIGHT);

    logic [PHASE_BITS-1:0] phase;

    assign phase_last = (phase == PHASE_BITS'(CYCLES_PER_LIGHT - 1));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase <= '0;
      end else if (advance) begin
        phase <= phase_last ? '0 : phase + 1'b1;
      end
    end
  end else begin : g_single
    assign phase_last = 1'b1;
  end

  assign light_last = ({1'b0, light} + 4'd1 >= light_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      light <= 3'd0;
    end else if (advance && phase_last) begin
      light <= light_last ? 3'd0 : light + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast register
  // --------------------------------------------------------------------------

  // The register loads during reset as well, so that it leaves reset
  // holding light 0.
  logic broadcast_enable;
  logic dir_clk;
  logic color_high_clk;
  logic color_low_clk;

  assign broadcast_enable = advance || !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else if (advance) begin
      bc_valid <= (light_count != 4'd0) && phase_last;
    end
  end

  always_ff @(posedge clk) begin
    if (broadcast_enable) begin
      bc_light <= light;
    end
  end

  flu_clock_gate u_gate_bc_dir (
    .clk         (clk),
    .enable      (broadcast_enable),
    .test_enable (scan_en),
    .gated_clk   (dir_clk)
  );

  flu_clock_gate u_gate_bc_color_high (
    .clk         (clk),
    .enable      (broadcast_enable),
    .test_enable (scan_en),
    .gated_clk   (color_high_clk)
  );

  flu_clock_gate u_gate_bc_color_low (
    .clk         (clk),
    .enable      (broadcast_enable),
    .test_enable (scan_en),
    .gated_clk   (color_low_clk)
  );

  always_ff @(posedge dir_clk) begin
    bc_dir <= light_dir[light];
  end

  always_ff @(posedge color_high_clk) begin
    bc_color[95:48] <= light_color[light][95:48];
  end

  always_ff @(posedge color_low_clk) begin
    bc_color[47:0] <= light_color[light][47:0];
  end

endmodule
