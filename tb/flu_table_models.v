// ============================================================================
// flu_table_models.v : table macro models with access counts
// ============================================================================
// The kit's functional memory behind the macros' own ports, with a monitor
// that counts reads and writes at the pins. Both the RTL and the netlists
// instantiate the macros by name, so the bench takes the same count in
// both without reaching into the design.

// ============================================================================
// Table macro access counts
// ============================================================================
// One slot per table macro, numbered 4 x lane + table. Every monitor writes
// only its own slot, and the bench reads them all at the end of a run.
package flu_tb_tables;

  localparam int MACROS = 16;

  int    monitors   [MACROS];
  int    reads      [MACROS];
  int    writes     [MACROS];
  int    collisions [MACROS];
  string unplaced   [$];

endpackage

// ============================================================================
// Monitor
// ============================================================================
module flu_table_monitor (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN
);

  string path;
  int    lane = -1;
  int    table_number = -1;
  int    found;
  int    macro = -1;

  function automatic int find(string text, string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++)
      if (text.substr(i, i + pattern.len() - 1) == pattern)
        return i;
    return -1;
  endfunction

  // The path holds u_laneN and u_TABLE.u_macro in the RTL
  // (dut.u_lane0.u_lut.u_d0.u_macro) and in a netlist, where the names below
  // the lane are joined into one escaped name.
  initial begin
    path = $sformatf("%m");
    found = find(path, "u_lane");
    if (found >= 0 && found + 6 < path.len() && path[found + 6] >= "0" && path[found + 6] <= "3")
      lane = int'(path[found + 6]) - int'("0");
    table_number = find(path, "u_d0.u_macro") >= 0 ? 0 :
                   find(path, "u_d1.u_macro") >= 0 ? 1 :
                   find(path, "u_fr.u_macro") >= 0 ? 2 :
                   find(path, "u_rr.u_macro") >= 0 ? 3 : -1;
    if (lane < 0 || table_number < 0) begin
      flu_tb_tables::unplaced.push_back(path);
    end else begin
      macro = 4 * lane + table_number;
      flu_tb_tables::monitors[macro]++;
    end
  end

  // Accesses
  always @(posedge A_CLK) begin
    if (macro >= 0 && A_MEN === 1'b1) begin
      if (A_REN === 1'b1)
        flu_tb_tables::reads[macro]++;
      if (A_WEN === 1'b1)
        flu_tb_tables::writes[macro]++;
      if (A_REN === 1'b1 && A_WEN === 1'b1)
        flu_tb_tables::collisions[macro]++;
    end
  end

endmodule

// ============================================================================
// Macros
// ============================================================================
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire              A_CLK,
  input  wire              A_MEN,
  input  wire              A_WEN,
  input  wire              A_REN,
  input  wire [7:0]        A_ADDR,
  input  wire [31:0]       A_DIN,
  input  wire              A_DLY,
  output wire [31:0]       A_DOUT,
  input  wire [31:0]       A_BM,
  input  wire              A_BIST_CLK,
  input  wire              A_BIST_EN,
  input  wire              A_BIST_MEN,
  input  wire              A_BIST_WEN,
  input  wire              A_BIST_REN,
  input  wire [7:0]        A_BIST_ADDR,
  input  wire [31:0]       A_BIST_DIN,
  input  wire [31:0]       A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) u_memory (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  flu_table_monitor u_monitor (
    .A_CLK (A_CLK),
    .A_MEN (A_MEN),
    .A_WEN (A_WEN),
    .A_REN (A_REN)
  );

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire              A_CLK,
  input  wire              A_MEN,
  input  wire              A_WEN,
  input  wire              A_REN,
  input  wire [7:0]        A_ADDR,
  input  wire [63:0]       A_DIN,
  input  wire              A_DLY,
  output wire [63:0]       A_DOUT,
  input  wire [63:0]       A_BM,
  input  wire              A_BIST_CLK,
  input  wire              A_BIST_EN,
  input  wire              A_BIST_MEN,
  input  wire              A_BIST_WEN,
  input  wire              A_BIST_REN,
  input  wire [7:0]        A_BIST_ADDR,
  input  wire [63:0]       A_BIST_DIN,
  input  wire [63:0]       A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) u_memory (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  flu_table_monitor u_monitor (
    .A_CLK (A_CLK),
    .A_MEN (A_MEN),
    .A_WEN (A_WEN),
    .A_REN (A_REN)
  );

endmodule
