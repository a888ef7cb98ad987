// ============================================================================
// flu_status_edit.sv : gates that the STATUS ECO adds to the routed top
// ============================================================================
module flu_status_edit (
  input  logic [8:0]  level,
  input  logic [1:0]  skid_count,
  input  logic        read_pending,
  input  logic        read_valid,
  input  logic [5:0]  credit_used,
  input  logic        out_valid,
  input  logic        color_valid,
  input  logic [2:0]  state,
  input  logic        write,
  input  logic [13:2] addr,
  input  logic [21:0] read_data_d,
  input  logic        error_d,
  output logic [21:0] read_data_next,
  output logic        error_next
);

  // Counts and idle
  logic [1:0]  pipe_count;
  logic [8:0]  fifo_level;
  logic [5:0]  in_flight;
  logic        unit_idle;
  logic [21:0] status;

  assign pipe_count = skid_count + 2'(read_pending) + 2'(read_valid);
  assign fifo_level = level + 9'(pipe_count);
  assign in_flight  = credit_used + 6'(out_valid);
  assign unit_idle  = (fifo_level == 9'd0) && (in_flight == 6'd0) && !color_valid;
  assign status     = {in_flight, 3'd0, fifo_level, 3'd0, unit_idle};

  // Decode of a STATUS read, with DECODE as state 1 of the access machine
  logic read_status;

  assign read_status = (state == 3'd1) && !write && (addr == 12'd1);

  // Last stage of the read select
  assign read_data_next = read_data_d | (status & {22{read_status}});
  assign error_next     = error_d && !read_status;

endmodule
