// ============================================================================
// flu_reset_tb.sv : four-state reset check of the lighting unit
// ============================================================================
`timescale 1ns/1ps
module flu_reset_tb;

  localparam real CLK_PERIOD  = 7.14;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_PHASE  = 1.234;
  localparam real DRIVE_DELAY = 1.0;

  localparam int FRAGMENTS    = 12;
  localparam int WATCHDOG_NS  = 60000;

  localparam logic [13:0] STATUS_ADDR = 14'h0004;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        frag_valid;
  logic        frag_ready;
  logic [63:0] frag_quat;
  logic [47:0] frag_view;
  logic [15:0] frag_tag;
  logic        color_valid;
  logic        color_ready;
  logic [47:0] color_rgb;
  logic [15:0] color_tag;
  logic [13:0] apb_addr;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        scan_mode;
  logic        scan_en;
  logic [21:0] scan_in;
  logic [21:0] scan_out;

  flu_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .frag_valid  (frag_valid),
    .frag_ready  (frag_ready),
    .frag_quat   (frag_quat),
    .frag_view   (frag_view),
    .frag_tag    (frag_tag),
    .color_valid (color_valid),
    .color_ready (color_ready),
    .color_rgb   (color_rgb),
    .color_tag   (color_tag),
    .apb_addr    (apb_addr),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks and checks
  // ==========================================================================
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  int  errors = 0;
  int  core_checks = 0;
  int  apb_checks = 0;
  bit  checking = 1'b0;
  int  colors = 0;
  int  phase = 0;
  int  status_reads = 0;

  logic [31:0] read_data;

  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("RESET FAIL %s (phase %0d, %0.3f ns)", message, phase, $realtime);
  endtask

  // Control outputs are sampled at both edges of their own clock
  always @(posedge clk or negedge clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(frag_ready))
        fail("frag_ready is unknown");
      if ($isunknown(color_valid))
        fail("color_valid is unknown");
    end
  end

  always @(posedge pclk or negedge pclk) begin
    if (checking) begin
      apb_checks++;
      if ($isunknown(apb_ready))
        fail("apb_ready is unknown");
      if ($isunknown(apb_slverr))
        fail("apb_slverr is unknown");
    end
  end

  always @(posedge clk) begin
    if (checking && color_valid === 1'b1 && color_ready === 1'b1)
      colors++;
  end

  // ==========================================================================
  // Idle inputs
  // ==========================================================================
  // Every data input is unknown whenever its link is idle.
  task automatic fragment_idle();
    frag_valid = 1'b0;
    frag_quat  = 'x;
    frag_view  = 'x;
    frag_tag   = 'x;
  endtask

  task automatic apb_idle();
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'bx;
    apb_addr   = 'x;
    apb_wdata  = 'x;
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  task automatic apb_access(bit write, logic [13:0] addr, logic [31:0] data, bit error);
    int waited;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_sel   = 1'b1;
    apb_write = write;
    apb_addr  = addr;
    apb_wdata = write ? data : 'x;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_enable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < 2000);
    if (apb_ready !== 1'b1)
      fail($sformatf("no apb_ready for the access to 0x%04h", addr));
    else if (apb_slverr !== error)
      fail($sformatf("apb_slverr %b for the access to 0x%04h, expected %b", apb_slverr, addr, error));
    read_data = apb_rdata;
    #(DRIVE_DELAY);
    apb_idle();
  endtask

  task automatic send_fragment(int number, bit unknown_data);
    int waited;
    @(posedge clk);
    #(DRIVE_DELAY);
    frag_valid = 1'b1;
    frag_quat  = unknown_data ? 'x : {16'sd16384, 16'sd0, 16'sd3000, 16'sd0};
    frag_view  = unknown_data ? 'x : {16'sd12000, 16'sd2000, 16'sd6000};
    frag_tag   = 16'(number);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (frag_ready !== 1'b1 && waited < 2000);
    if (frag_ready !== 1'b1)
      fail($sformatf("fragment %0d was never accepted", number));
    #(DRIVE_DELAY);
    fragment_idle();
  endtask

  // An idle unit reads IDLE alone, and FULL_SEEN is clear after every reset
  // because the FIFO has not been full since.
  task automatic status_check(string after);
    apb_access(1'b0, STATUS_ADDR, 'x, 1'b0);
    status_reads++;
    if ($isunknown(read_data))
      fail($sformatf("STATUS %h after the %s has unknown bits", read_data, after));
    else if (read_data[1] !== 1'b0)
      fail($sformatf("STATUS %h after the %s sets FULL_SEEN", read_data, after));
    else if (read_data !== STATUS_IDLE)
      fail($sformatf("STATUS %h after the %s, expected %h", read_data, after, STATUS_IDLE));
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================
  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog after %0d ns", WATCHDOG_NS));
    $finish;
  end

  initial begin : script
    // Both resets from time 0, test inputs held off, data unknown
    rst_n       = 1'b0;
    presetn     = 1'b0;
    scan_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 'x;
    color_ready = 1'b1;
    fragment_idle();
    apb_idle();

    // Resets have acted after three edges of each clock
    phase = 1;
    repeat (3) @(posedge pclk);
    checking = 1'b1;
    repeat (10) @(posedge clk);
    #0.37 rst_n = 1'b1;
    repeat (2) @(posedge pclk);
    #0.41 presetn = 1'b1;

    // Idle after release
    phase = 2;
    repeat (300) @(posedge clk);

    // A little traffic: a light, control, fragments, a read and an error
    phase = 3;
    status_check("power-on reset");
    apb_access(1'b1, 14'h0100, 32'h0000_2000, 1'b0);
    apb_access(1'b1, 14'h0104, 32'h0000_3000, 1'b0);
    apb_access(1'b1, 14'h010C, 32'h00FF_8040, 1'b0);
    apb_access(1'b1, 14'h0000, 32'h0001_2301, 1'b0);
    fork
      for (int number = 0; number < FRAGMENTS; number++)
        send_fragment(number, number % 3 == 2);
      begin
        repeat (20) @(posedge clk);
        color_ready = 1'b0;
        repeat (15) @(posedge clk);
        color_ready = 1'b1;
      end
    join
    apb_access(1'b0, 14'h0000, 'x, 1'b0);
    apb_access(1'b1, 14'h0004, 32'h1234_5678, 1'b1);

    // Idle until the last color has left
    phase = 4;
    repeat (200) @(posedge clk);
    if (colors != FRAGMENTS)
      fail($sformatf("%0d colors for %0d fragments", colors, FRAGMENTS));

    // Core reset alone, then APB reset alone, each with STATUS read after
    // the core reset flag has cleared
    phase = 5;
    #0.37 rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #0.37 rst_n = 1'b1;
    repeat (20) @(posedge pclk);
    status_check("core reset");

    phase = 6;
    #0.41 presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #0.41 presetn = 1'b1;
    repeat (10) @(posedge pclk);
    status_check("APB reset");

    phase = 7;
    repeat (50) @(posedge clk);
    if (errors == 0)
      $display("RESET PASS flu_top: %0d core and %0d APB samples known, %0d colors, %0d STATUS reads known",
               core_checks, apb_checks, colors, status_reads);
    else
      $display("RESET FAIL flu_top: %0d errors", errors);
    $finish;
  end

endmodule
