// ============================================================================
// flu_frag_fifo.sv : fragment input register and 256-entry FIFO
// ============================================================================
module flu_frag_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         async_rst_n,
  input  logic         scan_en,

  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [63:0]  frag_quat,
  input  logic [47:0]  frag_view,
  input  logic [15:0]  frag_tag,

  input  logic         hold,
  output logic         drained,
  output logic [8:0]   fill_level,
  output logic         full,

  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         head_take
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // frag_ready is forced low at once by the asynchronous reset. The logic
  // behind it uses a twin with the synchronous reset, so that the FIFO macro
  // pins never follow an asynchronous edge.
  logic         ready_q;
  logic         ready_next;
  logic         accept;
  logic         in_valid;
  logic [127:0] in_data;

  assign accept = frag_valid && ready_q;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      frag_ready <= 1'b0;
    end else begin
      frag_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q  <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      ready_q  <= ready_next;
      in_valid <= accept;
    end
  end

  // The input register loads on an accept and empties the next cycle, to a
  // lane or to the macros. frag_valid comes late from the south pins, so it
  // meets a single and-or cell before the clock gates. Both registered terms
  // are kept, because synthesis would otherwise share the accept term and
  // put a second gate after the pin.
  (* keep *) logic input_open;
  (* keep *) logic input_reset;
  logic input_enable;
  logic input_quat_clk;
  logic input_view_tag_clk;

  assign input_open   = ready_q || !rst_n;
  assign input_reset  = !rst_n;
  assign input_enable = (frag_valid && input_open) || input_reset;

  flu_clock_gate u_gate_input_quat (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_quat_clk)
  );

  flu_clock_gate u_gate_input_view_tag (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_view_tag_clk)
  );

  always_ff @(posedge input_quat_clk) begin
    in_data[63:0] <= frag_quat;
  end

  always_ff @(posedge input_view_tag_clk) begin
    in_data[127:64] <= {frag_tag, frag_view};
  end

  // --------------------------------------------------------------------------
  // Read pipeline and skid buffer
  // --------------------------------------------------------------------------

  logic [8:0]         stored;
  logic [8:0]         level;
  logic [7:0]         write_addr;
  logic [7:0]         read_addr;
  logic               read_pending;
  logic               read_valid;
  logic [127:0]       read_data;
  logic [127:0]       macro_data;
  logic [1:0]         skid_count;
  logic [1:0][127:0]  skid_data;

  logic               skid_empty;
  logic               pipe_empty;
  logic [1:0]         pipe_count;
  logic               bypass;
  logic               take_skid;
  logic               take_read;
  logic               take_input;
  logic               write;
  logic               read;
  logic               skid_push;

  assign skid_empty = (skid_count == 2'd0);
  assign pipe_empty = !read_pending && !read_valid && skid_empty;
  assign pipe_count = skid_count + 2'(read_pending) + 2'(read_valid);

  // An empty FIFO is bypassed, so the input register feeds the dealer
  assign bypass     = in_valid && pipe_empty && (stored == 9'd0);
  assign head_valid = !skid_empty || read_valid || bypass;

  always_comb begin
    if (!skid_empty) begin
      head_data = skid_data[0];
    end else if (read_valid) begin
      head_data = read_data;
    end else begin
      head_data = in_data;
    end
  end

  assign take_skid  = head_take && !skid_empty;
  assign take_read  = head_take && skid_empty && read_valid;
  assign take_input = head_take && skid_empty && !read_valid;
  assign skid_push  = read_valid && !take_read;

  // A read is issued only when the skid buffer can hold everything in
  // flight, since the next read overwrites the read data register.
  assign write = in_valid && !take_input;
  assign read  = (stored != 9'd0) && ((pipe_count <= 2'd1) || take_skid || take_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid   <= 1'b0;
      skid_count   <= 2'd0;
    end else begin
      read_pending <= read;
      read_valid   <= read_pending;
      skid_count   <= skid_count + 2'(skid_push) - 2'(take_skid);
    end
  end

  // Skid entries load only what is dealt later: a push of read data or the
  // shift from entry 1. The read pipe never holds more than two fragments,
  // so read data never arrives while both entries are held, and entry 1 is
  // written only behind a single held entry.
  logic skid0_enable;
  logic skid1_enable;
  logic skid0_quat_clk;
  logic skid0_view_tag_clk;
  logic skid1_quat_clk;
  logic skid1_view_tag_clk;

  always_comb begin
    case (skid_count)
      2'd0:    skid0_enable = read_valid && !head_take;
      2'd1:    skid0_enable = read_valid && head_take;
      default: skid0_enable = head_take;
    endcase
  end

  assign skid1_enable = (skid_count == 2'd1) && read_valid && !head_take;

  flu_clock_gate u_gate_skid0_quat (
    .clk         (clk),
    .enable      (skid0_enable),
    .test_enable (scan_en),
    .gated_clk   (skid0_quat_clk)
  );

  flu_clock_gate u_gate_skid0_view_tag (
    .clk         (clk),
    .enable      (skid0_enable),
    .test_enable (scan_en),
    .gated_clk   (skid0_view_tag_clk)
  );

  flu_clock_gate u_gate_skid1_quat (
    .clk         (clk),
    .enable      (skid1_enable),
    .test_enable (scan_en),
    .gated_clk   (skid1_quat_clk)
  );

  flu_clock_gate u_gate_skid1_view_tag (
    .clk         (clk),
    .enable      (skid1_enable),
    .test_enable (scan_en),
    .gated_clk   (skid1_view_tag_clk)
  );

  always_ff @(posedge skid0_quat_clk) begin
    skid_data[0][63:0] <= (skid_count == 2'd2) ? skid_data[1][63:0] : read_data[63:0];
  end

  always_ff @(posedge skid0_view_tag_clk) begin
    skid_data[0][127:64] <= (skid_count == 2'd2) ? skid_data[1][127:64] : read_data[127:64];
  end

  always_ff @(posedge skid1_quat_clk) begin
    skid_data[1][63:0] <= read_data[63:0];
  end

  always_ff @(posedge skid1_view_tag_clk) begin
    skid_data[1][127:64] <= read_data[127:64];
  end

  // --------------------------------------------------------------------------
  // Pointers and fill level
  // --------------------------------------------------------------------------

  logic [8:0] level_next;
  (* keep *) logic [8:0] level_kept;
  (* keep *) logic [8:0] level_taken;

  // frag_valid arrives late from the south pins, so both next levels are
  // formed without it and the accept only selects between them. Both are
  // kept, or synthesis folds the accept back into the adder as its carry.
  assign level_kept  = level - 9'(read) - 9'(take_input);
  assign level_taken = level_kept + 9'd1;
  assign level_next  = accept ? level_taken : level_kept;
  assign ready_next  = rst_n && !hold && !(accept ? level_taken[8] : level_kept[8]);
  assign drained    = !ready_q && (level == 9'd0) && pipe_empty;

  // Accepted and not yet dealt: the input register and the macros count in
  // level, the reads in flight and the skid buffer in pipe_count.
  assign fill_level = level + 9'(pipe_count);
  assign full       = level[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored     <= 9'd0;
      level      <= 9'd0;
      write_addr <= 8'd0;
      read_addr  <= 8'd0;
    end else begin
      stored     <= stored + 9'(write) - 9'(read);
      level      <= level_next;
      write_addr <= write_addr + 8'(write);
      read_addr  <= read_addr + 8'(read);
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // The enables are held off while the synchronous reset is asserted, so a
  // macro never sees a pin change outside its window when rst_n falls.
  logic macro_write;
  logic macro_read;

  assign macro_write = write && rst_n;
  assign macro_read  = read && rst_n;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    flu_sram_2p_256x32 u_ram (
      .clk        (clk),
      .write      (macro_write),
      .write_addr (write_addr),
      .write_data (in_data[32*slice +: 32]),
      .read       (macro_read),
      .read_addr  (read_addr),
      .read_data  (macro_data[32*slice +: 32])
    );
  end

  // Read data register beside the macros, loaded only for a read in flight
  logic read_quat_clk;
  logic read_view_tag_clk;

  flu_clock_gate u_gate_read_quat (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_quat_clk)
  );

  flu_clock_gate u_gate_read_view_tag (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_view_tag_clk)
  );

  always_ff @(posedge read_quat_clk) begin
    read_data[63:0] <= macro_data[63:0];
  end

  always_ff @(posedge read_view_tag_clk) begin
    read_data[127:64] <= macro_data[127:64];
  end

endmodule
