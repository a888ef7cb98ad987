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
  logic                 write_request;
  logic [1:0]           write_table;
  logic [7:0]           write_entry;
  logic [63:0]          write_data;

  logic [3:0]           light_count;
  logic [3:0][2:0]      table_select;
  logic [3:0]           table_mode;
  logic [7:0][47:0]     light_dir;
  logic [7:0][95:0]     light_color;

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
    .core_reset_flag  (core_reset_flag)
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
  logic         result_release;

  logic [3:0]   bus_valid;
  logic         bus_write;
  logic [63:0]  bus_quat;
  logic [47:0]  bus_view;
  logic [15:0]  bus_tag;

  flu_frag_fifo u_fifo (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .async_rst_n (core_async_rst_n),
    .frag_valid  (frag_valid),
    .frag_ready  (frag_ready),
    .frag_quat   (frag_quat),
    .frag_view   (frag_view),
    .frag_tag    (frag_tag),
    .hold        (hold_fragments),
    .drained     (fifo_drained),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_take   (head_take)
  );

  flu_dealer u_dealer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .light_count    (light_count),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_take      (head_take),
    .write_request  (write_request),
    .write_table    (write_table),
    .write_entry    (write_entry),
    .write_data     (write_data),
    .result_arrive  (result_arrive),
    .result_release (result_release),
    .lanes_idle     (lanes_idle),
    .bus_valid      (bus_valid),
    .bus_write      (bus_write),
    .bus_quat       (bus_quat),
    .bus_view       (bus_view),
    .bus_tag        (bus_tag)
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
    .rst_n           (core_rst_n),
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
    .rst_n           (core_rst_n),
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
    .rst_n           (core_rst_n),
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
    .rst_n           (core_rst_n),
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
    .clk            (clk),
    .rst_n          (core_rst_n),
    .async_rst_n    (core_async_rst_n),
    .scan_en        (scan_en),
    .res_valid      (res_valid),
    .res_color      (res_color),
    .res_tag        (res_tag),
    .result_arrive  (result_arrive),
    .result_release (result_release),
    .color_valid    (color_valid),
    .color_ready    (color_ready),
    .color_rgb      (color_rgb),
    .color_tag      (color_tag)
  );

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  // The top's own chains are stitched after placement
  assign scan_out[21:16] = 6'd0;

endmodule
