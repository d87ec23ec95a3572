diff --git a/rtl/engine/cdf_path.v b/rtl/engine/cdf_path.v
index 2cd1103..a5c321d 100644
--- a/rtl/engine/cdf_path.v
+++ b/rtl/engine/cdf_path.v
@@ -13,6 +13,7 @@ module cdf_path (
     input  wire         issue_update,
     input  wire [1:0]   issue_derive,
     input  wire         issue_last,
+    input  wire         disable_update,
     input  wire [255:0] pair_a_data,
     input  wire [255:0] pair_b_data,
     input  wire         forward_clear,
@@ -181,8 +182,8 @@ module cdf_path (
     endgenerate
 
     // Gate write-back and forwarding, one enable each
-    wire writeback_enable = lane_valid && lane_update;
-    wire forward_enable = lane_valid && lane_update;
+    wire writeback_enable = lane_valid && lane_update && !disable_update;
+    wire forward_enable = lane_valid && lane_update && !disable_update;
 
     always @(posedge clk) begin
         if (!reset_n) begin
diff --git a/rtl/engine/tile_engine.v b/rtl/engine/tile_engine.v
index fb7502f..6b975dd 100644
--- a/rtl/engine/tile_engine.v
+++ b/rtl/engine/tile_engine.v
@@ -62,6 +62,19 @@ module tile_engine #(
         ld_data_q <= ld_data;
     end
 
+    // Hold the frame's disable_cdf_update from bit 21
+    // One flop serves every word in the engine, because bit 21 changes only
+    // between frames, when the engine has drained.
+    reg disable_update;
+
+    always @(posedge clk) begin
+        if (!reset_n) begin
+            disable_update <= 1'b0;
+        end else if (sym_valid) begin
+            disable_update <= sym_data[21];
+        end
+    end
+
     // Symbol FIFO
     wire [31:0] head_word;
     wire        fifo_empty;
@@ -172,6 +185,7 @@ module tile_engine #(
         .issue_update         (issue_update),
         .issue_derive         (issue_derive),
         .issue_last           (issue_last),
+        .disable_update       (disable_update),
         .pair_a_data          (pair_a_data),
         .pair_b_data          (pair_b_data),
         .forward_clear        (context_read || context_write),
diff --git a/rtl/top/distributor.v b/rtl/top/distributor.v
index 929d09e..2c29fcd 100644
--- a/rtl/top/distributor.v
+++ b/rtl/top/distributor.v
@@ -25,6 +25,7 @@ module distributor (
     input  wire [9:0]   start_tile_count,
     input  wire [9:0]   start_update_tile,
     input  wire         start_init_bank,
+    input  wire         start_disable_cdf_update,
     input  wire         record_sent,
     output reg          init_bank,
     output wire         start_allowed,
@@ -45,16 +46,19 @@ module distributor (
     reg [9:0] tile_count;
     reg [9:0] update_tile;
     reg [9:0] records;
+    reg       disable_cdf_update;
 
     always @(posedge clk) begin
         if (!rst_n) begin
             tile_count <= 10'd0;
             update_tile <= 10'd0;
             init_bank <= 1'b0;
+            disable_cdf_update <= 1'b0;
         end else if (frame_start) begin
             tile_count <= start_tile_count;
             update_tile <= start_update_tile;
             init_bank <= start_init_bank;
+            disable_cdf_update <= start_disable_cdf_update;
         end
     end
 
@@ -111,6 +115,7 @@ module distributor (
                 .port_ready   (sym_ready[e]),
                 .port_data    (sym_data[32*e+31:32*e]),
                 .pass_enable  (state == RUN),
+                .disable_cdf_update (disable_cdf_update),
                 .engine_valid (engine_sym_valid[e]),
                 .engine_data  (engine_sym_data[32*e+31:32*e]),
                 .engine_ready (engine_sym_ready[e]),
diff --git a/rtl/top/leiria_ec.v b/rtl/top/leiria_ec.v
index ac5dfd8..e82fb32 100644
--- a/rtl/top/leiria_ec.v
+++ b/rtl/top/leiria_ec.v
@@ -213,6 +213,7 @@ module leiria_ec (
     wire [9:0]   config_tile_count;
     wire [9:0]   config_update_tile;
     wire         config_init_bank;
+    wire         config_disable_cdf_update;
     wire         start_allowed;
     wire         frame_busy;
     wire         save_busy;
@@ -246,6 +247,7 @@ module leiria_ec (
         .start_tile_count    (config_tile_count),
         .start_update_tile   (config_update_tile),
         .start_init_bank     (config_init_bank),
+        .start_disable_cdf_update (config_disable_cdf_update),
         .record_sent         (record_sent),
         .init_bank           (init_bank),
         .start_allowed       (start_allowed),
@@ -423,6 +425,7 @@ module leiria_ec (
         .tile_count        (config_tile_count),
         .update_tile       (config_update_tile),
         .init_bank         (config_init_bank),
+        .disable_cdf_update (config_disable_cdf_update),
         .start_allowed     (start_allowed),
         .frame_busy        (frame_busy),
         .save_busy         (save_busy),
diff --git a/rtl/top/register_file.v b/rtl/top/register_file.v
index 0e86790..39c7d5c 100644
--- a/rtl/top/register_file.v
+++ b/rtl/top/register_file.v
@@ -16,6 +16,7 @@ module register_file (
     output reg  [9:0]  tile_count,
     output reg  [9:0]  update_tile,
     output reg         init_bank,
+    output reg         disable_cdf_update,
     input  wire        start_allowed,
     input  wire        frame_busy,
     input  wire        save_busy,
@@ -100,6 +101,7 @@ module register_file (
             tile_count <= 10'd0;
             update_tile <= 10'd0;
             init_bank <= 1'b0;
+            disable_cdf_update <= 1'b0;
             irq_enable <= 1'b0;
             window_address <= 13'd0;
             window_request <= 1'b0;
@@ -139,8 +141,9 @@ module register_file (
                                     tile_count <= wdata[9:0];
                                     update_tile <= wdata[25:16];
                                     init_bank <= wdata[28];
+                                    disable_cdf_update <= wdata[29];
                                 end else begin
-                                    response_data <= {3'd0, init_bank, 2'd0, update_tile, 6'd0, tile_count};
+                                    response_data <= {2'd0, disable_cdf_update, init_bank, 2'd0, update_tile, 6'd0, tile_count};
                                 end
                             end
                             3'd3: begin
diff --git a/rtl/top/symbol_channel.v b/rtl/top/symbol_channel.v
index e66fdb5..af89374 100644
--- a/rtl/top/symbol_channel.v
+++ b/rtl/top/symbol_channel.v
@@ -7,6 +7,7 @@ module symbol_channel (
     output reg         port_ready,
     input  wire [31:0] port_data,
     input  wire        pass_enable,
+    input  wire        disable_cdf_update,
     output reg         engine_valid,
     output reg  [31:0] engine_data,
     input  wire        engine_ready,
@@ -94,10 +95,10 @@ module symbol_channel (
         end
     end
 
-    // Pass bits 23:0, the reserved byte goes out as zero
+    // Pass bits 23:0 with the frame's flag in bit 21, the reserved byte as zero
     always @(posedge clk) begin
         if (pop) begin
-            engine_data <= {8'h00, head};
+            engine_data <= {8'h00, head[23:22], disable_cdf_update, head[20:0]};
         end
     end
 
