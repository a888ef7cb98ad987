// ============================================================================
// flu_dealer_spacing.sv : formal check of the dealer's lane spacing
// ============================================================================
module flu_dealer_spacing
  import flu_pkg::*;
#(
  parameter int SPACING = 4
)
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   light_count,

  input  logic         head_valid,
  input  logic [127:0] head_data,

  input  logic         write_request,
  input  logic [1:0]   write_table,
  input  logic [7:0]   write_entry,
  input  logic [63:0]  write_data,

  input  logic         result_arrive,
  input  logic         result_released
);

  localparam int WINDOW = SPACING - 1;

  // --------------------------------------------------------------------------
  // Dealer
  // --------------------------------------------------------------------------

  logic             head_take;
  logic             lanes_idle;
  logic [LANES-1:0] bus_valid;
  logic             bus_write;
  logic [63:0]      bus_quat;
  logic [47:0]      bus_view;
  logic [15:0]      bus_tag;

  flu_dealer u_dealer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .light_count    (light_count),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_take      (head_take),
    .write_request  (write_request),
    .write_table    (write_table),
    .write_entry    (write_entry),
    .write_data     (write_data),
    .result_arrive  (result_arrive),
    .result_released (result_released),
    .lanes_idle     (lanes_idle),
    .bus_valid      (bus_valid),
    .bus_write      (bus_write),
    .bus_quat       (bus_quat),
    .bus_view       (bus_view),
    .bus_tag        (bus_tag)
  );

  // --------------------------------------------------------------------------
  // Reset in the first cycle
  // --------------------------------------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Recent fragment deals
  // --------------------------------------------------------------------------

  // A table write raises every valid bit but never enters the front, so only
  // valid without write counts as a deal.
  logic [LANES-1:0] deal;

  assign deal = bus_valid & ~{LANES{bus_write}};

  // The history is cleared by reset because the lanes share the dealer's
  // reset, and a fragment in flight is dropped with it.
  logic [LANES-1:0][WINDOW-1:0] recent;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        recent[lane] <= '0;
      end else begin
        recent[lane] <= WINDOW'({recent[lane], deal[lane]});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  always_comb begin
    if (started) begin
      assert ((deal & (deal - 1'b1)) == '0);
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(deal[lane] && (recent[lane] != '0)));
      end
    end
  end

endmodule
