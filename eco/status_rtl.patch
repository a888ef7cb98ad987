diff -ruN a/rtl/flu_collector.sv b/rtl/flu_collector.sv
--- a/rtl/flu_collector.sv
+++ b/rtl/flu_collector.sv
@@ -15,6 +15,7 @@
 
   output logic                   result_arrive,
   output logic                   result_release,
+  output logic                   output_full,
 
   output logic                   color_valid,
   input  logic                   color_ready,
@@ -62,6 +63,7 @@
   logic                               push;
 
   assign queue_empty = (queue_count == '0);
+  assign output_full = out_valid;
 
   // color_valid is forced low at once by the asynchronous reset, while
   // out_valid keeps the synchronous reset for the logic behind it.
diff -ruN a/rtl/flu_config.sv b/rtl/flu_config.sv
--- a/rtl/flu_config.sv
+++ b/rtl/flu_config.sv
@@ -22,6 +22,10 @@
   output logic                  hold_fragments,
   input  logic                  fifo_drained,
   input  logic                  lanes_idle,
+  input  logic [8:0]            fifo_level,
+  input  logic [5:0]            results_owed,
+  input  logic                  output_full,
+  input  logic                  color_valid,
 
   output logic                  write_request,
   output logic [1:0]            write_table,
@@ -106,6 +110,7 @@
   logic [2:0] light_index;
   logic [2:0] light_field;
   logic       is_ctrl;
+  logic       is_status;
   logic       is_light;
   logic       is_table;
   logic       is_dir_z;
@@ -120,11 +125,12 @@
   assign write_entry   = addr[10:3];
 
   assign is_ctrl       = (addr[13:2] == 12'd0);
+  assign is_status     = (addr[13:2] == 12'd1);
   assign is_light      = (addr[13:8] == 6'd1) && (light_field <= 3'd5);
   assign is_table      = addr[13];
   assign is_dir_z      = is_light && (light_field == 3'd1);
   assign staging_write = write && is_table && (write_table == TABLE_RR) && !addr[2];
-  assign valid_read    = !write && (is_ctrl || is_light);
+  assign valid_read    = !write && (is_ctrl || is_status || is_light);
   assign valid_write   = write && (is_ctrl || is_light
                                    || (is_table && ((write_table == TABLE_RR) || !addr[2])));
   assign needs_drain   = valid_write && !staging_write;
@@ -349,10 +355,19 @@
   // --------------------------------------------------------------------------
 
   logic [31:0] read_value;
+  logic [5:0]  in_flight;
+  logic        unit_idle;
+  logic [31:0] status;
+
+  assign in_flight = results_owed + 6'(output_full);
+  assign unit_idle = (fifo_level == 9'd0) && (in_flight == 6'd0) && !color_valid;
+  assign status    = {10'd0, in_flight, 3'd0, fifo_level, 3'd0, unit_idle};
 
   always_comb begin
     read_value = 32'd0;
-    if (is_ctrl) begin
+    if (is_status) begin
+      read_value = status;
+    end else if (is_ctrl) begin
       read_value[3:0] = light_count;
       for (int table_number = 0; table_number < 4; table_number++) begin
         read_value[4 + 4*table_number +: 4] = {table_mode[table_number], table_select[table_number]};
diff -ruN a/rtl/flu_dealer.sv b/rtl/flu_dealer.sv
--- a/rtl/flu_dealer.sv
+++ b/rtl/flu_dealer.sv
@@ -21,6 +21,7 @@
   input  logic         result_arrive,
   input  logic         result_release,
   output logic         lanes_idle,
+  output logic [5:0]   results_owed,
 
   output logic [3:0]   bus_valid,
   output logic         bus_write,
@@ -67,6 +68,9 @@
   assign credit_free = (credit_used < CREDIT_BITS'(RESULT_QUEUE));
   assign lanes_idle  = (in_flight == '0);
 
+  // Dealt and not yet loaded into the output register
+  assign results_owed = 6'(credit_used);
+
   // --------------------------------------------------------------------------
   // Deal
   // --------------------------------------------------------------------------
diff -ruN a/rtl/flu_frag_fifo.sv b/rtl/flu_frag_fifo.sv
--- a/rtl/flu_frag_fifo.sv
+++ b/rtl/flu_frag_fifo.sv
@@ -14,6 +14,7 @@
 
   input  logic         hold,
   output logic         drained,
+  output logic [8:0]   fill_level,
 
   output logic         head_valid,
   output logic [127:0] head_data,
@@ -145,6 +146,10 @@
   assign ready_next = rst_n && !hold && !level_next[8];
   assign drained    = !ready_q && (level == 9'd0) && pipe_empty;
 
+  // Accepted and not yet dealt: the input register and the macros count in
+  // level, the reads in flight and the skid buffer in pipe_count.
+  assign fill_level = level + 9'(pipe_count);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       stored     <= 9'd0;
diff -ruN a/rtl/flu_top.sv b/rtl/flu_top.sv
--- a/rtl/flu_top.sv
+++ b/rtl/flu_top.sv
@@ -74,6 +74,9 @@
   logic                 hold_fragments;
   logic                 fifo_drained;
   logic                 lanes_idle;
+  logic [8:0]           fifo_level;
+  logic [5:0]           results_owed;
+  logic                 output_full;
   logic                 write_request;
   logic [1:0]           write_table;
   logic [7:0]           write_entry;
@@ -126,6 +129,10 @@
     .hold_fragments  (hold_fragments),
     .fifo_drained    (fifo_drained),
     .lanes_idle      (lanes_idle),
+    .fifo_level      (fifo_level),
+    .results_owed    (results_owed),
+    .output_full     (output_full),
+    .color_valid     (color_valid),
     .write_request   (write_request),
     .write_table     (write_table),
     .write_entry     (write_entry),
@@ -164,6 +171,7 @@
     .frag_tag    (frag_tag),
     .hold        (hold_fragments),
     .drained     (fifo_drained),
+    .fill_level  (fifo_level),
     .head_valid  (head_valid),
     .head_data   (head_data),
     .head_take   (head_take)
@@ -183,6 +191,7 @@
     .result_arrive  (result_arrive),
     .result_release (result_release),
     .lanes_idle     (lanes_idle),
+    .results_owed   (results_owed),
     .bus_valid      (bus_valid),
     .bus_write      (bus_write),
     .bus_quat       (bus_quat),
@@ -349,6 +358,7 @@
     .res_tag        (res_tag),
     .result_arrive  (result_arrive),
     .result_release (result_release),
+    .output_full    (output_full),
     .color_valid    (color_valid),
     .color_ready    (color_ready),
     .color_rgb      (color_rgb),
