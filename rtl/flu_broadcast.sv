// ============================================================================
// flu_broadcast.sv : light sequencer and broadcast register
// ============================================================================
module flu_broadcast
  import flu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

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

  if (CYCLES_PER_LIGHT > 1) begin : g_phase
    localparam int PHASE_BITS = $clog2(CYCLES_PER_LIGHT);

    logic [PHASE_BITS-1:0] phase;

    assign phase_last = (phase == PHASE_BITS'(CYCLES_PER_LIGHT - 1));

    always_ff @(posedge clk) begin
      if (!rst_n || phase_last) begin
        phase <= '0;
      end else begin
        phase <= phase + 1'b1;
      end
    end
  end else begin : g_single
    assign phase_last = 1'b1;
  end

  assign light_last = ({1'b0, light} + 4'd1 >= light_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      light <= 3'd0;
    end else if (phase_last) begin
      light <= light_last ? 3'd0 : light + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= (light_count != 4'd0) && phase_last;
    end
  end

  always_ff @(posedge clk) begin
    bc_light <= light;
    bc_dir   <= light_dir[light];
    bc_color <= light_color[light];
  end

endmodule
