// ============================================================================
// flu_dealer.sv : round-robin dealer onto the fragment bus
// ============================================================================
module flu_dealer
  import flu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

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

  always_ff @(posedge clk) begin
    bus_write <= write_request;
    bus_view  <= head_data[111:64];
    if (write_request) begin
      bus_quat <= write_data;
      bus_tag  <= {write_entry, 6'd0, write_table};
    end else begin
      bus_quat <= head_data[63:0];
      bus_tag  <= head_data[127:112];
    end
  end

endmodule
