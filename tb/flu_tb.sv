// ============================================================================
// flu_tb.sv : self-checking testbench of the lighting unit
// ============================================================================


module flu_tb;

  // ==========================================================================
  // Script encoding, shared with tests/gen_cases.py
  // ==========================================================================
  localparam logic [7:0] OP_HEADER           = 8'h01;
  localparam logic [7:0] OP_WRITE            = 8'h02;
  localparam logic [7:0] OP_READ             = 8'h03;
  localparam logic [7:0] OP_WAIT_APB         = 8'h04;
  localparam logic [7:0] OP_LOAD_TABLES      = 8'h05;
  localparam logic [7:0] OP_TRAFFIC          = 8'h06;
  localparam logic [7:0] OP_READY            = 8'h07;
  localparam logic [7:0] OP_WAIT_ACCEPTED    = 8'h08;
  localparam logic [7:0] OP_WAIT_DRAIN       = 8'h09;
  localparam logic [7:0] OP_IDLE             = 8'h0A;
  localparam logic [7:0] OP_DELAY            = 8'h0B;
  localparam logic [7:0] OP_IDLE_PCLK        = 8'h0C;
  localparam logic [7:0] OP_CORE_RESET       = 8'h0D;
  localparam logic [7:0] OP_APB_RESET        = 8'h0E;
  localparam logic [7:0] OP_EXPECT_LATENCY   = 8'h0F;
  localparam logic [7:0] OP_THROUGHPUT_START = 8'h10;
  localparam logic [7:0] OP_THROUGHPUT_STOP  = 8'h11;
  localparam logic [7:0] OP_LATENCY_WINDOW   = 8'h12;
  localparam logic [7:0] OP_EPOCH_EITHER     = 8'h13;
  localparam logic [7:0] OP_PHASE            = 8'h14;
  localparam logic [7:0] OP_POWER_MARK       = 8'h15;
  localparam logic [7:0] OP_STREAM_STOP      = 8'h16;
  localparam logic [7:0] OP_WAIT_RESET       = 8'h17;
  localparam logic [7:0] OP_MARK_ACCEPTED    = 8'h18;
  localparam logic [7:0] OP_CHECK_ACCEPTED   = 8'h19;
  localparam logic [7:0] OP_CHECK_REFULL     = 8'h1A;
  localparam logic [7:0] OP_END              = 8'h1F;

  localparam int F_ERROR      = 0;
  localparam int F_ADVANCE    = 1;
  localparam int F_ALT        = 2;
  localparam int F_SAME       = 3;
  localparam int F_RESOLVE    = 4;
  localparam int F_BACKGROUND = 5;
  localparam int F_RELATIVE   = 6;
  localparam int F_STATUS     = 7;
  localparam int F_OPEN       = 8;
  localparam int F_SEEN_OPEN  = 9;

  localparam logic [15:0] NO_EPOCH = 16'hFFFF;

  localparam int OPS_MAX       = 4096;
  localparam int FRAG_MAX      = 65536;
  localparam int COLOR_MAX     = 65536;
  localparam int TABLE_WORDS   = 2048;
  localparam int SHOWN_DEFAULT = 40;

  // STATUS fields and ranges
  localparam logic [31:0] STATUS_FIELDS   = 32'h003F_1FF3;
  localparam logic [31:0] FULL_SEEN_BIT   = 32'h0000_0002;
  localparam logic [11:0] STATUS_WORD     = 12'h001;
  localparam int          FIFO_LEVEL_MAX  = 258;
  localparam int          IN_FLIGHT_MAX   = 33;
  localparam int          FIFO_DEPTH      = 256;

  // Whether the FIFO was full at one clk edge, as the ports tell it
  localparam logic [1:0] EDGE_NOT_FULL = 2'd0;
  localparam logic [1:0] EDGE_FULL     = 2'd1;
  localparam logic [1:0] EDGE_MAYBE    = 2'd2;

  // ==========================================================================
  // Clocks, resets and timing rules
  // ==========================================================================
  localparam real PCLK_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 1.0;

  // pclk starts off the clk grid, so that the order of any two edges of the
  // two clocks is never a tie.
  localparam real PCLK_PHASE = 1.234;

  // A pending access must end with slverr once the core reset flag has
  // passed its synchronizer (three pclk edges) and the slave has answered
  // (one more edge).
  localparam real FLAG_SEEN = 4.0 * PCLK_PERIOD;

  // The pclk side clears the flag within three pclk cycles, and the slave
  // sees it cleared through its synchronizer within five more.
  localparam real FLAG_CLEAR = 8.0 * PCLK_PERIOD;

  // The acknowledge can fall only after the pclk side has seen it high
  // through two flops and dropped its request, so an access is certainly
  // still pending when the core reset comes sooner than this after setup.
  localparam real ACK_LOW_EARLIEST = 2.0 * PCLK_PERIOD;

  // A free slave raises its request at the setup edge, and the core takes
  // it after two clk flops and decodes it one edge later, well inside this.
  // An APB reset that comes later cuts off a read that the core has decoded.
  localparam real DECODE_BY = 4.0 * PCLK_PERIOD;

  // After an APB reset the slave waits out its reset synchronizer and sees
  // the acknowledge low through two more flops before it is free again.
  localparam real SLAVE_SETTLE = 8.0 * PCLK_PERIOD;

  // The ideal dealer takes the setting from the package, as the table
  // counts do. The case files stay at setting 1.
  localparam int DEAL_CYCLES_PER_LIGHT = flu_pkg::CYCLES_PER_LIGHT;
  localparam int LANES                 = 4;
  localparam int TABLES                = 4;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        frag_valid = 1'b0;
  logic        frag_ready;
  logic [63:0] frag_quat = '0;
  logic [47:0] frag_view = '0;
  logic [15:0] frag_tag = '0;
  logic        color_valid;
  logic        color_ready = 1'b0;
  logic [47:0] color_rgb;
  logic [15:0] color_tag;
  logic [13:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [21:0] scan_in = '0;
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
  // Case data
  // ==========================================================================
  logic [159:0] ops    [OPS_MAX];
  logic [151:0] frags  [FRAG_MAX];
  logic [47:0]  colors [COLOR_MAX];
  logic [67:0]  tables [TABLE_WORDS];
  int           color_base [FRAG_MAX];

  string test;
  string cases_dir = "tests/cases";
  int    shown_max = SHOWN_DEFAULT;
  real   clk_period = 7.14;
  int    frag_count = 0;
  int    color_count = 0;
  int    epoch_count = 0;
  real   watchdog_ns = 0.0;
  bit    script_ready = 1'b0;
  bit    script_done = 1'b0;

  // Run state
  longint cycle = 0;
  int     errors = 0;
  int     op_index = 0;
  int     phase_number = 0;
  bit     checking = 1'b0;
  bit     finished = 1'b0;

  // Configuration the stream runs in
  logic [15:0] epoch = NO_EPOCH;
  logic [15:0] epoch_alt = NO_EPOCH;
  bit          epoch_either = 1'b0;
  bit          either_decided = 1'b0;
  bit          either_choice = 1'b0;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    if (errors <= shown_max)
      $display("BENCH FAIL %s: %s (cycle %0d, phase %0d, op %0d, %0.3f ns)",
               test, message, cycle, phase_number, op_index, $realtime);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  logic [31:0] stream_state = 32'h1234_5679;
  logic [31:0] ready_state  = 32'h2468_ACE1;
  logic [31:0] noise_state  = 32'h0BAD_5EED;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit stream_draw(int probability);
    stream_state = xorshift(stream_state);
    return int'(stream_state[7:0]) < probability;
  endfunction

  function automatic bit ready_draw(int probability);
    ready_state = xorshift(ready_state);
    return int'(ready_state[7:0]) < probability;
  endfunction

  function automatic logic [31:0] noise();
    noise_state = xorshift(noise_state);
    return noise_state;
  endfunction

  // ==========================================================================
  // Expected colors
  // ==========================================================================
  function automatic logic [15:0] frag_e0(int index);
    return frags[index][151:136];
  endfunction

  function automatic int frag_window(int index);
    return int'(frags[index][135:128]);
  endfunction

  function automatic logic [15:0] frag_tag_of(int index);
    return frags[index][127:112];
  endfunction

  function automatic bit expected_color(int index, logic [15:0] configuration, output logic [47:0] color);
    int offset;
    color = '0;
    if (configuration == NO_EPOCH || configuration < frag_e0(index))
      return 1'b0;
    offset = int'(configuration - frag_e0(index));
    if (offset >= frag_window(index))
      return 1'b0;
    color = colors[color_base[index] + offset];
    return 1'b1;
  endfunction

  // ==========================================================================
  // Table macro accounting
  // ==========================================================================
  // A fragment costs max(N, 1) x CYCLES_PER_LIGHT reads of each table of its
  // lane. Where the outcome is open, the count is held to a range: fragments
  // dropped by a core reset, a light count lost with an aborted control
  // write, and table writes caught by either reset.
  int     light_count = 0;
  bit     light_count_known = 1'b1;
  longint reads_least  [LANES]  = '{default: 0};
  longint reads_most   [LANES]  = '{default: 0};
  longint writes_least [TABLES] = '{default: 0};
  longint writes_most  [TABLES] = '{default: 0};
  int     reads_start      [flu_tb_tables::MACROS];
  int     writes_start     [flu_tb_tables::MACROS];
  int     collisions_start [flu_tb_tables::MACROS];

  function automatic int fragment_reads(int lights);
    return (lights > 0 ? lights : 1) * flu_pkg::CYCLES_PER_LIGHT;
  endfunction

  function automatic void control_value(logic [31:0] value);
    light_count = value[3:0] > 4'(flu_pkg::MAX_LIGHTS) ? flu_pkg::MAX_LIGHTS : int'(value[3:0]);
    light_count_known = 1'b1;
  endfunction

  // Word 0 of a scalar table and word 1 of RR write the macro in every lane
  function automatic void table_write_outcome(logic [13:0] addr, bit certain);
    int table_number;
    if (addr < flu_pkg::TABLE_BASE)
      return;
    table_number = int'(addr[12:11]);
    if (addr[2] != (table_number == int'(flu_pkg::TABLE_RR)))
      return;
    if (certain)
      writes_least[table_number]++;
    writes_most[table_number]++;
  endfunction

  function automatic void table_counts_start();
    for (int index = 0; index < flu_tb_tables::MACROS; index++) begin
      reads_start[index]      = flu_tb_tables::reads[index];
      writes_start[index]     = flu_tb_tables::writes[index];
      collisions_start[index] = flu_tb_tables::collisions[index];
    end
  endfunction

  function automatic string table_name(int table_number);
    case (table_number)
      0:       return "D0";
      1:       return "D1";
      2:       return "FR";
      default: return "RR";
    endcase
  endfunction

  function automatic string range_text(longint least, longint most);
    if (least == most)
      return $sformatf("%0d", least);
    return $sformatf("%0d to %0d", least, most);
  endfunction

  function automatic string count_text(longint counted, longint least, longint most);
    if (least == most)
      return $sformatf("%0d", counted);
    return $sformatf("%0d (%s)", counted, range_text(least, most));
  endfunction

  function automatic void check_tables();
    int     index;
    int     matched;
    longint reads;
    longint writes;
    longint collisions;
    string  problems;
    string  lane_reads;
    string  table_writes;

    foreach (flu_tb_tables::unplaced[i])
      fail($sformatf("table macro %s has no lane and table in its path", flu_tb_tables::unplaced[i]));

    matched = 0;
    lane_reads = "";
    table_writes = "";
    for (int lane = 0; lane < LANES; lane++) begin
      for (int table_number = 0; table_number < TABLES; table_number++) begin
        index      = TABLES * lane + table_number;
        reads      = flu_tb_tables::reads[index] - reads_start[index];
        writes     = flu_tb_tables::writes[index] - writes_start[index];
        collisions = flu_tb_tables::collisions[index] - collisions_start[index];

        problems = "";
        if (flu_tb_tables::monitors[index] != 1) begin
          problems = $sformatf(", %0d monitors bound, expected one", flu_tb_tables::monitors[index]);
        end else begin
          if (reads < reads_least[lane] || reads > reads_most[lane])
            problems = {problems, $sformatf(", %0d reads, expected %s", reads,
                                            range_text(reads_least[lane], reads_most[lane]))};
          if (writes < writes_least[table_number] || writes > writes_most[table_number])
            problems = {problems, $sformatf(", %0d writes, expected %s", writes,
                                            range_text(writes_least[table_number], writes_most[table_number]))};
          if (collisions != 0)
            problems = {problems, $sformatf(", %0d reads in a write cycle, expected none", collisions)};
        end
        // Drop the comma before the first problem
        if (problems != "")
          fail($sformatf("table macro of lane %0d %s:%s", lane, table_name(table_number),
                         problems.substr(1, problems.len() - 1)));
        else
          matched++;

        if (table_number == 0)
          lane_reads = {lane_reads, " ", count_text(reads, reads_least[lane], reads_most[lane])};
        if (lane == 0)
          table_writes = {table_writes, " ", count_text(writes, writes_least[table_number], writes_most[table_number])};
      end
    end
    $display("run %s: %0d of %0d table macros as specified, reads per lane%s, writes per table%s",
             test, matched, flu_tb_tables::MACROS, lane_reads, table_writes);
  endfunction

  // ==========================================================================
  // Fragment stream and scoreboard
  // ==========================================================================
  typedef struct packed {
    logic [31:0] index;
    logic [15:0] epoch;
    logic [15:0] alt;
    logic        either;
    logic        empty_fifo;
    logic        during_write;
    logic [15:0] write_epoch;
    logic [15:0] latency;
    logic [63:0] cycle;
    logic [1:0]  lane;
    logic [7:0]  reads_least;
    logic [7:0]  reads_most;
  } entry_t;

  entry_t board [$];
  bit     dropped [int];

  int  stream_next = 0;
  int  stream_end = 0;
  int  valid_probability = 256;
  int  ready_probability = 256;
  int  burst_length = 0;
  int  burst_left = 0;
  int  gap_length = 0;
  int  gap_left = 0;
  bit  offering = 1'b0;
  int  offered = 0;
  bit  force_offer = 1'b0;
  int  accepted = 0;
  int  transferred = 0;
  int  dropped_count = 0;
  int  accepted_mark = 0;
  int  expect_latency_next = 0;

  // Ideal dealer, used only to tell fragments accepted into an empty FIFO
  int     deal_lights = 8;
  int     deal_lane = 0;
  longint last_deal = 0;
  longint lane_free [LANES] = '{default: 0};

  // Figures
  bit     latency_window = 1'b0;
  int     latency_bound = 0;
  int     latency_worst = 0;
  int     latency_count = 0;
  bit     throughput_active = 1'b0;
  longint throughput_cycles [$];

  // Color hold rule
  bit          hold_pending = 1'b0;
  logic [47:0] hold_rgb = '0;
  logic [15:0] hold_tag = '0;

  // Writes whose ordering the stream checks
  bit          write_pending = 1'b0;
  logic [15:0] write_pending_epoch = NO_EPOCH;

  function automatic void accept_fragment();
    entry_t entry;
    longint deal;
    entry.index        = offered;
    entry.epoch        = epoch;
    entry.alt          = epoch_alt;
    entry.either       = epoch_either;
    entry.during_write = write_pending;
    entry.write_epoch  = write_pending_epoch;
    entry.latency      = 16'(expect_latency_next);
    entry.cycle        = cycle;
    expect_latency_next = 0;

    deal = cycle + 1;
    if (last_deal + 1 > deal)
      deal = last_deal + 1;
    if (lane_free[deal_lane] > deal)
      deal = lane_free[deal_lane];
    entry.empty_fifo = last_deal <= cycle;
    last_deal = deal;

    entry.lane = 2'(deal_lane);
    entry.reads_least = 8'(fragment_reads(light_count_known ? light_count : 0));
    entry.reads_most  = 8'(fragment_reads(light_count_known ? light_count : flu_pkg::MAX_LIGHTS));
    reads_least[deal_lane] += entry.reads_least;
    reads_most[deal_lane]  += entry.reads_most;
    lane_free[deal_lane] = deal + longint'((deal_lights > 0 ? deal_lights : 1) * DEAL_CYCLES_PER_LIGHT);
    deal_lane = (deal_lane + 1) % LANES;

    if (epoch == NO_EPOCH && !epoch_either)
      fail($sformatf("fragment %0d (tag %h) accepted while the script holds the stream", offered,
                     frag_tag_of(offered)));
    board.push_back(entry);
    accepted++;
    offering = 1'b0;
    force_offer = 1'b0;
    stream_next = offered + 1;
    if (burst_length > 0) begin
      burst_left--;
      if (burst_left <= 0) begin
        burst_left = burst_length;
        gap_left = gap_length;
      end
    end
  endfunction

  function automatic void check_color(entry_t entry);
    logic [47:0] expected;
    logic [47:0] other;
    bit          known;
    bit          other_known;
    bit          match;
    bit          other_match;
    int          latency;
    string       what;

    what = $sformatf("fragment %0d tag %h", entry.index, frag_tag_of(entry.index));
    if (color_tag !== frag_tag_of(entry.index) && dropped.exists(int'(color_tag)))
      fail($sformatf("%s: color of tag %h, accepted before a core reset, appeared after it", what, color_tag));
    else if (color_tag !== frag_tag_of(entry.index))
      fail($sformatf("%s: color carries tag %h", what, color_tag));

    known = expected_color(entry.index, entry.epoch, expected);
    if (entry.either) begin
      other_known = expected_color(entry.index, entry.alt, other);
      match = known && color_rgb === expected;
      other_match = other_known && color_rgb === other;
      if (!match && !other_match)
        fail($sformatf("%s: color %h matches neither %h nor %h", what, color_rgb, expected, other));
      else if (match != other_match) begin
        if (either_decided && either_choice != other_match)
          fail($sformatf("%s: color %h switches back to the other table content", what, color_rgb));
        either_decided = 1'b1;
        either_choice = other_match;
      end
    end else if (!known) begin
      fail($sformatf("%s: no expected color in configuration %0d", what, entry.epoch));
    end else if (color_rgb !== expected) begin
      if (entry.during_write && expected_color(entry.index, entry.write_epoch, other) && color_rgb === other)
        fail($sformatf("%s: accepted before its write completed, expected the old color %h, got the new %h",
                       what, expected, color_rgb));
      else
        fail($sformatf("%s: expected color %h, got %h", what, expected, color_rgb));
    end

    latency = int'(cycle - entry.cycle);
    if (entry.latency != 0 && latency != int'(entry.latency))
      fail($sformatf("%s: latency %0d cycles into an idle unit, expected %0d", what, latency, entry.latency));
    if (latency_window && entry.empty_fifo) begin
      latency_count++;
      if (latency > latency_worst)
        latency_worst = latency;
      if (latency_bound > 0 && latency > latency_bound)
        fail($sformatf("%s: latency %0d cycles into an empty FIFO, more than %0d", what, latency, latency_bound));
    end
  endfunction

  function automatic void transfer_color();
    if ($isunknown({color_rgb, color_tag}))
      fail("color or tag unknown while color_valid is high");
    if (board.size() == 0) begin
      if (dropped.exists(int'(color_tag)))
        fail($sformatf("color of tag %h, accepted before a core reset, appeared after it", color_tag));
      else
        fail($sformatf("color %h with tag %h and no fragment outstanding", color_rgb, color_tag));
    end else begin
      check_color(board.pop_front());
    end
    transferred++;
    if (throughput_active)
      throughput_cycles.push_back(cycle);
  endfunction

  // Link sampling at the clock edge, before any register of the design moves
  function automatic void sample_links();
    if (checking && !rst_n) begin
      if (frag_ready !== 1'b0)
        fail("frag_ready is not low during the core reset");
      if (color_valid !== 1'b0)
        fail("color_valid is not low during the core reset");
    end else if (checking && $isunknown({frag_ready, color_valid})) begin
      fail("frag_ready or color_valid unknown after reset");
    end

    if (hold_pending && rst_n) begin
      if (color_valid !== 1'b1)
        fail("color_valid dropped before the color was taken");
      else if (color_rgb !== hold_rgb || color_tag !== hold_tag)
        fail("color changed while color_valid was high and color_ready low");
    end

    if (rst_n && offering && frag_ready === 1'b1)
      accept_fragment();
    if (rst_n && color_valid === 1'b1 && color_ready === 1'b1)
      transfer_color();

    hold_pending = rst_n && color_valid === 1'b1 && color_ready !== 1'b1;
    hold_rgb = color_rgb;
    hold_tag = color_tag;
  endfunction

  function automatic void drive_links();
    logic [151:0] frag;
    color_ready = ready_probability >= 256 ? 1'b1 : ready_draw(ready_probability);

    if (!offering && stream_next < stream_end) begin
      if (force_offer || !rst_n)
        offering = 1'b1;
      else if (burst_length > 0) begin
        if (gap_left > 0)
          gap_left--;
        else
          offering = 1'b1;
      end else
        offering = valid_probability >= 256 ? 1'b1 : stream_draw(valid_probability);
      offered = stream_next;
    end

    frag_valid = offering;
    if (offering) begin
      frag = frags[offered];
      frag_quat = frag[63:0];
      frag_view = frag[111:64];
      frag_tag  = frag[127:112];
    end else begin
      frag_quat = {noise(), noise()};
      frag_view = {noise(), noise()};
      frag_tag  = noise();
    end
  endfunction

  // ==========================================================================
  // Fragments held, edge by edge, during a STATUS access
  // ==========================================================================
  // Each entry holds what the ports show after one clk edge inside the
  // access: fragments accepted and not yet taken, color_valid, and whether
  // the FIFO was full at that edge. The core samples STATUS on one of these
  // edges, which the ports do not show.
  typedef struct packed {
    logic [15:0] held;
    logic        color_valid;
    logic        ready_low;
    logic [1:0]  full;
  } status_edge_t;

  bit           status_watch = 1'b0;
  status_edge_t status_trace [$];
  real          write_end_time = 0.0;
  int           status_reads = 0;
  int           status_exact = 0;

  // Ordered writes hold frag_ready low from the core's take until it sees
  // access pending low, so while one may be held, frag_ready low does not
  // tell a full FIFO. A write cut off by an APB reset may still be held
  // until the next access completes.
  bit  write_hold_open = 1'b0;
  real write_hold_until = 0.0;

  // FULL_SEEN as far as the ports decide it. full_certain: the FIFO was full
  // at an edge after the latest edge at which a STATUS read may have cleared
  // the bit. full_possible: it may have been full at an edge after the
  // earliest such edge. A cut off read that the core may have decoded leaves
  // clear_pending until the next access completes.
  bit full_certain = 1'b0;
  bit full_possible = 1'b0;
  bit clear_pending = 1'b0;

  // Set after a read whose clearing edge the counts pin and at which the
  // FIFO was full, while no later edge may have been full. The next read
  // must then return 1 from that edge alone.
  bit refull_only = 1'b0;
  int refull_reads = 0;
  int seen_by_ports = 0;
  int seen_by_model = 0;
  int seen_open = 0;

  // The FIFO is full at an edge where frag_ready is low for lack of space.
  // It is not full with frag_ready high, with fewer than 256 fragments
  // held, or in a core reset.
  function automatic logic [1:0] edge_class();
    if (rst_n !== 1'b1 || frag_ready === 1'b1 || board.size() < FIFO_DEPTH)
      return EDGE_NOT_FULL;
    if (frag_ready === 1'b0 && !write_hold_open && $realtime > write_hold_until)
      return EDGE_FULL;
    return EDGE_MAYBE;
  endfunction

  function automatic void full_edge(logic [1:0] full);
    if (full == EDGE_FULL && !clear_pending)
      full_certain = 1'b1;
    if (full != EDGE_NOT_FULL) begin
      full_possible = 1'b1;
      refull_only = 1'b0;
    end
  endfunction

  initial begin : clk_domain
    bit         ready_low;
    bit         in_reset;
    logic [1:0] full;
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;

      // frag_ready low with fewer fragments held than the FIFO has entries
      // can only come from a drain or a reset. The core lifts the hold of an
      // ordered write once it has seen access pending low through its
      // synchronizer, so the first two pclk cycles after a write are not
      // judged.
      ready_low = frag_ready === 1'b0 && board.size() < FIFO_DEPTH &&
                  $realtime > write_end_time + 2.0 * PCLK_PERIOD;
      full = edge_class();
      in_reset = rst_n !== 1'b1;
      sample_links();
      #(DRIVE_DELAY);
      if (status_watch)
        status_trace.push_back('{held: 16'(board.size()), color_valid: color_valid === 1'b1,
                                 ready_low: ready_low, full: full});

      // An edge taken before a core reset that fell since does not count
      if (!in_reset && rst_n === 1'b1)
        full_edge(full);
      drive_links();
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  int          core_resets = 0;
  int          apb_resets = 0;
  bit          in_core_reset = 1'b0;
  real         reset_assert_time = 0.0;
  real         flag_clear_time = 0.0;
  logic [15:0] reset_epoch = NO_EPOCH;

  // Keeps reset edges clear of clock edges, so their order is defined.
  task automatic clear_of_edges();
    real now;
    real clk_phase;
    real pclk_phase;
    for (int attempt = 0; attempt < 8; attempt++) begin
      now = $realtime;
      clk_phase = now - clk_period / 2.0 - clk_period * $floor((now - clk_period / 2.0) / clk_period);
      pclk_phase = now - PCLK_PHASE - PCLK_PERIOD / 2.0 -
                   PCLK_PERIOD * $floor((now - PCLK_PHASE - PCLK_PERIOD / 2.0) / PCLK_PERIOD);
      if (clk_phase > 0.05 && clk_period - clk_phase > 0.05 && pclk_phase > 0.05 && PCLK_PERIOD - pclk_phase > 0.05)
        return;
      #0.111;
    end
  endtask

  task automatic core_reset_pulse(real width);
    clear_of_edges();
    rst_n = 1'b0;
    #(width);
    clear_of_edges();
    rst_n = 1'b1;
  endtask

  always @(negedge rst_n) begin
    reset_assert_time = $realtime;
    in_core_reset = 1'b1;
    core_resets++;
    foreach (board[i]) begin
      dropped[int'(frag_tag_of(int'(board[i].index)))] = 1'b1;
      dropped_count++;
      reads_least[board[i].lane] -= board[i].reads_least;
    end
    board.delete();
    hold_pending = 1'b0;
    epoch = reset_epoch;
    epoch_either = 1'b0;
    write_pending = 1'b0;
    deal_lane = 0;
    last_deal = 0;
    foreach (lane_free[i])
      lane_free[i] = 0;
    light_count = 0;
    light_count_known = 1'b1;
    force_offer = 1'b1;

    // FULL_SEEN is held clear until the reset ends
    full_certain = 1'b0;
    full_possible = 1'b0;
    clear_pending = 1'b0;
    refull_only = 1'b0;
    #0.1;
    if (checking && (frag_ready !== 1'b0 || color_valid !== 1'b0))
      fail("frag_ready or color_valid still high just after rst_n fell");
  end

  always @(posedge rst_n) begin
    in_core_reset = 1'b0;
    if ($realtime + FLAG_CLEAR > flag_clear_time)
      flag_clear_time = $realtime + FLAG_CLEAR;
  end

  // ==========================================================================
  // STATUS checks
  // ==========================================================================
  // A value must match the ports at one edge of the access: FIFO_LEVEL plus
  // IN_FLIGHT equal to the fragments held, IN_FLIGHT at least 1 while
  // color_valid is high, and IDLE exactly when nothing is held and
  // color_valid is low. The edges that match are the candidates for the one
  // on which the core took the read.
  function automatic void check_status(string what, logic [31:0] value, ref int candidates[$]);
    int fifo_level;
    int in_flight;
    int held;
    int least;
    int most;
    int matched;
    bit idle;

    fifo_level = int'(value[12:4]);
    in_flight  = int'(value[21:16]);
    held       = fifo_level + in_flight;
    idle       = value[0];

    if ((value & ~STATUS_FIELDS) != 32'd0)
      fail($sformatf("%s: STATUS %h sets unused bits", what, value));
    if (fifo_level > FIFO_LEVEL_MAX)
      fail($sformatf("%s: FIFO_LEVEL %0d, more than %0d", what, fifo_level, FIFO_LEVEL_MAX));
    if (in_flight > IN_FLIGHT_MAX)
      fail($sformatf("%s: IN_FLIGHT %0d, more than %0d", what, in_flight, IN_FLIGHT_MAX));
    if (status_trace.size() == 0) begin
      fail($sformatf("%s: no clk edge recorded during the access", what));
      return;
    end

    least = int'(status_trace[0].held);
    most = least;
    matched = 0;
    foreach (status_trace[i]) begin
      if (int'(status_trace[i].held) < least)
        least = int'(status_trace[i].held);
      if (int'(status_trace[i].held) > most)
        most = int'(status_trace[i].held);
      if (int'(status_trace[i].held) == held &&
          (!status_trace[i].color_valid || in_flight > 0) &&
          idle == (held == 0 && !status_trace[i].color_valid)) begin
        matched++;
        candidates.push_back(i);
      end
    end
    if (matched == 0) begin
      fail($sformatf("%s: FIFO_LEVEL %0d + IN_FLIGHT %0d with IDLE %0b matches no clk edge of the access, where %0d to %0d fragments were held",
                     what, fifo_level, in_flight, idle, least, most));
      foreach (status_trace[i])
        candidates.push_back(i);
    end
  endfunction

  // FULL_SEEN returns the full edges from the previous clearing edge to the
  // take edge, both included, and the read clears it on the edge after its
  // take. The value is judged where every placement of the two edges that
  // the ports allow gives the same, and left open otherwise.
  function automatic bit check_full_seen(string what, logic [31:0] value, int candidates[$],
                                          bit certain_before, bit possible_before, bit pending_before,
                                          bit refull_before);
    int  first;
    int  last;
    bit  certain;
    bit  possible;
    bit  quiet;

    first = candidates[0];
    last  = candidates[0];
    foreach (candidates[i]) begin
      if (candidates[i] < first)
        first = candidates[i];
      if (candidates[i] > last)
        last = candidates[i];
    end

    // After a cut off read, its clearing edge may fall just before the take
    if (pending_before) begin
      certain = 1'b1;
      foreach (candidates[i])
        certain &= status_trace[candidates[i]].full == EDGE_FULL;
    end else begin
      certain = certain_before;
      for (int i = 0; i <= first; i++)
        certain |= status_trace[i].full == EDGE_FULL;
    end
    possible = possible_before;
    quiet = 1'b1;
    for (int i = 0; i <= last; i++)
      quiet &= status_trace[i].full == EDGE_NOT_FULL;
    possible |= !quiet;

    if ($isunknown(value[1]))
      fail($sformatf("%s: FULL_SEEN unknown", what));
    else if (certain && value[1] !== 1'b1)
      fail($sformatf("%s: FULL_SEEN 0, but the FIFO was full at a clk edge between the previous clearing read and this read's take",
                     what));
    else if (!possible && value[1] !== 1'b0)
      fail($sformatf("%s: FULL_SEEN 1, but the FIFO was not full at any clk edge from the previous read's decode to this read's take",
                     what));
    if (certain && refull_before && quiet)
      refull_reads++;

    // The clearing edge follows the take
    full_certain  = 1'b0;
    full_possible = 1'b0;
    for (int i = last + 1; i < status_trace.size(); i++)
      full_certain |= status_trace[i].full == EDGE_FULL;
    for (int i = first + 1; i < status_trace.size(); i++)
      full_possible |= status_trace[i].full != EDGE_NOT_FULL;
    refull_only = candidates.size() == 1 && last + 1 < status_trace.size() &&
                  status_trace[last + 1].full == EDGE_FULL;
    for (int i = last + 2; i < status_trace.size(); i++)
      refull_only &= status_trace[i].full == EDGE_NOT_FULL;
    return certain || !possible;
  endfunction

  // Reads and a write to STATUS need no drain, so frag_ready stays high
  // unless the FIFO is full.
  function automatic void check_no_drain(string what);
    int low;
    low = 0;
    foreach (status_trace[i])
      low += status_trace[i].ready_low;
    if (low != 0)
      fail($sformatf("%s: frag_ready low in %0d cycles with fewer than %0d fragments held", what, low, FIFO_DEPTH));
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================
  bit  apb_busy = 1'b0;
  bit  apb_aborted = 1'b0;
  bit  last_aborted = 1'b0;
  int  last_choice = 0;
  int  accesses = 0;
  int  slverr_seen = 0;
  real access_shortest = 1.0e9;
  real access_longest = 0.0;

  // The slave raises its request at the setup edge from this time on. An
  // access cut off by an APB reset may leave the core busy until the next
  // access completes.
  localparam real NEVER = 1.0e18;
  real slave_free_time = 0.0;
  int  cuts_decoded = 0;
  int  cuts_open = 0;

  task automatic apb_idle();
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = noise() & 1'b1;
    apb_addr   = noise();
    apb_wdata  = noise();
  endtask

  // An APB reset during a core reset delays the flag's clear until both
  // have ended.
  always @(posedge presetn) begin
    if ((in_core_reset || $realtime < flag_clear_time) && $realtime + FLAG_CLEAR > flag_clear_time)
      flag_clear_time = $realtime + FLAG_CLEAR;
    if (slave_free_time < $realtime + SLAVE_SETTLE)
      slave_free_time = $realtime + SLAVE_SETTLE;
  end

  // A STATUS read cut off by an APB reset has cleared FULL_SEEN when the
  // core has certainly decoded it, and may have otherwise.
  function automatic void status_cut(real setup_time, real cut_time, bit clean);
    full_certain = 1'b0;
    refull_only = 1'b0;
    if (clean && cut_time - setup_time >= DECODE_BY) begin
      full_possible = 1'b0;
      foreach (status_trace[i])
        full_possible |= status_trace[i].full != EDGE_NOT_FULL;
      clear_pending = 1'b0;
      cuts_decoded++;
    end else begin
      clear_pending = 1'b1;
      cuts_open++;
    end
  endfunction

  always @(negedge presetn) begin
    apb_resets++;
    if (apb_busy) begin
      apb_aborted = 1'b1;
      apb_sel = 1'b0;
      apb_enable = 1'b0;
    end
  end

  task automatic apb_access(logic [159:0] op, bit is_write);
    logic [15:0] flags;
    logic [13:0] addr;
    logic [31:0] data;
    logic [31:0] expect_data;
    logic [31:0] rdata;
    logic        slverr;
    real         setup_time;
    real         done_time;
    int          resets_at_start;
    bit          started_in_reset;
    bit          hit;
    bit          must_error;
    bit          may_error;
    int          waited;
    int          choice;
    string       what;
    bit          setup_seen;
    bit          slave_free;
    bit          certain_before;
    bit          possible_before;
    bit          pending_before;
    bit          refull_before;
    int          candidates[$];
    logic [31:0] judged;
    bit          ports_judged;

    flags       = op[151:136];
    addr        = op[117:104];
    data        = op[103:72];
    expect_data = op[71:40];
    what = $sformatf("%s 0x%04h", is_write ? "write" : "read", addr);

    wait (presetn === 1'b1);
    clear_of_edges();
    apb_busy    = 1'b1;
    apb_aborted = 1'b0;
    if (is_write && flags[F_ADVANCE]) begin
      write_pending = 1'b1;
      write_pending_epoch = op[135:120];
    end

    resets_at_start  = core_resets;
    started_in_reset = in_core_reset;
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = is_write;
    apb_addr   = addr;
    apb_wdata  = is_write ? data : noise();

    @(posedge pclk or posedge apb_aborted);
    setup_time = $realtime;
    setup_seen = !apb_aborted;
    slave_free = setup_time >= slave_free_time && setup_time > flag_clear_time;
    started_in_reset = in_core_reset || core_resets != resets_at_start;
    status_trace.delete();
    status_watch = flags[F_STATUS];
    certain_before  = full_certain;
    possible_before = full_possible;
    pending_before  = clear_pending;
    refull_before   = refull_only;
    if (setup_seen && is_write && addr[13:2] != STATUS_WORD)
      write_hold_open = 1'b1;
    if (!apb_aborted)
      #(DRIVE_DELAY);
    if (!apb_aborted)
      apb_enable = 1'b1;

    waited = 0;
    while (!apb_aborted) begin
      @(posedge pclk or posedge apb_aborted);
      if (apb_aborted)
        break;
      if (apb_ready === 1'b1)
        break;
      waited++;

      // Give up on an access that gets no answer, so that the rest of the
      // script still runs. The failure stands.
      if (waited == 5000) begin
        fail($sformatf("%s got no apb_ready in 5000 pclk cycles, abandoned", what));
        apb_aborted = 1'b1;
        #(DRIVE_DELAY);
        apb_idle();
      end
    end
    done_time = $realtime;
    status_watch = 1'b0;
    if (is_write)
      write_end_time = done_time;
    rdata  = apb_rdata;
    slverr = apb_slverr;

    if (apb_aborted) begin
      last_aborted = 1'b1;
      if (is_write) begin
        table_write_outcome(addr, 1'b0);
        if (addr[13:2] == flu_pkg::CTRL_ADDR[13:2])
          light_count_known = 1'b0;
      end
      if (is_write && flags[F_ADVANCE])
        write_pending = 1'b0;
      if (!is_write && flags[F_STATUS] && setup_seen && core_resets == resets_at_start)
        status_cut(setup_time, done_time, slave_free && !started_in_reset);
      slave_free_time = NEVER;
      apb_busy = 1'b0;
      return;
    end
    if (write_hold_open) begin
      write_hold_open = 1'b0;
      write_hold_until = done_time + 2.0 * PCLK_PERIOD;
    end
    if (slave_free_time == NEVER)
      slave_free_time = done_time;
    clear_pending = 1'b0;

    #(DRIVE_DELAY);
    apb_idle();
    accesses++;
    if (done_time - setup_time < access_shortest)
      access_shortest = done_time - setup_time;
    if (done_time - setup_time > access_longest)
      access_longest = done_time - setup_time;
    if (slverr === 1'b1)
      slverr_seen++;

    // Outcome rules around a core reset
    hit = core_resets != resets_at_start || started_in_reset;
    must_error = 1'b0;
    may_error = 1'b0;
    if (hit) begin
      if (started_in_reset || reset_assert_time < setup_time + ACK_LOW_EARLIEST ||
          done_time > reset_assert_time + FLAG_SEEN)
        must_error = 1'b1;
      else
        may_error = 1'b1;
      if (!in_core_reset && done_time + FLAG_CLEAR > flag_clear_time)
        flag_clear_time = done_time + FLAG_CLEAR;
    end else if (setup_time <= flag_clear_time) begin
      may_error = 1'b1;
    end

    if ($isunknown(slverr)) begin
      fail($sformatf("%s: apb_slverr unknown", what));
    end else if (must_error) begin
      if (slverr !== 1'b1)
        fail($sformatf("%s: pending at a core reset, ended without slverr", what));
    end else if (may_error && slverr === 1'b1) begin
      if (done_time + FLAG_CLEAR > flag_clear_time)
        flag_clear_time = done_time + FLAG_CLEAR;
    end else if (slverr !== flags[F_ERROR]) begin
      fail($sformatf("%s: slverr %b, expected %b", what, slverr, flags[F_ERROR]));
    end else if (!is_write && !slverr) begin
      if (flags[F_ALT]) begin
        choice = rdata === expect_data ? 0 : rdata === data ? 1 : 2;
        if (choice == 2)
          fail($sformatf("%s: data %h is neither %h nor %h", what, rdata, expect_data, data));
        else if (choice == 1 && !last_aborted)
          fail($sformatf("%s: data %h is the value before a write that completed", what, rdata));
        else if (flags[F_SAME] && choice != last_choice)
          fail($sformatf("%s: data %h shows a write applied in part", what, rdata));
        last_choice = choice;
        if (flags[F_RESOLVE]) begin
          epoch = choice == 0 ? op[135:120] : op[15:0];
          epoch_either = 1'b0;
        end
      end else begin
        // The model may leave the counts or FULL_SEEN of a STATUS read open
        judged = '1;
        if (flags[F_OPEN])
          judged = flags[F_STATUS] ? FULL_SEEN_BIT : '0;
        if (flags[F_SEEN_OPEN])
          judged &= ~FULL_SEEN_BIT;
        if ((rdata & judged) !== (expect_data & judged)) begin
          if (flags[F_OPEN] && flags[F_STATUS])
            fail($sformatf("%s: data %h, FULL_SEEN expected %b", what, rdata, expect_data[1]));
          else
            fail($sformatf("%s: data %h, expected %h", what, rdata, expect_data));
        end
      end
      if (flags[F_STATUS]) begin
        check_status(what, rdata, candidates);
        status_reads++;
        status_exact += !flags[F_OPEN];
        ports_judged = !hit && check_full_seen(what, rdata, candidates, certain_before, possible_before,
                                               pending_before, refull_before);
        seen_by_ports += ports_judged;
        seen_by_model += !flags[F_SEEN_OPEN];
        seen_open += !ports_judged && flags[F_SEEN_OPEN];
      end
    end
    if (flags[F_STATUS] && !hit && !may_error)
      check_no_drain(what);

    // Table writes and light count left by the access. A core reset
    // restores the control register itself.
    if (hit) begin
      if (is_write)
        table_write_outcome(addr, 1'b0);
    end else if (slverr === 1'b0) begin
      if (is_write)
        table_write_outcome(addr, 1'b1);
      if (addr[13:2] == flu_pkg::CTRL_ADDR[13:2])
        control_value(is_write ? data : rdata);
    end

    if (is_write) begin
      last_aborted = 1'b0;
      if (flags[F_ADVANCE]) begin
        write_pending = 1'b0;
        if (!hit && slverr === 1'b0) begin
          epoch = op[135:120];
          epoch_either = 1'b0;
        end
      end
    end
    apb_busy = 1'b0;
  endtask

  task automatic table_write(logic [13:0] addr, logic [31:0] data);
    logic [159:0] op;
    op = '0;
    op[117:104] = addr;
    op[103:72]  = data;
    apb_access(op, 1'b1);
  endtask

  task automatic load_tables(int bank);
    logic [67:0] word;
    logic [13:0] addr;
    for (int i = 0; i < 1024; i++) begin
      word = tables[1024 * bank + i];
      if (word[64] === 1'b1) begin
        addr = 14'h2000 + 14'((i / 256) * 'h800 + (i % 256) * 8);
        table_write(addr, word[31:0]);
        if (i / 256 == 3)
          table_write(addr + 14'd4, word[63:32]);
      end
    end
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================
  task automatic wait_clk_until_accepted(int target);
    while (accepted < target)
      @(negedge clk);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    $display("run %s: %0d fragments accepted, %0d colors checked, %0d dropped by core resets",
             test, accepted, transferred, dropped_count);
    $display("run %s: %0d APB accesses (%0d with slverr) of %0.0f to %0.0f pclk cycles, %0d core resets, %0d APB resets",
             test, accesses, slverr_seen, access_shortest / PCLK_PERIOD, access_longest / PCLK_PERIOD,
             core_resets - 1, apb_resets - 1);
    if (status_reads > 0) begin
      $display("run %s: %0d STATUS reads checked against the ports, %0d of them also against the model",
               test, status_reads, status_exact);
      $display("run %s: FULL_SEEN decided by the ports in %0d reads and by the model in %0d, open in %0d; %0d reads after a full edge on the clearing edge alone; %0d cut off reads decoded, %0d perhaps",
               test, seen_by_ports, seen_by_model, seen_open, refull_reads, cuts_decoded, cuts_open);
    end
    if (script_done)
      check_tables();
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test, errors);
    $finish;
  endtask

  task automatic run_op(logic [159:0] op);
    logic [7:0]  code;
    logic [15:0] flags;
    longint      count;
    code  = op[159:152];
    flags = op[151:136];
    count = longint'(op[39:0]);

    case (code)
      OP_WRITE, OP_READ: begin
        wait (!apb_busy);
        if (flags[F_BACKGROUND]) begin
          apb_busy = 1'b1;
          fork
            apb_access(op, code == OP_WRITE);
          join_none
          #0;
        end else begin
          apb_access(op, code == OP_WRITE);
        end
      end
      OP_WAIT_APB: begin
        wait (!apb_busy);
      end
      OP_LOAD_TABLES: begin
        wait (!apb_busy);
        load_tables(int'(op[103:72]));
        if (flags[F_ADVANCE]) begin
          epoch = op[135:120];
          epoch_either = 1'b0;
        end
      end
      OP_TRAFFIC: begin
        stream_end = flags[F_RELATIVE] ? stream_next + int'(count) : int'(count);
        if (stream_end > frag_count) begin
          fail($sformatf("stream end %0d beyond the %0d fragments of the case", stream_end, frag_count));
          stream_end = frag_count;
        end
        valid_probability = int'(op[87:72]);
        burst_length = int'(op[103:88]);
        burst_left = burst_length;
        gap_length = int'(op[119:104]);
        gap_left = 0;
        stream_state = op[71:40] | 32'd1;
      end
      OP_READY: begin
        ready_probability = int'(op[87:72]);
        ready_state = op[71:40] | 32'd1;
      end
      OP_WAIT_ACCEPTED: begin
        wait_clk_until_accepted(flags[F_RELATIVE] ? accepted + int'(count) : int'(count));
      end
      OP_WAIT_DRAIN: begin
        while (offering || stream_next < stream_end || board.size() != 0)
          @(negedge clk);
      end
      OP_MARK_ACCEPTED: begin
        accepted_mark = accepted;
      end
      OP_CHECK_ACCEPTED: begin
        if (accepted - accepted_mark < int'(count))
          fail($sformatf("only %0d fragments accepted behind a stalled color link, expected at least %0d",
                         accepted - accepted_mark, count));
      end
      OP_CHECK_REFULL: begin
        if (refull_reads < int'(count))
          fail($sformatf("only %0d STATUS reads followed a full edge on the clearing edge alone, expected at least %0d",
                         refull_reads, count));
      end
      OP_STREAM_STOP: begin
        @(negedge clk);
        stream_end = offering ? offered + 1 : stream_next;
      end
      OP_IDLE: begin
        repeat (count) @(negedge clk);
      end
      OP_DELAY: begin
        #(real'(count) / 1000.0);
      end
      OP_IDLE_PCLK: begin
        repeat (count) @(posedge pclk);
      end
      OP_CORE_RESET: begin
        reset_epoch = op[135:120];
        if (flags[F_BACKGROUND]) begin
          fork
            core_reset_pulse(real'(count) / 1000.0);
          join_none
          #0;
        end else begin
          core_reset_pulse(real'(count) / 1000.0);
        end
      end
      OP_WAIT_RESET: begin
        wait (rst_n === 1'b1 && presetn === 1'b1);
      end
      OP_APB_RESET: begin
        clear_of_edges();
        presetn = 1'b0;
        #(real'(count) / 1000.0);
        clear_of_edges();
        presetn = 1'b1;
      end
      OP_EXPECT_LATENCY: begin
        expect_latency_next = int'(count);
      end
      OP_THROUGHPUT_START: begin
        throughput_active = 1'b1;
        throughput_cycles.delete();
      end
      OP_THROUGHPUT_STOP: begin
        // Colors can leave in groups, one from each lane, so the window
        // spans whole rounds of the four lanes.
        int  rounds;
        real rate;
        throughput_active = 1'b0;
        rounds = (throughput_cycles.size() - 1) / LANES;
        if (rounds < 4) begin
          fail($sformatf("throughput window saw only %0d colors", throughput_cycles.size()));
        end else begin
          rate = real'(throughput_cycles[rounds * LANES] - throughput_cycles[0]) / real'(rounds * LANES);
          $display("FIGURE cycles_per_fragment %0.3f", rate);
          if (rate > real'(op[71:40]) / 1000.0)
            fail($sformatf("%0.3f cycles per fragment, more than %0.3f", rate, real'(op[71:40]) / 1000.0));
        end
      end
      OP_LATENCY_WINDOW: begin
        deal_lights = int'(op[103:72]);
        latency_bound = int'(op[71:40]);
        latency_window = count != 0;
        if (count != 0) begin
          latency_worst = 0;
          latency_count = 0;
        end else if (latency_count == 0) begin
          fail("no fragment was accepted into an empty FIFO");
        end else begin
          $display("FIGURE latency_cycles %0d", latency_worst);
          $display("run %s: worst latency over %0d fragments accepted into an empty FIFO", test, latency_count);
        end
      end
      OP_EPOCH_EITHER: begin
        epoch = op[135:120];
        epoch_alt = op[87:72];
        epoch_either = 1'b1;
        either_decided = 1'b0;
      end
      OP_PHASE: begin
        phase_number = int'(count);
        if (flags[F_ADVANCE]) begin
          epoch = op[135:120];
          epoch_either = 1'b0;
        end
      end
      OP_POWER_MARK: begin
        if (count == 0)
          $display("FIGURE power_from_ns %0d", longint'($realtime));
        else
          $display("FIGURE power_to_ns %0d", longint'($realtime));
      end
      default: begin
        fail($sformatf("unknown script operation %h", code));
      end
    endcase
  endtask

  task automatic load_case();
    int total;
    foreach (ops[i])
      ops[i] = '0;
    foreach (tables[i])
      tables[i] = '0;
    $readmemh({cases_dir, "/", test, "_ops.hex"}, ops);
    $readmemh({cases_dir, "/", test, "_frag.hex"}, frags);
    $readmemh({cases_dir, "/", test, "_color.hex"}, colors);
    $readmemh({cases_dir, "/", test, "_tables.hex"}, tables);
    if (ops[0][159:152] !== OP_HEADER) begin
      fail($sformatf("no case files for test '%s' in %s", test, cases_dir));
      finish_run();
    end
    frag_count  = int'(ops[0][39:0]);
    color_count = int'(ops[0][103:72]);
    epoch_count = int'(ops[0][119:104]);
    watchdog_ns = real'(ops[0][71:40]) * 1000.0;
    reset_epoch = ops[0][135:120];
    epoch = reset_epoch;
    total = 0;
    for (int i = 0; i < frag_count; i++) begin
      color_base[i] = total;
      total += frag_window(i);
    end
    if (frag_count > FRAG_MAX || total != color_count || color_count > COLOR_MAX) begin
      fail($sformatf("case files disagree: %0d fragments, %0d colors listed, %0d found",
                     frag_count, color_count, total));
      finish_run();
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.14;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(PCLK_PHASE);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
      end
    join
  end

  initial begin : watchdog
    wait (script_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns, at script operation %0d, %0d fragments accepted, %0d colors",
                   watchdog_ns, op_index, accepted, transferred));
    finish_run();
  end

  initial begin : script
    logic [159:0] op;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("max_errors=%d", shown_max))
      shown_max = SHOWN_DEFAULT;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    load_case();
    apb_idle();
    script_ready = 1'b1;

    // Power-on reset of both domains. The design starts in any state, so
    // nothing is judged before the reset has acted.
    #0.5;
    reset_epoch = epoch;
    rst_n = 1'b0;
    presetn = 1'b0;
    #100.3;
    rst_n = 1'b1;
    #20.4;
    presetn = 1'b1;
    #200.0;
    checking = 1'b1;
    table_counts_start();

    for (op_index = 1; op_index < OPS_MAX; op_index++) begin
      op = ops[op_index];
      if (op[159:152] == OP_END || op[159:152] == 8'h00)
        break;
      run_op(op);
    end
    if (op[159:152] != OP_END)
      fail("script ended without its END operation");

    wait (!apb_busy);
    repeat (60) @(negedge clk);
    if (board.size() != 0)
      fail($sformatf("%0d fragments never returned a color", board.size()));
    if (offering || stream_next < stream_end)
      fail("fragments were still waiting to be offered at the end");
    script_done = 1'b1;
    finish_run();
  end

endmodule
