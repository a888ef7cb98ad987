// ============================================================================
// flu_dealer.sv : round-robin dealer onto the fragment bus
// ============================================================================
module flu_dealer
  import flu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   light_count,

  input  logic         head_valid,
  input  logic [127:0] head_data,
  output logic         head_take,

  input  logic         write_request,
  input  logic [1:0]   write_table,
  input  logic [7:0]   write_entry,
  input  logic [63:0]  write_data,

  input  logic         result_arrive,
  input  logic         result_released,
  output logic         lanes_idle,
  output logic [5:0]   results_owed,

  output logic [3:0]   bus_valid,
  output logic         bus_write,
  output logic [63:0]  bus_quat,
  output logic [47:0]  bus_view,
  output logic [15:0]  bus_tag
);

  localparam int INTERVAL_MAX  = MAX_LIGHTS * CYCLES_PER_LIGHT;
  localparam int INTERVAL_BITS = $clog2(INTERVAL_MAX);
  localparam int CREDIT_BITS   = $clog2(RESULT_QUEUE + 1);

  // --------------------------------------------------------------------------
  // Lane intervals
  // --------------------------------------------------------------------------

  // A lane takes a new fragment max(N, 1) * CYCLES_PER_LIGHT cycles after
  // its last one. Each lane counts down the rest of its interval.
  logic [INTERVAL_BITS-1:0]            interval_last;
  logic [LANES-1:0][INTERVAL_BITS-1:0] busy_count;
  logic [1:0]                          next_lane;
  logic                                lane_free;

  always_comb begin
    if (light_count == 4'd0) begin
      interval_last = INTERVAL_BITS'(CYCLES_PER_LIGHT - 1);
    end else begin
      interval_last = INTERVAL_BITS'(light_count * CYCLES_PER_LIGHT - 1);
    end
  end

  assign lane_free = (busy_count[next_lane] == '0);

  // --------------------------------------------------------------------------
  // Result credits
  // --------------------------------------------------------------------------

  // Fragments in flight plus results queued never pass the output queue's
  // depth, so the lanes never stall.
  logic [CREDIT_BITS-1:0] credit_count;
  logic [CREDIT_BITS-1:0] in_flight;
  logic                   credit_free;

  assign lanes_idle = (in_flight == '0);

  // The collector's release comes from a register beside the color pins,
  // a cycle after the release, so color_ready reaches no register here.
  // credit_count still holds that release and result_released takes it off
  // at once, so a credit returns on the same edge as before. The count is
  // at most one above the queue depth, so the limit test is a single gate.
  assign credit_free = !credit_count[CREDIT_BITS-1] || (!credit_count[0] && result_released);

  // Dealt and not yet loaded into the output register
  assign results_owed = 6'(credit_count - CREDIT_BITS'(result_released));

  // --------------------------------------------------------------------------
  // Deal
  // --------------------------------------------------------------------------

  assign head_take = head_valid && lane_free && credit_free && !write_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_lane    <= 2'd0;
      busy_count   <= '0;
      credit_count <= '0;
      in_flight    <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (head_take && (next_lane == 2'(lane))) begin
          busy_count[lane] <= interval_last;
        end else if (busy_count[lane] != '0) begin
          busy_count[lane] <= busy_count[lane] - 1'b1;
        end
      end
      next_lane    <= next_lane + 2'(head_take);
      credit_count <= credit_count + CREDIT_BITS'(head_take) - CREDIT_BITS'(result_released);
      in_flight    <= in_flight + CREDIT_BITS'(head_take) - CREDIT_BITS'(result_arrive);
    end
  end

  // --------------------------------------------------------------------------
  // Fragment bus register
  // --------------------------------------------------------------------------

  // A table write raises every lane's valid bit and carries the table in the
  // tag's low bits and the entry in its high byte.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 4'd0;
    end else if (write_request) begin
      bus_valid <= 4'b1111;
    end else begin
      bus_valid <= 4'(head_take) << next_lane;
    end
  end

  // The write flag loads every cycle beside the valid bits. It changes only
  // around a write, so a gate would save nothing on it.
  always_ff @(posedge clk) begin
    bus_write <= write_request;
  end

  // The fields load only on a deal or a table write, because a lane reads
  // them only under its valid bit. A write carries no view.
  logic bus_enable;
  logic view_enable;
  logic quat_clk;
  logic view_clk;
  logic tag_clk;

  assign bus_enable  = head_take || write_request || !rst_n;
  assign view_enable = head_take || !rst_n;

  flu_clock_gate u_gate_bus_quat (
    .clk         (clk),
    .enable      (bus_enable),
    .test_enable (scan_en),
    .gated_clk   (quat_clk)
  );

  flu_clock_gate u_gate_bus_view (
    .clk         (clk),
    .enable      (view_enable),
    .test_enable (scan_en),
    .gated_clk   (view_clk)
  );

  flu_clock_gate u_gate_bus_tag (
    .clk         (clk),
    .enable      (bus_enable),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge quat_clk) begin
    bus_quat <= write_request ? write_data : head_data[63:0];
  end

  always_ff @(posedge view_clk) begin
    bus_view <= head_data[111:64];
  end

  always_ff @(posedge tag_clk) begin
    bus_tag <= write_request ? {write_entry, 6'd0, write_table} : head_data[127:112];
  end

endmodule
