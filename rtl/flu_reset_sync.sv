// ============================================================================
// flu_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================
module flu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In test mode the reset pin drives the synchronized reset directly, so
  // that scan shift and capture control every asynchronous reset from a port.
  assign sync_rst_n = test_mode ? rst_n : second_stage;

endmodule
