// ============================================================================
// flu_lane_reset_tb.sv : four-state reset check of one lane
// ============================================================================
`timescale 1ns/1ps
module flu_lane_reset_tb;

  localparam real CLK_PERIOD  = 7.14;
  localparam real DRIVE_DELAY = 1.0;

  localparam int LIGHTS      = 2;
  localparam int FRAGMENTS   = 12;
  localparam int WATCHDOG_NS = 20000;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         clk = 1'b0;
  logic         rst_n;
  logic         bc_valid;
  logic [2:0]   bc_light;
  logic [47:0]  bc_dir;
  logic [95:0]  bc_color;
  logic         frag_valid;
  logic         frag_write;
  logic [63:0]  frag_quat;
  logic [47:0]  frag_view;
  logic [15:0]  frag_tag;
  logic [3:0]   cfg_light_count;
  logic [2:0]   cfg_d0_sel;
  logic         cfg_d0_mode;
  logic [2:0]   cfg_d1_sel;
  logic         cfg_d1_mode;
  logic [2:0]   cfg_fr_sel;
  logic         cfg_fr_mode;
  logic [2:0]   cfg_rr_sel;
  logic         cfg_rr_mode;
  logic         res_valid;
  logic [47:0]  res_color;
  logic [15:0]  res_tag;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  flu_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .bc_valid        (bc_valid),
    .bc_light        (bc_light),
    .bc_dir          (bc_dir),
    .bc_color        (bc_color),
    .frag_valid      (frag_valid),
    .frag_write      (frag_write),
    .frag_quat       (frag_quat),
    .frag_view       (frag_view),
    .frag_tag        (frag_tag),
    .cfg_light_count (cfg_light_count),
    .cfg_d0_sel      (cfg_d0_sel),
    .cfg_d0_mode     (cfg_d0_mode),
    .cfg_d1_sel      (cfg_d1_sel),
    .cfg_d1_mode     (cfg_d1_mode),
    .cfg_fr_sel      (cfg_fr_sel),
    .cfg_fr_mode     (cfg_fr_mode),
    .cfg_rr_sel      (cfg_rr_sel),
    .cfg_rr_mode     (cfg_rr_mode),
    .res_valid       (res_valid),
    .res_color       (res_color),
    .res_tag         (res_tag),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Clock and checks
  // ==========================================================================
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  int errors = 0;
  int checks = 0;
  int results = 0;
  bit checking = 1'b0;
  int phase = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("RESET FAIL %s (phase %0d, %0.3f ns)", message, phase, $realtime);
  endtask

  always @(posedge clk or negedge clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(res_valid))
        fail("res_valid is unknown");
    end
  end

  always @(posedge clk) begin
    if (checking && res_valid === 1'b1)
      results++;
  end

  // The broadcast is unknown but for its valid bit, as the top's sequencer
  // drives it with no light loaded.
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    bc_valid = 1'b1;
    bc_light = 'x;
    bc_dir   = 'x;
    bc_color = 'x;
  end

  task automatic bus_idle();
    frag_valid = 1'b0;
    frag_write = 1'b0;
    frag_quat  = 'x;
    frag_view  = 'x;
    frag_tag   = 'x;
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
    rst_n           = 1'b0;
    scan_en         = 1'b0;
    scan_in         = 'x;
    cfg_light_count = 4'(LIGHTS);
    {cfg_d0_sel, cfg_d0_mode} = {3'd0, 1'b0};
    {cfg_d1_sel, cfg_d1_mode} = {3'd1, 1'b0};
    {cfg_fr_sel, cfg_fr_mode} = {3'd2, 1'b1};
    {cfg_rr_sel, cfg_rr_mode} = {3'd3, 1'b1};
    bus_idle();

    // The synchronous reset has acted after two edges
    phase = 1;
    repeat (2) @(posedge clk);
    #(DRIVE_DELAY);
    checking = 1'b1;
    repeat (10) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;

    // Idle after release
    phase = 2;
    repeat (300) @(posedge clk);

    // A table write with unknown data, then fragments four cycles apart
    phase = 3;
    #(DRIVE_DELAY);
    frag_valid = 1'b1;
    frag_write = 1'b1;
    frag_tag   = {8'd17, 6'd0, 2'd0};
    @(posedge clk);
    #(DRIVE_DELAY);
    bus_idle();
    repeat (3) @(posedge clk);
    for (int number = 0; number < FRAGMENTS; number++) begin
      #(DRIVE_DELAY);
      frag_valid = 1'b1;
      frag_quat  = number % 3 == 2 ? 'x : {16'sd16384, 16'sd0, 16'sd3000, 16'sd0};
      frag_view  = number % 3 == 2 ? 'x : {16'sd12000, 16'sd2000, 16'sd6000};
      frag_tag   = 16'(number);
      @(posedge clk);
      #(DRIVE_DELAY);
      bus_idle();
      repeat (3) @(posedge clk);
    end

    // Idle to the end
    phase = 4;
    repeat (200) @(posedge clk);
    if (results != FRAGMENTS)
      fail($sformatf("%0d results for %0d fragments", results, FRAGMENTS));
    if (errors == 0)
      $display("RESET PASS flu_lane: %0d samples known, %0d results", checks, results);
    else
      $display("RESET FAIL flu_lane: %0d errors", errors);
    $finish;
  end

endmodule
