// ============================================================================
// flu_spare_cluster.sv : spare cells for metal-only fixes
// ============================================================================
// One cluster of library cells that no logic uses. Every input and output of
// its cells is a port, and so are its two ties: the parent ties each input
// to this cluster's own tie ports and leaves the outputs open. A fix that
// uses spare cells is written on these ports, so that the resynthesized
// design holds the same cells under the same names as the edited layout.
//
// The spare flop runs on the level's core clock without a clock gate and
// resets with the level's synchronized core reset, so that the clock tree
// balances it with the other sinks and a fix that uses it changes no clock
// net. With PCLK_FLOPS = 2 the cluster holds two more flops on the APB
// clock, reset by the APB side's synchronized reset. Every cell is kept,
// since nothing reads its outputs.
module flu_spare_cluster #(
  parameter int PCLK_FLOPS = 0
) (
  // Clocks and resets of the spare flops
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       prst_n,

  // Ties of this cluster
  output logic       tie_hi,
  output logic       tie_lo,

  // Two-input gates
  input  logic [1:0] nand_a,
  input  logic [1:0] nand_b,
  output logic [1:0] nand_y,
  input  logic [1:0] nor_a,
  input  logic [1:0] nor_b,
  output logic [1:0] nor_y,

  // Inverters
  input  logic [1:0] inv_a,
  output logic [1:0] inv_y,

  // Complex gates and a select
  input  logic       a21oi_a1,
  input  logic       a21oi_a2,
  input  logic       a21oi_b1,
  output logic       a21oi_y,
  input  logic       o21ai_a1,
  input  logic       o21ai_a2,
  input  logic       o21ai_b1,
  output logic       o21ai_y,
  input  logic       xor_a,
  input  logic       xor_b,
  output logic       xor_x,
  input  logic       mux_a0,
  input  logic       mux_a1,
  input  logic       mux_s,
  output logic       mux_x,

  // Repeater, hold delay and antenna diode
  input  logic       buf_a,
  output logic       buf_x,
  input  logic       dly_a,
  output logic       dly_x,
  input  logic       diode_a,

  // State bits: one on clk, and PCLK_FLOPS on pclk
  input  logic       dff_d,
  output logic       dff_q,
  input  logic [1:0] pdff_d,
  output logic [1:0] pdff_q
);

  (* keep *) sg13g2_tiehi u_tie_hi (.L_HI (tie_hi));
  (* keep *) sg13g2_tielo u_tie_lo (.L_LO (tie_lo));

  (* keep *) sg13g2_nand2_1 u_nand_0 (.A (nand_a[0]), .B (nand_b[0]), .Y (nand_y[0]));
  (* keep *) sg13g2_nand2_1 u_nand_1 (.A (nand_a[1]), .B (nand_b[1]), .Y (nand_y[1]));
  (* keep *) sg13g2_nor2_1  u_nor_0  (.A (nor_a[0]),  .B (nor_b[0]),  .Y (nor_y[0]));
  (* keep *) sg13g2_nor2_1  u_nor_1  (.A (nor_a[1]),  .B (nor_b[1]),  .Y (nor_y[1]));
  (* keep *) sg13g2_inv_1   u_inv_0  (.A (inv_a[0]), .Y (inv_y[0]));
  (* keep *) sg13g2_inv_1   u_inv_1  (.A (inv_a[1]), .Y (inv_y[1]));

  (* keep *) sg13g2_a21oi_1 u_a21oi (.A1 (a21oi_a1), .A2 (a21oi_a2), .B1 (a21oi_b1), .Y (a21oi_y));
  (* keep *) sg13g2_o21ai_1 u_o21ai (.A1 (o21ai_a1), .A2 (o21ai_a2), .B1 (o21ai_b1), .Y (o21ai_y));
  (* keep *) sg13g2_xor2_1  u_xor   (.A (xor_a), .B (xor_b), .X (xor_x));
  (* keep *) sg13g2_mux2_1  u_mux   (.A0 (mux_a0), .A1 (mux_a1), .S (mux_s), .X (mux_x));

  (* keep *) sg13g2_buf_2         u_buf   (.A (buf_a), .X (buf_x));
  (* keep *) sg13g2_dlygate4sd3_1 u_dly   (.A (dly_a), .X (dly_x));
  (* keep *) sg13g2_antennanp     u_diode (.A (diode_a));

  (* keep *) sg13g2_dfrbpq_1 u_dff (.CLK (clk), .D (dff_d), .RESET_B (rst_n), .Q (dff_q));

  if (PCLK_FLOPS == 2) begin : g_pclk
    (* keep *) sg13g2_dfrbpq_1 u_pdff_0 (.CLK (pclk), .D (pdff_d[0]), .RESET_B (prst_n), .Q (pdff_q[0]));
    (* keep *) sg13g2_dfrbpq_1 u_pdff_1 (.CLK (pclk), .D (pdff_d[1]), .RESET_B (prst_n), .Q (pdff_q[1]));
  end else begin : g_no_pclk
    assign pdff_q = 2'b00;
  end

endmodule
