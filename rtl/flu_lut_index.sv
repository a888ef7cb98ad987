// ============================================================================
// flu_lut_index.sv : table index and fraction from dot products
// ============================================================================
module flu_lut_index
  import flu_pkg::*;
(
  input  logic                clk,
  input  logic [3:0][2:0]     select,
  input  logic [3:0]          mode,
  input  logic signed [16:0]  nh,
  input  logic signed [16:0]  vh,
  input  logic signed [16:0]  nv,
  input  logic signed [16:0]  nl,
  input  logic signed [16:0]  lv,
  output logic [3:0][7:0]     index,
  output logic [3:0][5:0]     fraction
);

  localparam logic signed [17:0] POSITION_MAX = 18'(UNIT - 1);

  logic signed [16:0] term     [4];
  logic signed [17:0] shifted  [4];
  logic signed [17:0] centered [4];
  logic [13:0]        position [4];

  for (genvar table_number = 0; table_number < 4; table_number++) begin : g_table

    // Input select
    always_comb begin
      case (select[table_number])
        SEL_NH:  term[table_number] = nh;
        SEL_VH:  term[table_number] = vh;
        SEL_NV:  term[table_number] = nv;
        SEL_NL:  term[table_number] = nl;
        SEL_LV:  term[table_number] = lv;
        default: term[table_number] = 17'sd0;
      endcase
    end

    // Map [-1, +1] onto the table in mode 1
    assign centered[table_number] = 18'(term[table_number]) + 18'sd16384;
    assign shifted[table_number]  = mode[table_number] ? (centered[table_number] >>> 1) : 18'(term[table_number]);

    // Clamp to the table range
    always_comb begin
      if (shifted[table_number] < 18'sd0) begin
        position[table_number] = 14'd0;
      end else if (shifted[table_number] > POSITION_MAX) begin
        position[table_number] = 14'(POSITION_MAX);
      end else begin
        position[table_number] = shifted[table_number][13:0];
      end
    end

    always_ff @(posedge clk) begin
      index[table_number]    <= position[table_number][13:6];
      fraction[table_number] <= position[table_number][5:0];
    end

  end

endmodule
