// ============================================================================
// flu_apb_slave.sv : APB3 slave and request side of the crossing
// ============================================================================
module flu_apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_mode,
  input  logic        core_async_rst_n,

  input  logic [13:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        request,
  output logic        access_pending,
  output logic [13:2] hold_addr,
  output logic [31:0] hold_wdata,
  output logic        hold_write,
  input  logic        acknowledge,
  input  logic [31:0] core_rdata,
  input  logic        core_error,
  output logic        core_reset_flag,
  output logic        apb_rst_n
);

  // --------------------------------------------------------------------------
  // Reset and synchronizers
  // --------------------------------------------------------------------------

  logic ack_sync;
  logic flag_sync;

  flu_reset_sync u_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (scan_mode),
    .sync_rst_n (apb_rst_n)
  );

  // The acknowledge reads busy after an APB reset, so a request waits for an
  // access that the core took before the reset.
  flu_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (ack_sync)
  );

  flu_sync #(
    .RESET_VALUE (1'b0)
  ) u_flag_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_reset_flag),
    .q     (flag_sync)
  );

  // --------------------------------------------------------------------------
  // Access state machine
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    WAIT_FREE,
    REQUEST,
    RELEASE,
    JUDGE
  } state_t;

  state_t state;
  logic   start;
  logic   error_seen;

  // An access also starts from its access phase, because a setup phase can
  // fall in the cycles in which the reset synchronizer still holds this side.
  // The access phase that completes at this edge is not a new access.
  assign start = (state == IDLE) && apb_sel && !(apb_enable && apb_ready);

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state          <= IDLE;
      request        <= 1'b0;
      access_pending <= 1'b0;
      error_seen     <= 1'b0;
      apb_ready      <= 1'b0;
      apb_slverr     <= 1'b0;
    end else begin
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      if (start) begin
        access_pending <= 1'b1;
      end else if (apb_ready) begin
        access_pending <= 1'b0;
      end
      case (state)
        IDLE: begin
          error_seen <= flag_sync;
          if (start) begin
            if (flag_sync) begin
              state <= RELEASE;
            end else if (!ack_sync) begin
              request <= 1'b1;
              state   <= REQUEST;
            end else begin
              state <= WAIT_FREE;
            end
          end
        end
        WAIT_FREE: begin
          if (flag_sync) begin
            error_seen <= 1'b1;
            state      <= RELEASE;
          end else if (!ack_sync) begin
            request <= 1'b1;
            state   <= REQUEST;
          end
        end
        REQUEST: begin
          if (flag_sync) begin
            error_seen <= 1'b1;
            request    <= 1'b0;
            state      <= RELEASE;
          end else if (ack_sync) begin
            request <= 1'b0;
            state   <= RELEASE;
          end
        end
        RELEASE: begin
          if (flag_sync) begin
            error_seen <= 1'b1;
          end
          if (!ack_sync) begin
            state <= JUDGE;
          end
        end
        // The access is judged one cycle after the acknowledge is seen low.
        // A core reset drops the acknowledge at least one core cycle after
        // it sets the flag, so by then the flag has passed its synchronizer.
        JUDGE: begin
          apb_ready  <= 1'b1;
          apb_slverr <= error_seen || flag_sync || core_error;
          state      <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data is held by the core until its next access is taken
  always_ff @(posedge pclk) begin
    if (state == JUDGE) begin
      apb_rdata <= core_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Hold registers
  // --------------------------------------------------------------------------

  // No reset, so that an APB reset never changes what the core may still copy
  always_ff @(posedge pclk) begin
    if (start) begin
      hold_addr  <= apb_addr[13:2];
      hold_wdata <= apb_wdata;
      hold_write <= apb_write;
    end
  end

  // --------------------------------------------------------------------------
  // Core reset flag
  // --------------------------------------------------------------------------

  // Set asynchronously by the core reset, so a pulse of any length is seen,
  // and cleared here once it has been seen with no access pending.
  always_ff @(posedge pclk or negedge core_async_rst_n) begin
    if (!core_async_rst_n) begin
      core_reset_flag <= 1'b1;
    end else if ((state == IDLE) && flag_sync) begin
      core_reset_flag <= 1'b0;
    end
  end

endmodule
