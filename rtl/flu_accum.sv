// ============================================================================
// flu_accum.sv : light term sums, clamp and result register
// ============================================================================
module flu_accum
  import flu_pkg::*;
(
  input  logic             clk,
  input  logic             datapath_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             term_first,
  input  logic             term_last,
  input  logic [15:0]      term_tag,
  input  logic [2:0][8:0]  primary,
  input  logic [2:0][8:0]  secondary,
  output logic             res_valid,
  output logic [47:0]      res_color,
  output logic [15:0]      res_tag
);

  // Eight terms of at most 510 fit in 12 bits
  logic [2:0][11:0] primary_sum;
  logic [2:0][11:0] secondary_sum;
  logic [15:0]      tag;
  logic             finished;

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      finished <= 1'b0;
    end else begin
      finished <= term_last;
    end
  end

  // The sums run on between fragments. The first slot restarts them, and the
  // result register samples them one cycle after the last slot.
  always_ff @(posedge datapath_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      primary_sum[channel]   <= (term_first ? 12'd0 : primary_sum[channel]) + 12'(primary[channel]);
      secondary_sum[channel] <= (term_first ? 12'd0 : secondary_sum[channel]) + 12'(secondary[channel]);
    end
  end

  // The tag loads at the first slot alone, behind a gate of its own on the
  // free clock, which the datapath gate's window always covers.
  logic tag_clk;

  flu_clock_gate u_gate_tag (
    .clk         (clk),
    .enable      (!rst_n || term_first),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag <= term_tag;
  end

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------

  function automatic logic [7:0] saturate(input logic [11:0] sum);
    return (sum > 12'd255) ? 8'd255 : sum[7:0];
  endfunction

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= finished;
    end
  end

  always_ff @(posedge datapath_clk) begin
    res_tag   <= tag;
    res_color <= {saturate(primary_sum[0]), saturate(primary_sum[1]), saturate(primary_sum[2]),
                  saturate(secondary_sum[0]), saturate(secondary_sum[1]), saturate(secondary_sum[2])};
  end

endmodule
