// ============================================================================
// flu_config.sv : core side of the register access
// ============================================================================
module flu_config
  import flu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  async_rst_n,
  input  logic                  scan_en,

  input  logic                  request,
  input  logic                  access_pending,
  input  logic [13:2]           hold_addr,
  input  logic [31:0]           hold_wdata,
  input  logic                  hold_write,
  input  logic                  core_reset_flag,
  output logic                  acknowledge,
  output logic [31:0]           read_data,
  output logic                  error,

  output logic                  hold_fragments,
  input  logic                  fifo_drained,
  input  logic                  lanes_idle,
  input  logic [8:0]            fifo_level,
  input  logic                  fifo_full,
  input  logic [5:0]            results_owed,
  input  logic                  output_full,
  input  logic                  color_valid,

  output logic                  write_request,
  output logic [1:0]            write_table,
  output logic [7:0]            write_entry,
  output logic [63:0]           write_data,

  output logic [3:0]            light_count,
  output logic [3:0][2:0]       table_select,
  output logic [3:0]            table_mode,
  output logic [7:0][47:0]      light_dir,
  output logic [7:0][95:0]      light_color
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  // The request and the flag read high after a core reset. A request must
  // then be seen low, and the flag cleared by the APB side, before an access
  // is taken.
  logic request_sync;
  logic flag_sync;
  logic pending_sync;

  flu_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (async_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  flu_sync #(
    .RESET_VALUE (1'b1)
  ) u_flag_sync (
    .clk   (clk),
    .rst_n (async_rst_n),
    .d     (core_reset_flag),
    .q     (flag_sync)
  );

  flu_sync #(
    .RESET_VALUE (1'b0)
  ) u_pending_sync (
    .clk   (clk),
    .rst_n (async_rst_n),
    .d     (access_pending),
    .q     (pending_sync)
  );

  // --------------------------------------------------------------------------
  // Access copy and decode
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    DRAIN,
    NORMALIZE,
    APPLY,
    DONE
  } state_t;

  state_t      state;
  logic        armed;
  logic        take;
  logic [13:2] addr;
  logic [31:0] wdata;
  logic        write;

  assign take = (state == IDLE) && armed && request_sync && !flag_sync;

  logic access_clk;

  flu_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    addr  <= hold_addr;
    wdata <= hold_wdata;
    write <= hold_write;
  end

  logic [2:0] light_index;
  logic [2:0] light_field;
  logic       is_ctrl;
  logic       is_status;
  logic       is_light;
  logic       is_table;
  logic       is_dir_z;
  logic       staging_write;
  logic       valid_read;
  logic       valid_write;
  logic       needs_drain;

  assign light_index   = addr[7:5];
  assign light_field   = addr[4:2];
  assign write_table   = addr[12:11];
  assign write_entry   = addr[10:3];

  assign is_ctrl       = (addr[13:2] == 12'd0);
  assign is_status     = (addr[13:2] == 12'd1);
  assign is_light      = (addr[13:8] == 6'd1) && (light_field <= 3'd5);
  assign is_table      = addr[13];
  assign is_dir_z      = is_light && (light_field == 3'd1);
  assign staging_write = write && is_table && (write_table == TABLE_RR) && !addr[2];
  assign valid_read    = !write && (is_ctrl || is_status || is_light);
  assign valid_write   = write && (is_ctrl || is_light
                                   || (is_table && ((write_table == TABLE_RR) || !addr[2])));
  assign needs_drain   = valid_write && !staging_write;

  // --------------------------------------------------------------------------
  // Access state machine
  // --------------------------------------------------------------------------

  logic drained;
  logic apply;
  logic applied;
  logic release_hold;
  logic norm_start;
  logic norm_done;

  assign drained       = fifo_drained && lanes_idle;
  assign apply         = (state == APPLY);
  assign norm_start    = (state == DRAIN) && drained && is_dir_z;
  assign write_request = apply && is_table;

  // Fragments stay held after the write is applied until the APB access has
  // completed, so that every fragment accepted before the completion uses
  // the old value. The acknowledge alone cannot tell, because the APB side
  // completes a few of its cycles after it sees the acknowledge fall.
  assign release_hold  = applied && !pending_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      armed          <= 1'b0;
      acknowledge    <= 1'b0;
      hold_fragments <= 1'b0;
      applied        <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end
      if (release_hold) begin
        hold_fragments <= 1'b0;
        applied        <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (take) begin
            acknowledge <= 1'b1;
            state       <= DECODE;
          end
        end
        DECODE: begin
          if (needs_drain) begin
            hold_fragments <= 1'b1;
            applied        <= 1'b0;
            state          <= DRAIN;
          end else begin
            state <= DONE;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= is_dir_z ? NORMALIZE : APPLY;
          end
        end
        NORMALIZE: begin
          if (norm_done) begin
            state <= APPLY;
          end
        end
        APPLY: begin
          applied <= 1'b1;
          state   <= DONE;
        end
        DONE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Control register and RR staging
  // --------------------------------------------------------------------------

  logic [31:0] staging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      light_count  <= 4'd0;
      table_select <= '0;
      table_mode   <= '0;
    end else if (apply && is_ctrl) begin
      light_count <= (wdata[3:0] > 4'(MAX_LIGHTS)) ? 4'(MAX_LIGHTS) : wdata[3:0];
      for (int table_number = 0; table_number < 4; table_number++) begin
        table_select[table_number] <= wdata[4 + 4*table_number +: 3];
        table_mode[table_number]   <= wdata[7 + 4*table_number];
      end
    end
  end

  logic staging_enable;
  logic staging_clk;

  assign staging_enable = !rst_n || ((state == DECODE) && staging_write);

  flu_clock_gate u_gate_staging (
    .clk         (clk),
    .enable      (staging_enable),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!rst_n) begin
      staging <= 32'd0;
    end else begin
      staging <= wdata;
    end
  end

  assign write_data = (write_table == TABLE_RR) ? {wdata, staging} : {32'd0, wdata};

  // --------------------------------------------------------------------------
  // Light direction normalization
  // --------------------------------------------------------------------------

  logic [7:0][31:0] light_xy;
  logic [7:0][15:0] light_z;
  logic [47:0]      norm_vector;

  // The normalizer reads its input over many cycles. The write data and the
  // light registers stay unchanged until the write is applied.
  flu_light_norm u_light_norm (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (norm_start),
    .in_vector  ({wdata[15:0], light_xy[light_index]}),
    .done       (norm_done),
    .out_vector (norm_vector)
  );

  // --------------------------------------------------------------------------
  // Light registers
  // --------------------------------------------------------------------------

  // Colors by field: ambient, diffuse, specular 0, specular 1
  logic [7:0][3:0][23:0] light_rgb;

  for (genvar light = 0; light < MAX_LIGHTS; light++) begin : g_light
    logic selected;
    logic xy_enable;
    logic z_enable;
    logic xy_clk;
    logic z_clk;

    // The gates open during reset so that the synchronous reset gets through
    assign selected  = apply && is_light && (light_index == 3'(light));
    assign xy_enable = !rst_n || (selected && (light_field <= 3'd1));
    assign z_enable  = !rst_n || (selected && (light_field == 3'd1));

    flu_clock_gate u_xy_gate (
      .clk         (clk),
      .enable      (xy_enable),
      .test_enable (scan_en),
      .gated_clk   (xy_clk)
    );

    flu_clock_gate u_z_gate (
      .clk         (clk),
      .enable      (z_enable),
      .test_enable (scan_en),
      .gated_clk   (z_clk)
    );

    logic [31:0] xy;
    logic [15:0] z;

    always_ff @(posedge xy_clk) begin
      if (!rst_n) begin
        xy <= 32'd0;
      end else if (light_field == 3'd0) begin
        xy <= wdata;
      end else begin
        xy <= norm_vector[31:0];
      end
    end

    always_ff @(posedge z_clk) begin
      if (!rst_n) begin
        z <= 16'd0;
      end else begin
        z <= norm_vector[47:32];
      end
    end

    assign light_xy[light] = xy;
    assign light_z[light]  = z;

    for (genvar field = 0; field < 4; field++) begin : g_color
      logic color_enable;
      logic color_clk;

      assign color_enable = !rst_n || (selected && (light_field == 3'(field + 2)));

      flu_clock_gate u_gate (
        .clk         (clk),
        .enable      (color_enable),
        .test_enable (scan_en),
        .gated_clk   (color_clk)
      );

      logic [23:0] rgb;

      always_ff @(posedge color_clk) begin
        if (!rst_n) begin
          rgb <= 24'd0;
        end else begin
          rgb <= wdata[23:0];
        end
      end

      assign light_rgb[light][field] = rgb;
    end

    assign light_dir[light]   = {light_z[light], light_xy[light]};
    assign light_color[light] = {light_rgb[light][0], light_rgb[light][1],
                                 light_rgb[light][2], light_rgb[light][3]};
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        full_seen;
  logic [5:0]  in_flight;
  logic        unit_idle;
  logic [31:0] status;

  assign in_flight = results_owed + 6'(output_full);
  assign unit_idle = (fifo_level == 9'd0) && (in_flight == 6'd0) && !color_valid;
  assign status    = {10'd0, in_flight, 3'd0, fifo_level, 2'd0, full_seen, unit_idle};

  // STATUS FULL_SEEN: set by every edge at which the FIFO is full, cleared
  // by the edge that captures a STATUS read's data (which returns the bit
  // as it stood before that edge), and set again by a full edge on that
  // same edge. It is reset by the synchronizer's output at once with the
  // core reset, as the registers of the access copy are.
  logic status_clear;

  assign status_clear = (state == DECODE) && is_status && !write;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      full_seen <= 1'b0;
    end else begin
      full_seen <= fifo_full || (full_seen && !status_clear);
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (is_status) begin
      read_value = status;
    end else if (is_ctrl) begin
      read_value[3:0] = light_count;
      for (int table_number = 0; table_number < 4; table_number++) begin
        read_value[4 + 4*table_number +: 4] = {table_mode[table_number], table_select[table_number]};
      end
    end else if (is_light) begin
      case (light_field)
        3'd0:    read_value = light_xy[light_index];
        3'd1:    read_value = {16'd0, light_z[light_index]};
        default: read_value = {8'd0, light_rgb[light_index][light_field[1:0] - 2'd2]};
      endcase
    end
  end

  // Read data and error stay stable from the decode until the next access
  // is taken, so the APB side samples them after the acknowledge falls.
  logic decode;
  logic read_clk;

  assign decode = (state == DECODE);

  flu_clock_gate u_gate_read_data (
    .clk         (clk),
    .enable      (decode),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= write ? 32'd0 : read_value;
    error     <= !(valid_read || valid_write);
  end

endmodule
