// ============================================================================
// flu_lane.sv : fragment lighting lane
// ============================================================================
module flu_lane
  import flu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bc_valid,
  input  logic [2:0]   bc_light,
  input  logic [47:0]  bc_dir,
  input  logic [95:0]  bc_color,

  input  logic         frag_valid,
  input  logic         frag_write,
  input  logic [63:0]  frag_quat,
  input  logic [47:0]  frag_view,
  input  logic [15:0]  frag_tag,

  input  logic [3:0]   cfg_light_count,
  input  logic [2:0]   cfg_d0_sel,
  input  logic         cfg_d0_mode,
  input  logic [2:0]   cfg_d1_sel,
  input  logic         cfg_d1_mode,
  input  logic [2:0]   cfg_fr_sel,
  input  logic         cfg_fr_mode,
  input  logic [2:0]   cfg_rr_sel,
  input  logic         cfg_rr_mode,

  output logic         res_valid,
  output logic [47:0]  res_color,
  output logic [15:0]  res_tag,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int SLOT_MAX  = MAX_LIGHTS * CYCLES_PER_LIGHT;
  localparam int SLOT_BITS = $clog2(SLOT_MAX);

  // The datapath clock runs on until the longest fragment has cleared
  // res_valid, 19 + SLOT_MAX edges after its port registers were loaded.
  localparam int GATE_HOLD      = 18 + SLOT_MAX;
  localparam int GATE_HOLD_BITS = $clog2(GATE_HOLD + 1);

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic         frag_valid_q;
  logic         frag_write_q;
  logic [63:0]  frag_quat_q;
  logic [47:0]  frag_view_q;
  logic [15:0]  frag_tag_q;
  logic         bc_valid_q;
  logic [47:0]  bc_dir_q;
  logic [95:0]  bc_color_q;
  logic [3:0]   light_count_q;
  logic [3:0][2:0] select_q;
  logic [3:0]   mode_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_valid_q <= 1'b0;
    end else begin
      frag_valid_q <= frag_valid;
    end
  end

  // The fragment registers load only when the lane is dealt a fragment or a
  // table write. Their enable comes straight from the frag_valid pin, so it
  // is kept to one gate level and these gates are placed by the pins.
  logic port_load;
  logic port_quat_clk;
  logic port_view_clk;
  logic port_tag_clk;

  assign port_load = frag_valid || !rst_n;

  flu_clock_gate u_gate_port_quat (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_quat_clk)
  );

  flu_clock_gate u_gate_port_view (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_view_clk)
  );

  flu_clock_gate u_gate_port_tag (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_tag_clk)
  );

  always_ff @(posedge port_quat_clk) begin
    frag_quat_q <= frag_quat;
  end

  always_ff @(posedge port_view_clk) begin
    frag_view_q <= frag_view;
  end

  always_ff @(posedge port_tag_clk) begin
    frag_write_q <= frag_write;
    frag_tag_q   <= frag_tag;
  end

  always_ff @(posedge clk) begin
    light_count_q      <= cfg_light_count;
    select_q[TABLE_D0] <= cfg_d0_sel;
    select_q[TABLE_D1] <= cfg_d1_sel;
    select_q[TABLE_FR] <= cfg_fr_sel;
    select_q[TABLE_RR] <= cfg_rr_sel;
    mode_q[TABLE_D0]   <= cfg_d0_mode;
    mode_q[TABLE_D1]   <= cfg_d1_mode;
    mode_q[TABLE_FR]   <= cfg_fr_mode;
    mode_q[TABLE_RR]   <= cfg_rr_mode;
  end

  logic fragment_start;
  logic table_write;

  assign fragment_start = frag_valid_q && !frag_write_q;
  assign table_write    = frag_valid_q && frag_write_q;

  // --------------------------------------------------------------------------
  // Datapath clock gate
  // --------------------------------------------------------------------------

  logic [GATE_HOLD_BITS-1:0] gate_count;
  logic                      datapath_enable;
  logic                      datapath_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_count <= '0;
    end else if (fragment_start) begin
      gate_count <= GATE_HOLD_BITS'(GATE_HOLD);
    end else if (gate_count != '0) begin
      gate_count <= gate_count - 1'b1;
    end
  end

  // Reset opens the gate so that the synchronous reset reaches every gated flop
  assign datapath_enable = !rst_n || fragment_start || (gate_count != '0);

  flu_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // The broadcast is read only while the datapath runs, and the gate opens
  // at the fragment start, seven cycles before the first slot takes a light.
  // bc_light has no register, because the lane does not need the light number.
  always_ff @(posedge datapath_clk) begin
    bc_valid_q <= bc_valid;
    bc_dir_q   <= bc_dir;
    bc_color_q <= bc_color;
  end

  // --------------------------------------------------------------------------
  // Normal, view vector and N.V (edges 1 to 8)
  // --------------------------------------------------------------------------

  // The light slots take N and V from the front's early outputs at edge 7,
  // one cycle before its result registers, and N.V from those registers.
  logic        front_valid;
  logic [47:0] normal;
  logic [47:0] view;
  logic [16:0] front_nv;

  flu_front u_front (
    .clk          (clk),
    .datapath_clk (datapath_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (fragment_start),
    .in_quat      (frag_quat_q),
    .in_view      (frag_view_q),
    .out_valid    (),
    .out_normal   (),
    .out_view     (),
    .out_nv       (front_nv),
    .early_valid  (front_valid),
    .early_normal (normal),
    .early_view   (view)
  );

  // --------------------------------------------------------------------------
  // Light slots
  // --------------------------------------------------------------------------

  // A fragment takes max(N, 1) * CYCLES_PER_LIGHT slots, one per cycle, from
  // the cycle after edge 7.
  logic [SLOT_BITS-1:0] slot_final;
  logic [SLOT_BITS-1:0] slot_count;
  logic [SLOT_BITS-1:0] slot_number;
  logic                 slot_busy;
  logic                 slot_active;
  logic                 slot_last;

  always_comb begin
    if (light_count_q == 4'd0) begin
      slot_final = SLOT_BITS'(CYCLES_PER_LIGHT - 1);
    end else if (light_count_q > 4'(MAX_LIGHTS)) begin
      slot_final = SLOT_BITS'(SLOT_MAX - 1);
    end else begin
      slot_final = SLOT_BITS'(light_count_q * CYCLES_PER_LIGHT - 1);
    end
  end

  assign slot_active = front_valid || slot_busy;
  assign slot_number = front_valid ? '0 : slot_count;
  assign slot_last   = slot_active && (slot_number == slot_final);

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      slot_busy <= 1'b0;
    end else begin
      slot_busy <= slot_active && !slot_last;
    end
  end

  always_ff @(posedge datapath_clk) begin
    slot_count <= slot_number + 1'b1;
  end

  // Slot flags for the table read and the accumulators
  logic [3:0] valid_line;
  logic [9:0] first_line;
  logic [9:0] last_line;

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      valid_line <= '0;
      first_line <= '0;
      last_line  <= '0;
    end else begin
      valid_line <= {valid_line[2:0], slot_active};
      first_line <= {first_line[8:0], front_valid};
      last_line  <= {last_line[8:0], slot_last};
    end
  end

  // --------------------------------------------------------------------------
  // Tag ring
  // --------------------------------------------------------------------------

  // A tag is written at its fragment start (edge 1) and read at its first
  // term, in the cycle after edge 17. Starts come at least four cycles
  // apart, so up to five tags are live and the fifth is written at the
  // first one's edge 17, just before it is read.
  localparam int TAG_ENTRIES = 5;

  logic [TAG_ENTRIES-1:0]       tag_write_select;
  logic [TAG_ENTRIES-1:0]       tag_read_select;
  logic [TAG_ENTRIES-1:0][15:0] tag_entry;
  logic [15:0]                  term_tag;

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      tag_write_select <= TAG_ENTRIES'(1);
      tag_read_select  <= TAG_ENTRIES'(1);
    end else begin
      if (fragment_start) begin
        tag_write_select <= {tag_write_select[TAG_ENTRIES-2:0], tag_write_select[TAG_ENTRIES-1]};
      end
      if (first_line[9]) begin
        tag_read_select <= {tag_read_select[TAG_ENTRIES-2:0], tag_read_select[TAG_ENTRIES-1]};
      end
    end
  end

  for (genvar entry = 0; entry < TAG_ENTRIES; entry++) begin : g_tag_entry
    logic        entry_clk;
    logic [15:0] tag;

    flu_clock_gate u_gate_tag_entry (
      .clk         (clk),
      .enable      (!rst_n || (fragment_start && tag_write_select[entry])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag <= frag_tag_q;
    end

    assign tag_entry[entry] = tag;
  end

  always_comb begin
    term_tag = '0;
    for (int entry = 0; entry < TAG_ENTRIES; entry++) begin
      term_tag |= tag_entry[entry] & {16{tag_read_select[entry]}};
    end
  end

  // --------------------------------------------------------------------------
  // Dot products and half-vector terms (edges 8 to 11)
  // --------------------------------------------------------------------------

  logic signed [16:0] nl;
  logic signed [16:0] nv;
  logic signed [16:0] lv;
  logic signed [16:0] nh;
  logic signed [16:0] vh;

  flu_dot u_dot_nl (
    .clk (datapath_clk),
    .a   (normal),
    .b   (bc_dir_q),
    .dot (nl)
  );

  flu_dot u_dot_lv (
    .clk (datapath_clk),
    .a   (bc_dir_q),
    .b   (view),
    .dot (lv)
  );

  flu_half u_half (
    .clk (datapath_clk),
    .nl  (nl),
    .nv  (nv),
    .lv  (lv),
    .nh  (nh),
    .vh  (vh)
  );

  // N.L to the table position (edge 11) and the light terms (edge 15). N.V
  // passes one more register than the other terms, because the front's
  // result register holds it only until the next fragment's edge 8, which
  // can come before this fragment's last slot reaches the half-vector terms.
  logic [5:0][16:0] nl_line;
  logic [2:0][16:0] nv_line;
  logic [1:0][16:0] lv_line;

  assign nv = nv_line[0];

  always_ff @(posedge datapath_clk) begin
    nl_line <= {nl_line[4:0], nl};
    lv_line <= {lv_line[0], lv};
  end

  // N.V changes only at edge 8, so each stage of its line loads only in the
  // cycle in which its input has just changed, and holds the same value as
  // a free-running line at every other edge.
  logic nv_line_clk;

  flu_clock_gate u_gate_nv_line (
    .clk         (clk),
    .enable      (!rst_n || first_line[0] || first_line[1] || first_line[2]),
    .test_enable (scan_en),
    .gated_clk   (nv_line_clk)
  );

  always_ff @(posedge nv_line_clk) begin
    nv_line <= {nv_line[1:0], front_nv};
  end

  // --------------------------------------------------------------------------
  // Tables (edges 12 to 15)
  // --------------------------------------------------------------------------

  logic [3:0][7:0]    index;
  logic [3:0][5:0]    fraction;
  logic [11:0]        d0;
  logic [11:0]        d1;
  logic [11:0]        fr;
  logic [2:0][11:0]   rr;

  flu_lut_index u_lut_index (
    .clk      (datapath_clk),
    .select   (select_q),
    .mode     (mode_q),
    .nh       (nh),
    .vh       (vh),
    .nv       ($signed(nv_line[2])),
    .nl       ($signed(nl_line[1])),
    .lv       ($signed(lv_line[1])),
    .index    (index),
    .fraction (fraction)
  );

  // The tables stay on the free clock, because a table write arrives while
  // the datapath clock is stopped.
  flu_lut u_lut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read        (valid_line[3]),
    .index       (index),
    .fraction    (fraction),
    .write       (table_write),
    .write_table (frag_tag_q[1:0]),
    .write_entry (frag_tag_q[15:8]),
    .write_data  (frag_quat_q),
    .d0          (d0),
    .d1          (d1),
    .fr          (fr),
    .rr          (rr)
  );

  // --------------------------------------------------------------------------
  // Light terms and accumulation (edges 16 to 18 + S)
  // --------------------------------------------------------------------------

  // Light enable, edges 8 to 15
  logic [7:0] light_valid_line;

  always_ff @(posedge datapath_clk) begin
    light_valid_line <= {light_valid_line[6:0], bc_valid_q};
  end

  // Light colors, edges 8 to 15. The colors wait in a ring instead of a
  // shifting line. Its write select moves on every datapath edge, as the
  // line did, so the entry that it is about to overwrite holds the color
  // that the line would have shifted to its end.
  localparam int COLOR_ENTRIES = 8;

  logic [COLOR_ENTRIES-1:0]       color_select;
  logic [COLOR_ENTRIES-1:0][95:0] color_entry;
  logic [95:0]                    light_color;

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      color_select <= COLOR_ENTRIES'(1);
    end else begin
      color_select <= {color_select[COLOR_ENTRIES-2:0], color_select[COLOR_ENTRIES-1]};
    end
  end

  for (genvar entry = 0; entry < COLOR_ENTRIES; entry++) begin : g_color_entry
    logic        entry_enable;
    logic        low_clk;
    logic        high_clk;
    logic [95:0] color;

    assign entry_enable = !rst_n || (datapath_enable && color_select[entry]);

    flu_clock_gate u_gate_color_low (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    flu_clock_gate u_gate_color_high (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      color[47:0] <= bc_color_q[47:0];
    end

    always_ff @(posedge high_clk) begin
      color[95:48] <= bc_color_q[95:48];
    end

    assign color_entry[entry] = color;
  end

  always_comb begin
    light_color = '0;
    for (int entry = 0; entry < COLOR_ENTRIES; entry++) begin
      light_color |= color_entry[entry] & {96{color_select[entry]}};
    end
  end

  logic [2:0][8:0] primary;
  logic [2:0][8:0] secondary;

  flu_shade u_shade (
    .clk         (datapath_clk),
    .nl          ($signed(nl_line[5])),
    .d0          (d0),
    .d1          (d1),
    .fr          (fr),
    .rr          (rr),
    .color       (light_color),
    .light_valid (light_valid_line[7]),
    .primary     (primary),
    .secondary   (secondary)
  );

  flu_accum u_accum (
    .clk          (clk),
    .datapath_clk (datapath_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .term_first   (first_line[9]),
    .term_last    (last_line[9]),
    .term_tag     (term_tag),
    .primary      (primary),
    .secondary    (secondary),
    .res_valid    (res_valid),
    .res_color    (res_color),
    .res_tag      (res_tag)
  );

  // --------------------------------------------------------------------------
  // Spare cells
  // --------------------------------------------------------------------------

  // Every input of a cluster is tied by that cluster's own tie cells, and
  // the tie nets get no buffers, so that a fix opens only connections
  // inside the cluster that it uses.
  (* dont_touch = "true" *) logic [19:0] spare_hi;
  (* dont_touch = "true" *) logic [19:0] spare_lo;

  flu_spare_cluster u_spare_0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (spare_lo[0]),
    .prst_n   (spare_lo[0]),
    .tie_hi   (spare_hi[0]),
    .tie_lo   (spare_lo[0]),
    .nand_a   ({2{spare_lo[0]}}),
    .nand_b   ({2{spare_lo[0]}}),
    .nand_y   (),
    .nor_a    ({2{spare_lo[0]}}),
    .nor_b    ({2{spare_lo[0]}}),
    .nor_y    (),
    .inv_a    ({2{spare_lo[0]}}),
    .inv_y    (),
    .a21oi_a1 (spare_lo[0]),
    .a21oi_a2 (spare_lo[0]),
    .a21oi_b1 (spare_lo[0]),
    .a21oi_y  (),
    .o21ai_a1 (spare_lo[0]),
    .o21ai_a2 (spare_lo[0]),
    .o21ai_b1 (spare_lo[0]),
    .o21ai_y  (),
    .xor_a    (spare_lo[0]),
    .xor_b    (spare_lo[0]),
    .xor_x    (),
    .mux_a0   (spare_lo[0]),
    .mux_a1   (spare_lo[0]),
    .mux_s    (spare_lo[0]),
    .mux_x    (),
    .buf_a    (spare_lo[0]),
    .buf_x    (),
    .dly_a    (spare_lo[0]),
    .dly_x    (),
    .diode_a  (spare_lo[0]),
    .dff_d    (spare_lo[0]),
    .dff_q    (),
    .pdff_d   ({2{spare_lo[0]}}),
    .pdff_q   ()
  );

  flu_spare_cluster u_spare_1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (spare_lo[1]),
    .prst_n   (spare_lo[1]),
    .tie_hi   (spare_hi[1]),
    .tie_lo   (spare_lo[1]),
    .nand_a   ({2{spare_lo[1]}}),
    .nand_b   ({2{spare_lo[1]}}),
    .nand_y   (),
    .nor_a    ({2{spare_lo[1]}}),
    .nor_b    ({2{spare_lo[1]}}),
    .nor_y    (),
    .inv_a    ({2{spare_lo[1]}}),
    .inv_y    (),
    .a21oi_a1 (spare_lo[1]),
    .a21oi_a2 (spare_lo[1]),
    .a21oi_b1 (spare_lo[1]),
    .a21oi_y  (),
    .o21ai_a1 (spare_lo[1]),
    .o21ai_a2 (spare_lo[1]),
    .o21ai_b1 (spare_lo[1]),
    .o21ai_y  (),
    .xor_a    (spare_lo[1]),
    .xor_b    (spare_lo[1]),
    .xor_x    (),
    .mux_a0   (spare_lo[1]),
    .mux_a1   (spare_lo[1]),
    .mux_s    (spare_lo[1]),
    .mux_x    (),
    .buf_a    (spare_lo[1]),
    .buf_x    (),
    .dly_a    (spare_lo[1]),
    .dly_x    (),
    .diode_a  (spare_lo[1]),
    .dff_d    (spare_lo[1]),
    .dff_q    (),
    .pdff_d   ({2{spare_lo[1]}}),
    .pdff_q   ()
  );

  flu_spare_cluster u_spare_2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (spare_lo[2]),
    .prst_n   (spare_lo[2]),
    .tie_hi   (spare_hi[2]),
    .tie_lo   (spare_lo[2]),
    .nand_a   ({2{spare_lo[2]}}),
    .nand_b   ({2{spare_lo[2]}}),
    .nand_y   (),
    .nor_a    ({2{spare_lo[2]}}),
    .nor_b    ({2{spare_lo[2]}}),
    .nor_y    (),
    .inv_a    ({2{spare_lo[2]}}),
    .inv_y    (),
    .a21oi_a1 (spare_lo[2]),
    .a21oi_a2 (spare_lo[2]),
    .a21oi_b1 (spare_lo[2]),
    .a21oi_y  (),
    .o21ai_a1 (spare_lo[2]),
    .o21ai_a2 (spare_lo[2]),
    .o21ai_b1 (spare_lo[2]),
    .o21ai_y  (),
    .xor_a    (spare_lo[2]),
    .xor_b    (spare_lo[2]),
    .xor_x    (),
    .mux_a0   (spare_lo[2]),
    .mux_a1   (spare_lo[2]),
    .mux_s    (spare_lo[2]),
    .mux_x    (),
    .buf_a    (spare_lo[2]),
    .buf_x    (),
    .dly_a    (spare_lo[2]),
    .dly_x    (),
    .diode_a  (spare_lo[2]),
    .dff_d    (spare_lo[2]),
    .dff_q    (),
    .pdff_d   ({2{spare_lo[2]}}),
    .pdff_q   ()
  );

  flu_spare_cluster u_spare_3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (spare_lo[3]),
    .prst_n   (spare_lo[3]),
    .tie_hi   (spare_hi[3]),
    .tie_lo   (spare_lo[3]),
    .nand_a   ({2{spare_lo[3]}}),
    .nand_b   ({2{spare_lo[3]}}),
    .nand_y   (),
    .nor_a    ({2{spare_lo[3]}}),
    .nor_b    ({2{spare_lo[3]}}),
    .nor_y    (),
    .inv_a    ({2{spare_lo[3]}}),
    .inv_y    (),
    .a21oi_a1 (spare_lo[3]),
    .a21oi_a2 (spare_lo[3]),
    .a21oi_b1 (spare_lo[3]),
    .a21oi_y  (),
    .o21ai_a1 (spare_lo[3]),
    .o21ai_a2 (spare_lo[3]),
    .o21ai_b1 (spare_lo[3]),
    .o21ai_y  (),
    .xor_a    (spare_lo[3]),
    .xor_b    (spare_lo[3]),
    .xor_x    (),
    .mux_a0   (spare_lo[3]),
    .mux_a1   (spare_lo[3]),
    .mux_s    (spare_lo[3]),
    .mux_x    (),
    .buf_a    (spare_lo[3]),
    .buf_x    (),
    .dly_a    (spare_lo[3]),
    .dly_x    (),
    .diode_a  (spare_lo[3]),
    .dff_d    (spare_lo[3]),
    .dff_q    (),
    .pdff_d   ({2{spare_lo[3]}}),
    .pdff_q   ()
  );

  flu_spare_cluster u_spare_4 (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (spare_lo[4]),
    .prst_n   (spare_lo[4]),
    .tie_hi   (spare_hi[4]),
    .tie_lo   (spare_lo[4]),
    .nand_a   ({2{spare_lo[4]}}),
    .nand_b   ({2{spare_lo[4]}}),
    .nand_y   (),
    .nor_a    ({2{spare_lo[4]}}),
    .nor_b    ({2{spare_lo[4]}}),
    .nor_y    (),
    .inv_a    ({2{spare_lo[4]}}),
    .inv_y    (),
    .a21oi_a1 (spare_lo[4]),
    .a21oi_a2 (spare_lo[4]),
    .a21oi_b1 (spare_lo[4]),
    .a21oi_y  (),
    .o21ai_a1 (spare_lo[4]),
    .o21ai_a2 (spare_lo[4]),
    .o21ai_b1 (spare_lo[4]),
    .o21ai_y  (),
    .xor_a    (spare_lo[4]),
    .xor_b    (spare_lo[4]),
    .xor_x    (),
    .mux_a0   (spare_lo[4]),
    .mux_a1   (spare_lo[4]),
    .mux_s    (spare_lo[4]),
    .mux_x    (),
    .buf_a    (spare_lo[4]),
    .buf_x    (),
    .dly_a    (spare_lo[4]),
    .dly_x    (),
    .diode_a  (spare_lo[4]),
    .dff_d    (spare_lo[4]),
    .dff_q    (),
    .pdff_d   ({2{spare_lo[4]}}),
    .pdff_q   ()
  );

  flu_spare_cluster u_spare_5 (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (spare_lo[5]),
    .prst_n   (spare_lo[5]),
    .tie_hi   (spare_hi[5]),
    .tie_lo   (spare_lo[5]),
    .nand_a   ({2{spare_lo[5]}}),
    .nand_b   ({2{spare_lo[5]}}),
    .nand_y   (),
    .nor_a    ({2{spare_lo[5]}}),
    .nor_b    ({2{spare_lo[5]}}),
    .nor_y    (),
    .inv_a    ({2{spare_lo[5]}}),
    .inv_y    (),
    .a21oi_a1 (spare_lo[5]),
    .a21oi_a2 (spare_lo[5]),
    .a21oi_b1 (spare_lo[5]),
    .a21oi_y  (),
    .o21ai_a1 (spare_lo[5]),
    .o21ai_a2 (spare_lo[5]),
    .o21ai_b1 (spare_lo[5]),
    .o21ai_y  (),
    .xor_a    (spare_lo[5]),
    .xor_b    (spare_lo[5]),
    .xor_x    (),
    .mux_a0   (spare_lo[5]),
    .mux_a1   (spare_lo[5]),
    .mux_s    (spare_lo[5]),
    .mux_x    (),
    .buf_a    (spare_lo[5]),
    .buf_x    (),
    .dly_a    (spare_lo[5]),
    .dly_x    (),
    .diode_a  (spare_lo[5]),
    .dff_d    (spare_lo[5]),
    .dff_q    (),
    .pdff_d   ({2{spare_lo[5]}}),
    .pdff_q   ()
  );

  flu_spare_cluster u_spare_6 (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (spare_lo[6]),
    .prst_n   (spare_lo[6]),
    .tie_hi   (spare_hi[6]),
    .tie_lo   (spare_lo[6]),
    .nand_a   ({2{spare_lo[6]}}),
    .nand_b   ({2{spare_lo[6]}}),
    .nand_y   (),
    .nor_a    ({2{spare_lo[6]}}),
    .nor_b    ({2{spare_lo[6]}}),
    .nor_y    (),
    .inv_a    ({2{spare_lo[6]}}),
    .inv_y    (),
    .a21oi_a1 (spare_lo[6]),
    .a21oi_a2 (spare_lo[6]),
    .a21oi_b1 (spare_lo[6]),
    .a21oi_y  (),
    .o21ai_a1 (spare_lo[6]),
    .o21ai_a2 (spare_lo[6]),
    .o21ai_b1 (spare_lo[6]),
    .o21ai_y  (),
    .xor_a    (spare_lo[6]),
    .xor_b    (spare_lo[6]),
    .xor_x    (),
    .mux_a0   (spare_lo[6]),
    .mux_a1   (spare_lo[6]),
    .mux_s    (spare_lo[6]),
    .mux_x    (),
    .buf_a    (spare_lo[6]),
    .buf_x    (),
    .dly_a    (spare_lo[6]),
    .dly_x    (),
    .diode_a  (spare_lo[6]),
    .dff_d    (spare_lo[6]),
    .dff_q    (),
    .pdff_d   ({2{spare_lo[6]}}),
    .pdff_q   ()
  );

  flu_spare_cluster u_spare_7 (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (spare_lo[7]),
    .prst_n   (spare_lo[7]),
    .tie_hi   (spare_hi[7]),
    .tie_lo   (spare_lo[7]),
    .nand_a   ({2{spare_lo[7]}}),
    .nand_b   ({2{spare_lo[7]}}),
    .nand_y   (),
    .nor_a    ({2{spare_lo[7]}}),
    .nor_b    ({2{spare_lo[7]}}),
    .nor_y    (),
    .inv_a    ({2{spare_lo[7]}}),
    .inv_y    (),
    .a21oi_a1 (spare_lo[7]),
    .a21oi_a2 (spare_lo[7]),
    .a21oi_b1 (spare_lo[7]),
    .a21oi_y  (),
    .o21ai_a1 (spare_lo[7]),
    .o21ai_a2 (spare_lo[7]),
    .o21ai_b1 (spare_lo[7]),
    .o21ai_y  (),
    .xor_a    (spare_lo[7]),
    .xor_b    (spare_lo[7]),
    .xor_x    (),
    .mux_a0   (spare_lo[7]),
    .mux_a1   (spare_lo[7]),
    .mux_s    (spare_lo[7]),
    .mux_x    (),
    .buf_a    (spare_lo[7]),
    .buf_x    (),
    .dly_a    (spare_lo[7]),
    .dly_x    (),
    .diode_a  (spare_lo[7]),
    .dff_d    (spare_lo[7]),
    .dff_q    (),
    .pdff_d   ({2{spare_lo[7]}}),
    .pdff_q   ()
  );

  flu_spare_cluster u_spare_8 (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (spare_lo[8]),
    .prst_n   (spare_lo[8]),
    .tie_hi   (spare_hi[8]),
    .tie_lo   (spare_lo[8]),
    .nand_a   ({2{spare_lo[8]}}),
    .nand_b   ({2{spare_lo[8]}}),
    .nand_y   (),
    .nor_a    ({2{spare_lo[8]}}),
    .nor_b    ({2{spare_lo[8]}}),
    .nor_y    (),
    .inv_a    ({2{spare_lo[8]}}),
    .inv_y    (),
    .a21oi_a1 (spare_lo[8]),
    .a21oi_a2 (spare_lo[8]),
    .a21oi_b1 (spare_lo[8]),
    .a21oi_y  (),
    .o21ai_a1 (spare_lo[8]),
    .o21ai_a2 (spare_lo[8]),
    .o21ai_b1 (spare_lo[8]),
    .o21ai_y  (),
    .xor_a    (spare_lo[8]),
    .xor_b    (spare_lo[8]),
    .xor_x    (),
    .mux_a0   (spare_lo[8]),
    .mux_a1   (spare_lo[8]),
    .mux_s    (spare_lo[8]),
    .mux_x    (),
    .buf_a    (spare_lo[8]),
    .buf_x    (),
    .dly_a    (spare_lo[8]),
    .dly_x    (),
    .diode_a  (spare_lo[8]),
    .dff_d    (spare_lo[8]),
    .dff_q    (),
    .pdff_d   ({2{spare_lo[8]}}),
    .pdff_q   ()
  );

  flu_spare_cluster u_spare_9 (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (spare_lo[9]),
    .prst_n   (spare_lo[9]),
    .tie_hi   (spare_hi[9]),
    .tie_lo   (spare_lo[9]),
    .nand_a   ({2{spare_lo[9]}}),
    .nand_b   ({2{spare_lo[9]}}),
    .nand_y   (),
    .nor_a    ({2{spare_lo[9]}}),
    .nor_b    ({2{spare_lo[9]}}),
    .nor_y    (),
    .inv_a    ({2{spare_lo[9]}}),
    .inv_y    (),
    .a21oi_a1 (spare_lo[9]),
    .a21oi_a2 (spare_lo[9]),
    .a21oi_b1 (spare_lo[9]),
    .a21oi_y  (),
    .o21ai_a1 (spare_lo[9]),
    .o21ai_a2 (spare_lo[9]),
    .o21ai_b1 (spare_lo[9]),
    .o21ai_y  (),
    .xor_a    (spare_lo[9]),
    .xor_b    (spare_lo[9]),
    .xor_x    (),
    .mux_a0   (spare_lo[9]),
    .mux_a1   (spare_lo[9]),
    .mux_s    (spare_lo[9]),
    .mux_x    (),
    .buf_a    (spare_lo[9]),
    .buf_x    (),
    .dly_a    (spare_lo[9]),
    .dly_x    (),
    .diode_a  (spare_lo[9]),
    .dff_d    (spare_lo[9]),
    .dff_q    (),
    .pdff_d   ({2{spare_lo[9]}}),
    .pdff_q   ()
  );

  flu_spare_cluster u_spare_10 (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (spare_lo[10]),
    .prst_n   (spare_lo[10]),
    .tie_hi   (spare_hi[10]),
    .tie_lo   (spare_lo[10]),
    .nand_a   ({2{spare_lo[10]}}),
    .nand_b   ({2{spare_lo[10]}}),
    .nand_y   (),
    .nor_a    ({2{spare_lo[10]}}),
    .nor_b    ({2{spare_lo[10]}}),
    .nor_y    (),
    .inv_a    ({2{spare_lo[10]}}),
    .inv_y    (),
    .a21oi_a1 (spare_lo[10]),
    .a21oi_a2 (spare_lo[10]),
    .a21oi_b1 (spare_lo[10]),
    .a21oi_y  (),
    .o21ai_a1 (spare_lo[10]),
    .o21ai_a2 (spare_lo[10]),
    .o21ai_b1 (spare_lo[10]),
    .o21ai_y  (),
    .xor_a    (spare_lo[10]),
    .xor_b    (spare_lo[10]),
    .xor_x    (),
    .mux_a0   (spare_lo[10]),
    .mux_a1   (spare_lo[10]),
    .mux_s    (spare_lo[10]),
    .mux_x    (),
    .buf_a    (spare_lo[10]),
    .buf_x    (),
    .dly_a    (spare_lo[10]),
    .dly_x    (),
    .diode_a  (spare_lo[10]),
    .dff_d    (spare_lo[10]),
    .dff_q    (),
    .pdff_d   ({2{spare_lo[10]}}),
    .pdff_q   ()
  );

  flu_spare_cluster u_spare_11 (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (spare_lo[11]),
    .prst_n   (spare_lo[11]),
    .tie_hi   (spare_hi[11]),
    .tie_lo   (spare_lo[11]),
    .nand_a   ({2{spare_lo[11]}}),
    .nand_b   ({2{spare_lo[11]}}),
    .nand_y   (),
    .nor_a    ({2{spare_lo[11]}}),
    .nor_b    ({2{spare_lo[11]}}),
    .nor_y    (),
    .inv_a    ({2{spare_lo[11]}}),
    .inv_y    (),
    .a21oi_a1 (spare_lo[11]),
    .a21oi_a2 (spare_lo[11]),
    .a21oi_b1 (spare_lo[11]),
    .a21oi_y  (),
    .o21ai_a1 (spare_lo[11]),
    .o21ai_a2 (spare_lo[11]),
    .o21ai_b1 (spare_lo[11]),
    .o21ai_y  (),
    .xor_a    (spare_lo[11]),
    .xor_b    (spare_lo[11]),
    .xor_x    (),
    .mux_a0   (spare_lo[11]),
    .mux_a1   (spare_lo[11]),
    .mux_s    (spare_lo[11]),
    .mux_x    (),
    .buf_a    (spare_lo[11]),
    .buf_x    (),
    .dly_a    (spare_lo[11]),
    .dly_x    (),
    .diode_a  (spare_lo[11]),
    .dff_d    (spare_lo[11]),
    .dff_q    (),
    .pdff_d   ({2{spare_lo[11]}}),
    .pdff_q   ()
  );

  flu_spare_cluster u_spare_12 (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (spare_lo[12]),
    .prst_n   (spare_lo[12]),
    .tie_hi   (spare_hi[12]),
    .tie_lo   (spare_lo[12]),
    .nand_a   ({2{spare_lo[12]}}),
    .nand_b   ({2{spare_lo[12]}}),
    .nand_y   (),
    .nor_a    ({2{spare_lo[12]}}),
    .nor_b    ({2{spare_lo[12]}}),
    .nor_y    (),
    .inv_a    ({2{spare_lo[12]}}),
    .inv_y    (),
    .a21oi_a1 (spare_lo[12]),
    .a21oi_a2 (spare_lo[12]),
    .a21oi_b1 (spare_lo[12]),
    .a21oi_y  (),
    .o21ai_a1 (spare_lo[12]),
    .o21ai_a2 (spare_lo[12]),
    .o21ai_b1 (spare_lo[12]),
    .o21ai_y  (),
    .xor_a    (spare_lo[12]),
    .xor_b    (spare_lo[12]),
    .xor_x    (),
    .mux_a0   (spare_lo[12]),
    .mux_a1   (spare_lo[12]),
    .mux_s    (spare_lo[12]),
    .mux_x    (),
    .buf_a    (spare_lo[12]),
    .buf_x    (),
    .dly_a    (spare_lo[12]),
    .dly_x    (),
    .diode_a  (spare_lo[12]),
    .dff_d    (spare_lo[12]),
    .dff_q    (),
    .pdff_d   ({2{spare_lo[12]}}),
    .pdff_q   ()
  );

  flu_spare_cluster u_spare_13 (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (spare_lo[13]),
    .prst_n   (spare_lo[13]),
    .tie_hi   (spare_hi[13]),
    .tie_lo   (spare_lo[13]),
    .nand_a   ({2{spare_lo[13]}}),
    .nand_b   ({2{spare_lo[13]}}),
    .nand_y   (),
    .nor_a    ({2{spare_lo[13]}}),
    .nor_b    ({2{spare_lo[13]}}),
    .nor_y    (),
    .inv_a    ({2{spare_lo[13]}}),
    .inv_y    (),
    .a21oi_a1 (spare_lo[13]),
    .a21oi_a2 (spare_lo[13]),
    .a21oi_b1 (spare_lo[13]),
    .a21oi_y  (),
    .o21ai_a1 (spare_lo[13]),
    .o21ai_a2 (spare_lo[13]),
    .o21ai_b1 (spare_lo[13]),
    .o21ai_y  (),
    .xor_a    (spare_lo[13]),
    .xor_b    (spare_lo[13]),
    .xor_x    (),
    .mux_a0   (spare_lo[13]),
    .mux_a1   (spare_lo[13]),
    .mux_s    (spare_lo[13]),
    .mux_x    (),
    .buf_a    (spare_lo[13]),
    .buf_x    (),
    .dly_a    (spare_lo[13]),
    .dly_x    (),
    .diode_a  (spare_lo[13]),
    .dff_d    (spare_lo[13]),
    .dff_q    (),
    .pdff_d   ({2{spare_lo[13]}}),
    .pdff_q   ()
  );

  flu_spare_cluster u_spare_14 (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (spare_lo[14]),
    .prst_n   (spare_lo[14]),
    .tie_hi   (spare_hi[14]),
    .tie_lo   (spare_lo[14]),
    .nand_a   ({2{spare_lo[14]}}),
    .nand_b   ({2{spare_lo[14]}}),
    .nand_y   (),
    .nor_a    ({2{spare_lo[14]}}),
    .nor_b    ({2{spare_lo[14]}}),
    .nor_y    (),
    .inv_a    ({2{spare_lo[14]}}),
    .inv_y    (),
    .a21oi_a1 (spare_lo[14]),
    .a21oi_a2 (spare_lo[14]),
    .a21oi_b1 (spare_lo[14]),
    .a21oi_y  (),
    .o21ai_a1 (spare_lo[14]),
    .o21ai_a2 (spare_lo[14]),
    .o21ai_b1 (spare_lo[14]),
    .o21ai_y  (),
    .xor_a    (spare_lo[14]),
    .xor_b    (spare_lo[14]),
    .xor_x    (),
    .mux_a0   (spare_lo[14]),
    .mux_a1   (spare_lo[14]),
    .mux_s    (spare_lo[14]),
    .mux_x    (),
    .buf_a    (spare_lo[14]),
    .buf_x    (),
    .dly_a    (spare_lo[14]),
    .dly_x    (),
    .diode_a  (spare_lo[14]),
    .dff_d    (spare_lo[14]),
    .dff_q    (),
    .pdff_d   ({2{spare_lo[14]}}),
    .pdff_q   ()
  );

  flu_spare_cluster u_spare_15 (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (spare_lo[15]),
    .prst_n   (spare_lo[15]),
    .tie_hi   (spare_hi[15]),
    .tie_lo   (spare_lo[15]),
    .nand_a   ({2{spare_lo[15]}}),
    .nand_b   ({2{spare_lo[15]}}),
    .nand_y   (),
    .nor_a    ({2{spare_lo[15]}}),
    .nor_b    ({2{spare_lo[15]}}),
    .nor_y    (),
    .inv_a    ({2{spare_lo[15]}}),
    .inv_y    (),
    .a21oi_a1 (spare_lo[15]),
    .a21oi_a2 (spare_lo[15]),
    .a21oi_b1 (spare_lo[15]),
    .a21oi_y  (),
    .o21ai_a1 (spare_lo[15]),
    .o21ai_a2 (spare_lo[15]),
    .o21ai_b1 (spare_lo[15]),
    .o21ai_y  (),
    .xor_a    (spare_lo[15]),
    .xor_b    (spare_lo[15]),
    .xor_x    (),
    .mux_a0   (spare_lo[15]),
    .mux_a1   (spare_lo[15]),
    .mux_s    (spare_lo[15]),
    .mux_x    (),
    .buf_a    (spare_lo[15]),
    .buf_x    (),
    .dly_a    (spare_lo[15]),
    .dly_x    (),
    .diode_a  (spare_lo[15]),
    .dff_d    (spare_lo[15]),
    .dff_q    (),
    .pdff_d   ({2{spare_lo[15]}}),
    .pdff_q   ()
  );

  flu_spare_cluster u_spare_16 (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (spare_lo[16]),
    .prst_n   (spare_lo[16]),
    .tie_hi   (spare_hi[16]),
    .tie_lo   (spare_lo[16]),
    .nand_a   ({2{spare_lo[16]}}),
    .nand_b   ({2{spare_lo[16]}}),
    .nand_y   (),
    .nor_a    ({2{spare_lo[16]}}),
    .nor_b    ({2{spare_lo[16]}}),
    .nor_y    (),
    .inv_a    ({2{spare_lo[16]}}),
    .inv_y    (),
    .a21oi_a1 (spare_lo[16]),
    .a21oi_a2 (spare_lo[16]),
    .a21oi_b1 (spare_lo[16]),
    .a21oi_y  (),
    .o21ai_a1 (spare_lo[16]),
    .o21ai_a2 (spare_lo[16]),
    .o21ai_b1 (spare_lo[16]),
    .o21ai_y  (),
    .xor_a    (spare_lo[16]),
    .xor_b    (spare_lo[16]),
    .xor_x    (),
    .mux_a0   (spare_lo[16]),
    .mux_a1   (spare_lo[16]),
    .mux_s    (spare_lo[16]),
    .mux_x    (),
    .buf_a    (spare_lo[16]),
    .buf_x    (),
    .dly_a    (spare_lo[16]),
    .dly_x    (),
    .diode_a  (spare_lo[16]),
    .dff_d    (spare_lo[16]),
    .dff_q    (),
    .pdff_d   ({2{spare_lo[16]}}),
    .pdff_q   ()
  );

  flu_spare_cluster u_spare_17 (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (spare_lo[17]),
    .prst_n   (spare_lo[17]),
    .tie_hi   (spare_hi[17]),
    .tie_lo   (spare_lo[17]),
    .nand_a   ({2{spare_lo[17]}}),
    .nand_b   ({2{spare_lo[17]}}),
    .nand_y   (),
    .nor_a    ({2{spare_lo[17]}}),
    .nor_b    ({2{spare_lo[17]}}),
    .nor_y    (),
    .inv_a    ({2{spare_lo[17]}}),
    .inv_y    (),
    .a21oi_a1 (spare_lo[17]),
    .a21oi_a2 (spare_lo[17]),
    .a21oi_b1 (spare_lo[17]),
    .a21oi_y  (),
    .o21ai_a1 (spare_lo[17]),
    .o21ai_a2 (spare_lo[17]),
    .o21ai_b1 (spare_lo[17]),
    .o21ai_y  (),
    .xor_a    (spare_lo[17]),
    .xor_b    (spare_lo[17]),
    .xor_x    (),
    .mux_a0   (spare_lo[17]),
    .mux_a1   (spare_lo[17]),
    .mux_s    (spare_lo[17]),
    .mux_x    (),
    .buf_a    (spare_lo[17]),
    .buf_x    (),
    .dly_a    (spare_lo[17]),
    .dly_x    (),
    .diode_a  (spare_lo[17]),
    .dff_d    (spare_lo[17]),
    .dff_q    (),
    .pdff_d   ({2{spare_lo[17]}}),
    .pdff_q   ()
  );

  flu_spare_cluster u_spare_18 (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (spare_lo[18]),
    .prst_n   (spare_lo[18]),
    .tie_hi   (spare_hi[18]),
    .tie_lo   (spare_lo[18]),
    .nand_a   ({2{spare_lo[18]}}),
    .nand_b   ({2{spare_lo[18]}}),
    .nand_y   (),
    .nor_a    ({2{spare_lo[18]}}),
    .nor_b    ({2{spare_lo[18]}}),
    .nor_y    (),
    .inv_a    ({2{spare_lo[18]}}),
    .inv_y    (),
    .a21oi_a1 (spare_lo[18]),
    .a21oi_a2 (spare_lo[18]),
    .a21oi_b1 (spare_lo[18]),
    .a21oi_y  (),
    .o21ai_a1 (spare_lo[18]),
    .o21ai_a2 (spare_lo[18]),
    .o21ai_b1 (spare_lo[18]),
    .o21ai_y  (),
    .xor_a    (spare_lo[18]),
    .xor_b    (spare_lo[18]),
    .xor_x    (),
    .mux_a0   (spare_lo[18]),
    .mux_a1   (spare_lo[18]),
    .mux_s    (spare_lo[18]),
    .mux_x    (),
    .buf_a    (spare_lo[18]),
    .buf_x    (),
    .dly_a    (spare_lo[18]),
    .dly_x    (),
    .diode_a  (spare_lo[18]),
    .dff_d    (spare_lo[18]),
    .dff_q    (),
    .pdff_d   ({2{spare_lo[18]}}),
    .pdff_q   ()
  );

  flu_spare_cluster u_spare_19 (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (spare_lo[19]),
    .prst_n   (spare_lo[19]),
    .tie_hi   (spare_hi[19]),
    .tie_lo   (spare_lo[19]),
    .nand_a   ({2{spare_lo[19]}}),
    .nand_b   ({2{spare_lo[19]}}),
    .nand_y   (),
    .nor_a    ({2{spare_lo[19]}}),
    .nor_b    ({2{spare_lo[19]}}),
    .nor_y    (),
    .inv_a    ({2{spare_lo[19]}}),
    .inv_y    (),
    .a21oi_a1 (spare_lo[19]),
    .a21oi_a2 (spare_lo[19]),
    .a21oi_b1 (spare_lo[19]),
    .a21oi_y  (),
    .o21ai_a1 (spare_lo[19]),
    .o21ai_a2 (spare_lo[19]),
    .o21ai_b1 (spare_lo[19]),
    .o21ai_y  (),
    .xor_a    (spare_lo[19]),
    .xor_b    (spare_lo[19]),
    .xor_x    (),
    .mux_a0   (spare_lo[19]),
    .mux_a1   (spare_lo[19]),
    .mux_s    (spare_lo[19]),
    .mux_x    (),
    .buf_a    (spare_lo[19]),
    .buf_x    (),
    .dly_a    (spare_lo[19]),
    .dly_x    (),
    .diode_a  (spare_lo[19]),
    .dff_d    (spare_lo[19]),
    .dff_q    (),
    .pdff_d   ({2{spare_lo[19]}}),
    .pdff_q   ()
  );

endmodule
