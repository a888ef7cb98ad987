// ============================================================================
// flu_shade.sv : primary and secondary terms of one light
// ============================================================================
module flu_shade
  import flu_pkg::*;
(
  input  logic               clk,
  input  logic signed [16:0] nl,
  input  logic [11:0]        d0,
  input  logic [11:0]        d1,
  input  logic [11:0]        fr,
  input  logic [2:0][11:0]   rr,
  input  logic [95:0]        color,
  input  logic               light_valid,
  output logic [2:0][8:0]    primary,
  output logic [2:0][8:0]    secondary
);

  // Channel c (R = 0) of a color word sits in byte 2 - c
  logic [2:0][7:0] ambient;
  logic [2:0][7:0] diffuse;
  logic [2:0][7:0] specular0;
  logic [2:0][7:0] specular1;

  for (genvar channel = 0; channel < 3; channel++) begin : g_unpack
    assign ambient[channel]   = color[72 + 8 * (2 - channel) +: 8];
    assign diffuse[channel]   = color[48 + 8 * (2 - channel) +: 8];
    assign specular0[channel] = color[24 + 8 * (2 - channel) +: 8];
    assign specular1[channel] = color[8 * (2 - channel) +: 8];
  end

  // --------------------------------------------------------------------------
  // Stage 1: diffuse, specular 0, reflection and specular 1 partial terms
  // --------------------------------------------------------------------------

  logic [14:0]       nl_clamped;
  logic [2:0][22:0]  diffuse_product;
  logic [2:0][19:0]  specular0_product;
  logic [2:0][23:0]  reflection_product;
  logic [2:0][15:0]  specular1_low_product;
  logic [2:0][15:0]  specular1_high_product;

  always_comb begin
    if (nl <= 17'sd0) begin
      nl_clamped = 15'd0;
    end else if (nl >= 17'(UNIT)) begin
      nl_clamped = 15'(UNIT);
    end else begin
      nl_clamped = nl[14:0];
    end
  end

  // Specular 1 leaves this stage as two partial products, one for each half
  // of the color, so that the chain of three multiplications from the
  // reflection to the Fresnel term splits evenly over the two stages.
  for (genvar channel = 0; channel < 3; channel++) begin : g_stage1
    assign diffuse_product[channel]        = diffuse[channel] * nl_clamped;
    assign specular0_product[channel]      = specular0[channel] * d0;
    assign reflection_product[channel]     = rr[channel] * d1;
    assign specular1_low_product[channel]  = specular1[channel][3:0] * reflection_product[channel][23:12];
    assign specular1_high_product[channel] = specular1[channel][7:4] * reflection_product[channel][23:12];
  end

  logic [2:0][8:0]  primary_term;
  logic [2:0][7:0]  specular0_term;
  logic [2:0][15:0] specular1_low;
  logic [2:0][15:0] specular1_high;
  logic [11:0]      fresnel;
  logic             secondary_enable;

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      primary_term[channel]   <= light_valid ? 9'(ambient[channel]) + 9'(diffuse_product[channel][22:14]) : 9'd0;
      specular0_term[channel] <= specular0_product[channel][19:12];
      specular1_low[channel]  <= specular1_low_product[channel];
      specular1_high[channel] <= specular1_high_product[channel];
    end
    fresnel          <= fr;
    secondary_enable <= light_valid && (nl > 17'sd0);
  end

  // --------------------------------------------------------------------------
  // Stage 2: specular 1 and Fresnel weighting
  // --------------------------------------------------------------------------

  // Specular 0 enters above the binary point, which gives the same floor as
  // adding it after the shift.
  logic [2:0][20:0] specular_total;
  logic [2:0][20:0] fresnel_product;

  for (genvar channel = 0; channel < 3; channel++) begin : g_stage2
    assign specular_total[channel]  = 21'(specular1_low[channel])
                                    + (21'(specular1_high[channel]) << 4)
                                    + (21'(specular0_term[channel]) << 12);
    assign fresnel_product[channel] = 21'(specular_total[channel][20:12]) * 21'(fresnel);
  end

  always_ff @(posedge clk) begin
    primary <= primary_term;
    for (int channel = 0; channel < 3; channel++) begin
      secondary[channel] <= secondary_enable ? fresnel_product[channel][20:12] : 9'd0;
    end
  end

endmodule
