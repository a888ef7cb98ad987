// ============================================================================
// flu_lut.sv : lane tables, write port and interpolation
// ============================================================================
module flu_lut
  import flu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  read,
  input  logic [3:0][7:0]       index,
  input  logic [3:0][5:0]       fraction,
  input  logic                  write,
  input  logic [1:0]            write_table,
  input  logic [7:0]            write_entry,
  input  logic [63:0]           write_data,
  output logic [11:0]           d0,
  output logic [11:0]           d1,
  output logic [11:0]           fr,
  output logic [2:0][11:0]      rr
);

  // --------------------------------------------------------------------------
  // Macro control
  // --------------------------------------------------------------------------

  // The read request is sampled on the same edge as the index, so every
  // enable and write pin comes straight from a reset flop.
  logic [3:0]  macro_enable;
  logic [3:0]  macro_write;
  logic [7:0]  entry;
  logic [63:0] data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 4'd0;
      macro_write  <= 4'd0;
    end else begin
      for (int table_number = 0; table_number < 4; table_number++) begin
        macro_write[table_number]  <= write && (write_table == 2'(table_number));
        macro_enable[table_number] <= read || (write && (write_table == 2'(table_number)));
      end
    end
  end

  // Entry and data serve a table write alone, so they load only then
  logic write_low_clk;
  logic write_high_clk;

  flu_clock_gate u_gate_write_low (
    .clk         (clk),
    .enable      (!rst_n || write),
    .test_enable (scan_en),
    .gated_clk   (write_low_clk)
  );

  flu_clock_gate u_gate_write_high (
    .clk         (clk),
    .enable      (!rst_n || write),
    .test_enable (scan_en),
    .gated_clk   (write_high_clk)
  );

  always_ff @(posedge write_low_clk) begin
    entry       <= write_entry;
    data[31:0]  <= write_data[31:0];
  end

  always_ff @(posedge write_high_clk) begin
    data[63:32] <= write_data[63:32];
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [3:0][7:0] address;
  logic [31:0]     d0_word;
  logic [31:0]     d1_word;
  logic [31:0]     fr_word;
  logic [63:0]     rr_word;

  for (genvar table_number = 0; table_number < 4; table_number++) begin : g_address
    assign address[table_number] = macro_write[table_number] ? entry : index[table_number];
  end

  flu_sram_1p_256x32 u_d0 (
    .clk    (clk),
    .enable (macro_enable[TABLE_D0]),
    .write  (macro_write[TABLE_D0]),
    .addr   (address[TABLE_D0]),
    .wdata  (data[31:0]),
    .rdata  (d0_word)
  );

  flu_sram_1p_256x32 u_d1 (
    .clk    (clk),
    .enable (macro_enable[TABLE_D1]),
    .write  (macro_write[TABLE_D1]),
    .addr   (address[TABLE_D1]),
    .wdata  (data[31:0]),
    .rdata  (d1_word)
  );

  flu_sram_1p_256x32 u_fr (
    .clk    (clk),
    .enable (macro_enable[TABLE_FR]),
    .write  (macro_write[TABLE_FR]),
    .addr   (address[TABLE_FR]),
    .wdata  (data[31:0]),
    .rdata  (fr_word)
  );

  flu_sram_1p_256x64 u_rr (
    .clk    (clk),
    .enable (macro_enable[TABLE_RR]),
    .write  (macro_write[TABLE_RR]),
    .addr   (address[TABLE_RR]),
    .wdata  (data),
    .rdata  (rr_word)
  );

  // --------------------------------------------------------------------------
  // Read data registers
  // --------------------------------------------------------------------------

  // Read access takes most of the period at the slow corner, so the macro
  // outputs go into these flops with no logic in between.
  logic [23:0]     d0_read;
  logic [23:0]     d1_read;
  logic [23:0]     fr_read;
  logic [59:0]     rr_read;
  logic [3:0][5:0] fraction_macro;
  logic [3:0][5:0] fraction_read;

  always_ff @(posedge clk) begin
    d0_read        <= d0_word[23:0];
    d1_read        <= d1_word[23:0];
    fr_read        <= fr_word[23:0];
    rr_read        <= rr_word[59:0];
    fraction_macro <= fraction;
    fraction_read  <= fraction_macro;
  end

  // --------------------------------------------------------------------------
  // Interpolation
  // --------------------------------------------------------------------------

  function automatic logic [11:0] interpolate(
    input logic [11:0]        value,
    input logic signed [11:0] delta,
    input logic [5:0]         position
  );
    logic signed [18:0] product;
    logic signed [13:0] sum;
    product = delta * $signed({1'b0, position});
    sum     = $signed({2'b00, value}) + 14'(product >>> 6);
    if (sum < 14'sd0) begin
      return 12'd0;
    end
    if (sum > 14'(TABLE_MAX)) begin
      return 12'(TABLE_MAX);
    end
    return sum[11:0];
  endfunction

  always_ff @(posedge clk) begin
    d0 <= interpolate(d0_read[11:0], $signed(d0_read[23:12]), fraction_read[TABLE_D0]);
    d1 <= interpolate(d1_read[11:0], $signed(d1_read[23:12]), fraction_read[TABLE_D1]);
    fr <= interpolate(fr_read[11:0], $signed(fr_read[23:12]), fraction_read[TABLE_FR]);
    for (int channel = 0; channel < 3; channel++) begin
      rr[channel] <= interpolate(rr_read[20 * channel +: 12],
                                 12'($signed(rr_read[20 * channel + 12 +: 8])),
                                 fraction_read[TABLE_RR]);
    end
  end

endmodule
