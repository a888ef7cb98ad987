// ============================================================================
// flu_pkg.sv : shared constants of the lighting unit
// ============================================================================
package flu_pkg;

  // Sizing
  localparam int CYCLES_PER_LIGHT = 1;
  localparam int LANES            = 4;
  localparam int MAX_LIGHTS       = 8;
  localparam int RESULT_QUEUE     = 32;

  // Formats
  localparam int UNIT      = 16384;
  localparam int TABLE_MAX = 4095;

  // Thresholds
  localparam int QUAT_MIN_NORM2   = 1 << 20;
  localparam int VECTOR_MIN_NORM2 = 1 << 16;
  localparam int HALF_MIN         = 1 << 8;

  // Table numbers
  localparam logic [1:0] TABLE_D0 = 2'd0;
  localparam logic [1:0] TABLE_D1 = 2'd1;
  localparam logic [1:0] TABLE_FR = 2'd2;
  localparam logic [1:0] TABLE_RR = 2'd3;

  // Table input selects
  localparam logic [2:0] SEL_NH = 3'd0;
  localparam logic [2:0] SEL_VH = 3'd1;
  localparam logic [2:0] SEL_NV = 3'd2;
  localparam logic [2:0] SEL_NL = 3'd3;
  localparam logic [2:0] SEL_LV = 3'd4;

  // Register map
  localparam logic [13:0] CTRL_ADDR    = 14'h0000;
  localparam logic [13:0] LIGHT_BASE   = 14'h0100;
  localparam logic [13:0] TABLE_BASE   = 14'h2000;

endpackage
