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
  output logic                   result_released,
  output logic                   output_full,

  output logic                   color_valid,
  input  logic                   color_ready,
  output logic [47:0]            color_rgb,
  output logic [15:0]            color_tag
);

  localparam int COUNT_BITS = $clog2(RESULT_QUEUE) + 1;

  // --------------------------------------------------------------------------
  // Deal order
  // --------------------------------------------------------------------------

  // Lanes return results in the order they were dealt, 0 to 3. Any valid bit
  // takes the expected lane's result, so a lane out of turn shows up as a
  // wrong tag rather than a lost result. The expected lane is kept one-hot,
  // so the far results pass a single and-or on their way to the queue.
  logic [LANES-1:0] expected_lane;
  logic [63:0]      incoming;

  assign result_arrive = |res_valid;

  always_comb begin
    incoming = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      incoming |= {res_color[lane], res_tag[lane]} & {64{expected_lane[lane]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_lane <= LANES'(1);
    end else if (result_arrive) begin
      expected_lane <= {expected_lane[LANES-2:0], expected_lane[LANES-1]};
    end
  end

  // --------------------------------------------------------------------------
  // Queue control for both values of color_ready
  // --------------------------------------------------------------------------

  // Every register that color_ready steers has its next value formed here
  // from registered state, once for each value of color_ready, and the port
  // only selects between the two at the register. Index 1 holds the case of
  // color_ready high, index 0 that of color_ready low.
  logic [RESULT_QUEUE-1:0] write_select;
  logic [RESULT_QUEUE-1:0] read_select;
  logic [COUNT_BITS-1:0]   queue_count;
  logic                    queue_empty;
  logic                    out_valid;

  logic [1:0]              out_free;
  logic [1:0]              load_queue;
  logic [1:0]              push;
  logic [1:0]              release_result;

  assign queue_empty = (queue_count == '0);
  assign output_full = out_valid;

  assign out_free[1] = 1'b1;
  assign out_free[0] = !out_valid;

  for (genvar ready = 0; ready < 2; ready++) begin : g_ready
    assign load_queue[ready]     = out_free[ready] && !queue_empty;
    assign push[ready]           = result_arrive && !(out_free[ready] && queue_empty);
    assign release_result[ready] = out_free[ready] && (!queue_empty || result_arrive);
  end

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------

  // Both pointers are one-hot, so an entry's write enable and read select
  // are single register bits.
  logic [RESULT_QUEUE-1:0] write_advanced;
  logic [RESULT_QUEUE-1:0] read_advanced;
  logic [COUNT_BITS-1:0]   count_up;
  logic [COUNT_BITS-1:0]   count_down;

  logic [1:0][RESULT_QUEUE-1:0] write_select_next;
  logic [1:0][RESULT_QUEUE-1:0] read_select_next;
  logic [1:0][COUNT_BITS-1:0]   queue_count_next;

  assign write_advanced = {write_select[RESULT_QUEUE-2:0], write_select[RESULT_QUEUE-1]};
  assign read_advanced  = {read_select[RESULT_QUEUE-2:0], read_select[RESULT_QUEUE-1]};
  assign count_up       = queue_count + 1'b1;
  assign count_down     = queue_count - 1'b1;

  always_comb begin
    for (int ready = 0; ready < 2; ready++) begin
      write_select_next[ready] = push[ready] ? write_advanced : write_select;
      read_select_next[ready]  = load_queue[ready] ? read_advanced : read_select;

      if (push[ready] && !load_queue[ready]) begin
        queue_count_next[ready] = count_up;
      end else if (load_queue[ready] && !push[ready]) begin
        queue_count_next[ready] = count_down;
      end else begin
        queue_count_next[ready] = queue_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= RESULT_QUEUE'(1);
      read_select  <= RESULT_QUEUE'(1);
      queue_count  <= '0;
    end else begin
      write_select <= write_select_next[color_ready];
      read_select  <= read_select_next[color_ready];
      queue_count  <= queue_count_next[color_ready];
    end
  end

  // --------------------------------------------------------------------------
  // Queue entries
  // --------------------------------------------------------------------------

  // Every arriving result is written at the write pointer, which is free
  // because the dealer's credit keeps the queue from filling with a result
  // still in flight. Only a push moves the pointer on.
  logic [RESULT_QUEUE-1:0][63:0] queue_data;
  logic [63:0]                   queue_head;

  for (genvar entry = 0; entry < RESULT_QUEUE; entry++) begin : g_entry
    logic entry_clk;

    flu_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_arrive && write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] data;

    always_ff @(posedge entry_clk) begin
      data <= incoming;
    end

    assign queue_data[entry] = data;
  end

  // The head is an and-or of the entries under the one-hot read select.
  always_comb begin
    queue_head = '0;
    for (int entry = 0; entry < RESULT_QUEUE; entry++) begin
      queue_head |= queue_data[entry] & {64{read_select[entry]}};
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // The dealer sees each release a cycle late from this register and makes
  // up the difference in its own credit count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_released <= 1'b0;
    end else begin
      result_released <= release_result[color_ready];
    end
  end

  // color_valid is forced low at once by the asynchronous reset, while
  // out_valid keeps the synchronous reset for the logic behind it.
  logic [1:0] valid_next;

  assign valid_next[1] = release_result[1];
  assign valid_next[0] = out_valid || release_result[0];

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      color_valid <= 1'b0;
    end else begin
      color_valid <= rst_n && valid_next[color_ready];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_next[color_ready];
    end
  end

  // An empty queue passes the arriving result straight to the output.
  logic [63:0]      output_next;
  logic [1:0][63:0] output_candidate;

  assign output_next = queue_empty ? incoming : queue_head;

  for (genvar ready = 0; ready < 2; ready++) begin : g_output
    assign output_candidate[ready] = release_result[ready] ? output_next : {color_rgb, color_tag};
  end

  always_ff @(posedge clk) begin
    {color_rgb, color_tag} <= output_candidate[color_ready];
  end

endmodule
