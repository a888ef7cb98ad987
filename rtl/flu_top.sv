// ============================================================================
// flu_top.sv : fragment lighting unit, four lanes and top logic
// ============================================================================
module flu_top
  import flu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [63:0]  frag_quat,
  input  logic [47:0]  frag_view,
  input  logic [15:0]  frag_tag,

  output logic         color_valid,
  input  logic         color_ready,
  output logic [47:0]  color_rgb,
  output logic [15:0]  color_tag,

  input  logic [13:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [21:0]  scan_in,
  output logic [21:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  // Only the port flops of frag_ready and color_valid and the synchronizers
  // take the asynchronous reset. Everything else in the core, lanes included,
  // resets from a registered copy one cycle later, as timed data, so that no
  // macro pin moves outside its window when rst_n falls.
  logic core_async_rst_n;
  logic core_rst_n;

  flu_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (scan_mode),
    .sync_rst_n (core_async_rst_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_async_rst_n;
  end

  // The lanes' spare flops take rst_n as an asynchronous reset. The
  // registered copy shifts with its chain, so in scan mode the lanes get the
  // synchronizer's output, which then follows the rst_n port.
  logic lane_rst_n;

  assign lane_rst_n = scan_mode ? core_async_rst_n : core_rst_n;

  // --------------------------------------------------------------------------
  // APB slave and register access
  // --------------------------------------------------------------------------

  logic                 request;
  logic                 access_pending;
  logic [13:2]          hold_addr;
  logic [31:0]          hold_wdata;
  logic                 hold_write;
  logic                 acknowledge;
  logic [31:0]          core_rdata;
  logic                 core_error;
  logic                 core_reset_flag;

  logic                 hold_fragments;
  logic                 fifo_drained;
  logic                 lanes_idle;
  logic [8:0]           fifo_level;
  logic                 fifo_full;
  logic [5:0]           results_owed;
  logic                 output_full;
  logic                 write_request;
  logic [1:0]           write_table;
  logic [7:0]           write_entry;
  logic [63:0]          write_data;

  logic [3:0]           light_count;
  logic [3:0][2:0]      table_select;
  logic [3:0]           table_mode;
  logic [7:0][47:0]     light_dir;
  logic [7:0][95:0]     light_color;

  logic apb_rst_n;

  flu_apb_slave u_apb (
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_mode        (scan_mode),
    .core_async_rst_n (core_async_rst_n),
    .apb_addr         (apb_addr),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .request          (request),
    .access_pending   (access_pending),
    .hold_addr        (hold_addr),
    .hold_wdata       (hold_wdata),
    .hold_write       (hold_write),
    .acknowledge      (acknowledge),
    .core_rdata       (core_rdata),
    .core_error       (core_error),
    .core_reset_flag  (core_reset_flag),
    .apb_rst_n        (apb_rst_n)
  );

  flu_config u_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .async_rst_n     (core_async_rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .access_pending  (access_pending),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .hold_write      (hold_write),
    .core_reset_flag (core_reset_flag),
    .acknowledge     (acknowledge),
    .read_data       (core_rdata),
    .error           (core_error),
    .hold_fragments  (hold_fragments),
    .fifo_drained    (fifo_drained),
    .lanes_idle      (lanes_idle),
    .fifo_level      (fifo_level),
    .fifo_full       (fifo_full),
    .results_owed    (results_owed),
    .output_full     (output_full),
    .color_valid     (color_valid),
    .write_request   (write_request),
    .write_table     (write_table),
    .write_entry     (write_entry),
    .write_data      (write_data),
    .light_count     (light_count),
    .table_select    (table_select),
    .table_mode      (table_mode),
    .light_dir       (light_dir),
    .light_color     (light_color)
  );

  // --------------------------------------------------------------------------
  // Fragment FIFO and dealer
  // --------------------------------------------------------------------------

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_take;
  logic         result_arrive;
  logic         result_released;

  logic [3:0]   bus_valid;
  logic         bus_write;
  logic [63:0]  bus_quat;
  logic [47:0]  bus_view;
  logic [15:0]  bus_tag;

  flu_frag_fifo u_fifo (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .async_rst_n (core_async_rst_n),
    .scan_en     (scan_en),
    .frag_valid  (frag_valid),
    .frag_ready  (frag_ready),
    .frag_quat   (frag_quat),
    .frag_view   (frag_view),
    .frag_tag    (frag_tag),
    .hold        (hold_fragments),
    .drained     (fifo_drained),
    .fill_level  (fifo_level),
    .full        (fifo_full),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_take   (head_take)
  );

  flu_dealer u_dealer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .light_count     (light_count),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_take       (head_take),
    .write_request   (write_request),
    .write_table     (write_table),
    .write_entry     (write_entry),
    .write_data      (write_data),
    .result_arrive   (result_arrive),
    .result_released (result_released),
    .lanes_idle      (lanes_idle),
    .results_owed    (results_owed),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_quat        (bus_quat),
    .bus_view        (bus_view),
    .bus_tag         (bus_tag)
  );

  // --------------------------------------------------------------------------
  // Broadcast
  // --------------------------------------------------------------------------

  logic         bc_valid;
  logic [2:0]   bc_light;
  logic [47:0]  bc_dir;
  logic [95:0]  bc_color;

  flu_broadcast u_broadcast (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .lanes_idle  (lanes_idle),
    .head_take   (head_take),
    .light_count (light_count),
    .light_dir   (light_dir),
    .light_color (light_color),
    .bc_valid    (bc_valid),
    .bc_light    (bc_light),
    .bc_dir      (bc_dir),
    .bc_color    (bc_color)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0][47:0] res_color;
  logic [LANES-1:0][15:0] res_tag;

  flu_lane u_lane0 (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .bc_valid        (bc_valid),
    .bc_light        (bc_light),
    .bc_dir          (bc_dir),
    .bc_color        (bc_color),
    .frag_valid      (bus_valid[0]),
    .frag_write      (bus_write),
    .frag_quat       (bus_quat),
    .frag_view       (bus_view),
    .frag_tag        (bus_tag),
    .cfg_light_count (light_count),
    .cfg_d0_sel      (table_select[TABLE_D0]),
    .cfg_d0_mode     (table_mode[TABLE_D0]),
    .cfg_d1_sel      (table_select[TABLE_D1]),
    .cfg_d1_mode     (table_mode[TABLE_D1]),
    .cfg_fr_sel      (table_select[TABLE_FR]),
    .cfg_fr_mode     (table_mode[TABLE_FR]),
    .cfg_rr_sel      (table_select[TABLE_RR]),
    .cfg_rr_mode     (table_mode[TABLE_RR]),
    .res_valid       (res_valid[0]),
    .res_color       (res_color[0]),
    .res_tag         (res_tag[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  flu_lane u_lane1 (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .bc_valid        (bc_valid),
    .bc_light        (bc_light),
    .bc_dir          (bc_dir),
    .bc_color        (bc_color),
    .frag_valid      (bus_valid[1]),
    .frag_write      (bus_write),
    .frag_quat       (bus_quat),
    .frag_view       (bus_view),
    .frag_tag        (bus_tag),
    .cfg_light_count (light_count),
    .cfg_d0_sel      (table_select[TABLE_D0]),
    .cfg_d0_mode     (table_mode[TABLE_D0]),
    .cfg_d1_sel      (table_select[TABLE_D1]),
    .cfg_d1_mode     (table_mode[TABLE_D1]),
    .cfg_fr_sel      (table_select[TABLE_FR]),
    .cfg_fr_mode     (table_mode[TABLE_FR]),
    .cfg_rr_sel      (table_select[TABLE_RR]),
    .cfg_rr_mode     (table_mode[TABLE_RR]),
    .res_valid       (res_valid[1]),
    .res_color       (res_color[1]),
    .res_tag         (res_tag[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  flu_lane u_lane2 (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .bc_valid        (bc_valid),
    .bc_light        (bc_light),
    .bc_dir          (bc_dir),
    .bc_color        (bc_color),
    .frag_valid      (bus_valid[2]),
    .frag_write      (bus_write),
    .frag_quat       (bus_quat),
    .frag_view       (bus_view),
    .frag_tag        (bus_tag),
    .cfg_light_count (light_count),
    .cfg_d0_sel      (table_select[TABLE_D0]),
    .cfg_d0_mode     (table_mode[TABLE_D0]),
    .cfg_d1_sel      (table_select[TABLE_D1]),
    .cfg_d1_mode     (table_mode[TABLE_D1]),
    .cfg_fr_sel      (table_select[TABLE_FR]),
    .cfg_fr_mode     (table_mode[TABLE_FR]),
    .cfg_rr_sel      (table_select[TABLE_RR]),
    .cfg_rr_mode     (table_mode[TABLE_RR]),
    .res_valid       (res_valid[2]),
    .res_color       (res_color[2]),
    .res_tag         (res_tag[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  flu_lane u_lane3 (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .bc_valid        (bc_valid),
    .bc_light        (bc_light),
    .bc_dir          (bc_dir),
    .bc_color        (bc_color),
    .frag_valid      (bus_valid[3]),
    .frag_write      (bus_write),
    .frag_quat       (bus_quat),
    .frag_view       (bus_view),
    .frag_tag        (bus_tag),
    .cfg_light_count (light_count),
    .cfg_d0_sel      (table_select[TABLE_D0]),
    .cfg_d0_mode     (table_mode[TABLE_D0]),
    .cfg_d1_sel      (table_select[TABLE_D1]),
    .cfg_d1_mode     (table_mode[TABLE_D1]),
    .cfg_fr_sel      (table_select[TABLE_FR]),
    .cfg_fr_mode     (table_mode[TABLE_FR]),
    .cfg_rr_sel      (table_select[TABLE_RR]),
    .cfg_rr_mode     (table_mode[TABLE_RR]),
    .res_valid       (res_valid[3]),
    .res_color       (res_color[3]),
    .res_tag         (res_tag[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // --------------------------------------------------------------------------
  // Collector
  // --------------------------------------------------------------------------

  flu_collector u_collector (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .async_rst_n     (core_async_rst_n),
    .scan_en         (scan_en),
    .res_valid       (res_valid),
    .res_color       (res_color),
    .res_tag         (res_tag),
    .result_arrive   (result_arrive),
    .result_released (result_released),
    .output_full     (output_full),
    .color_valid     (color_valid),
    .color_ready     (color_ready),
    .color_rgb       (color_rgb),
    .color_tag       (color_tag)
  );

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  // The top's own chains are stitched after placement
  assign scan_out[21:16] = 6'd0;

  // --------------------------------------------------------------------------
  // Spare cells
  // --------------------------------------------------------------------------

  // Every input of a cluster is tied by that cluster's own tie cells, and
  // the tie nets get no buffers, so that a fix opens only connections
  // inside the cluster that it uses. The spare flops reset from the
  // synchronizer's output, which scan mode bypasses, since the registered
  // core reset shifts with its chain.
  (* dont_touch = "true" *) logic [20:0] spare_hi;
  (* dont_touch = "true" *) logic [20:0] spare_lo;

  flu_spare_cluster #(
    .PCLK_FLOPS (2)
  ) u_spare_0 (
    .clk      (clk),
    .rst_n    (core_async_rst_n),
    .pclk     (pclk),
    .prst_n   (apb_rst_n),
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
    .rst_n    (core_async_rst_n),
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
    .rst_n    (core_async_rst_n),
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
    .rst_n    (core_async_rst_n),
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
    .rst_n    (core_async_rst_n),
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
    .rst_n    (core_async_rst_n),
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
    .rst_n    (core_async_rst_n),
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
    .rst_n    (core_async_rst_n),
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
    .rst_n    (core_async_rst_n),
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
    .rst_n    (core_async_rst_n),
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
    .rst_n    (core_async_rst_n),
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
    .rst_n    (core_async_rst_n),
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
    .rst_n    (core_async_rst_n),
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
    .rst_n    (core_async_rst_n),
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
    .rst_n    (core_async_rst_n),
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
    .rst_n    (core_async_rst_n),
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
    .rst_n    (core_async_rst_n),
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
    .rst_n    (core_async_rst_n),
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
    .rst_n    (core_async_rst_n),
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
    .rst_n    (core_async_rst_n),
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

  flu_spare_cluster u_spare_20 (
    .clk      (clk),
    .rst_n    (core_async_rst_n),
    .pclk     (spare_lo[20]),
    .prst_n   (spare_lo[20]),
    .tie_hi   (spare_hi[20]),
    .tie_lo   (spare_lo[20]),
    .nand_a   ({2{spare_lo[20]}}),
    .nand_b   ({2{spare_lo[20]}}),
    .nand_y   (),
    .nor_a    ({2{spare_lo[20]}}),
    .nor_b    ({2{spare_lo[20]}}),
    .nor_y    (),
    .inv_a    ({2{spare_lo[20]}}),
    .inv_y    (),
    .a21oi_a1 (spare_lo[20]),
    .a21oi_a2 (spare_lo[20]),
    .a21oi_b1 (spare_lo[20]),
    .a21oi_y  (),
    .o21ai_a1 (spare_lo[20]),
    .o21ai_a2 (spare_lo[20]),
    .o21ai_b1 (spare_lo[20]),
    .o21ai_y  (),
    .xor_a    (spare_lo[20]),
    .xor_b    (spare_lo[20]),
    .xor_x    (),
    .mux_a0   (spare_lo[20]),
    .mux_a1   (spare_lo[20]),
    .mux_s    (spare_lo[20]),
    .mux_x    (),
    .buf_a    (spare_lo[20]),
    .buf_x    (),
    .dly_a    (spare_lo[20]),
    .dly_x    (),
    .diode_a  (spare_lo[20]),
    .dff_d    (spare_lo[20]),
    .dff_q    (),
    .pdff_d   ({2{spare_lo[20]}}),
    .pdff_q   ()
  );

endmodule
