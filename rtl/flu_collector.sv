// ============================================================================
// flu_collector.sv : in-order result collector and output queue
// ============================================================================
module flu_collector
  import flu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   async_rst_n,
  input  logic                   scan_en,

  input  logic [LANES-1:0]       res_valid,
  input  logic [LANES-1:0][47:0] res_color,
  input  logic [LANES-1:0][15:0] res_tag,

  output logic                   result_arrive,
  output logic                   result_release,
  output logic                   output_full,

  output logic                   color_valid,
  input  logic                   color_ready,
  output logic [47:0]            color_rgb,
  output logic [15:0]            color_tag
);

  localparam int POINTER_BITS = $clog2(RESULT_QUEUE);

  // --------------------------------------------------------------------------
  // Deal order
  // --------------------------------------------------------------------------

  // Lanes return results in the order they were dealt, 0 to 3. Any valid bit
  // takes the expected lane's result, so a lane out of turn shows up as a
  // wrong tag rather than a lost result.
  logic [1:0]  expected_lane;
  logic [63:0] incoming;

  assign result_arrive = |res_valid;
  assign incoming      = {res_color[expected_lane], res_tag[expected_lane]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_lane <= 2'd0;
    end else begin
      expected_lane <= expected_lane + 2'(result_arrive);
    end
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  logic [POINTER_BITS-1:0]            write_pointer;
  logic [POINTER_BITS-1:0]            read_pointer;
  logic [POINTER_BITS:0]              queue_count;
  logic [RESULT_QUEUE-1:0][63:0]      queue_data;
  logic                               queue_empty;

  logic                               out_valid;
  logic                               out_free;
  logic                               load_queue;
  logic                               load_bypass;
  logic                               push;

  assign queue_empty = (queue_count == '0);
  assign output_full = out_valid;

  // color_valid is forced low at once by the asynchronous reset, while
  // out_valid keeps the synchronous reset for the logic behind it.
  assign out_free       = !out_valid || color_ready;
  assign load_queue     = out_free && !queue_empty;
  assign load_bypass    = out_free && queue_empty && result_arrive;
  assign push           = result_arrive && !load_bypass;
  assign result_release = load_queue || load_bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer  <= read_pointer + POINTER_BITS'(load_queue);
      queue_count   <= queue_count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(load_queue);
    end
  end

  // Every arriving result is written at the write pointer, which is free
  // because the dealer's credit keeps the queue from filling with a result
  // still in flight. Only a push moves the pointer on.
  for (genvar entry = 0; entry < RESULT_QUEUE; entry++) begin : g_entry
    logic entry_clk;

    flu_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_arrive && (write_pointer == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] data;

    always_ff @(posedge entry_clk) begin
      data <= incoming;
    end

    assign queue_data[entry] = data;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      color_valid <= 1'b0;
    end else begin
      color_valid <= rst_n && (!out_free || result_release);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= !out_free || result_release;
    end
  end

  always_ff @(posedge clk) begin
    if (load_queue) begin
      {color_rgb, color_tag} <= queue_data[read_pointer];
    end else if (load_bypass) begin
      {color_rgb, color_tag} <= incoming;
    end
  end

endmodule
