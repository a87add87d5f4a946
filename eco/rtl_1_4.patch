diff -ru a/rtl/sgs_cdc.sv b/rtl/sgs_cdc.sv
--- a/rtl/sgs_cdc.sv
+++ b/rtl/sgs_cdc.sv
@@ -3,6 +3,7 @@
 (
   input  logic                     hclk,
   input  logic                     hclk_rst,
+  input  logic                     hclk_rst_registered,
   input  logic                     cfg_write,
   input  logic [GRANULE_WIDTH-1:0] granule,
   input  logic [FOLD_WIDTH-1:0]    fold,
@@ -15,6 +16,7 @@
 
   input  logic                     clk,
   input  logic                     rst,
+  input  logic                     rst_registered,
   output logic                     cfg_valid,
   output logic [GRANULE_WIDTH-1:0] cfg_granule,
   output logic [FOLD_WIDTH-1:0]    cfg_fold,
@@ -101,13 +103,16 @@
 
   // configuration source, hclk side
   // The whole set is sent again after either reset. An hclk reset marks it
-  // dirty, and after a core reset the core's cfg_valid is low.
+  // dirty, and after a core reset the core's cfg_valid is low. Every register
+  // that carries a word, a request or an acknowledge into the other domain
+  // takes its reset from the registered copy, so that a reset asserted close
+  // to an edge loads the whole word or none of it.
   assign cfg_idle = ~cfg_req & ~cfg_ack_sync;
-  assign cfg_load = cfg_idle & (cfg_dirty | ~cfg_valid_sync) & ~core_rst_sync & ~hclk_rst;
+  assign cfg_load = cfg_idle & (cfg_dirty | ~cfg_valid_sync) & ~core_rst_sync & ~hclk_rst_registered;
   assign cfg_done = cfg_idle & ~cfg_dirty & cfg_valid_sync & ~core_rst_sync;
 
   always_ff @(posedge hclk) begin
-    if (hclk_rst) begin
+    if (hclk_rst_registered) begin
       cfg_req <= 1'b0;
     end else if (cfg_load) begin
       cfg_req <= 1'b1;
@@ -137,7 +142,7 @@
   assign cfg_capture = cfg_req_sync & ~cfg_ack & ~hclk_rst_sync;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst_registered) begin
       cfg_ack <= 1'b0;
     end else if (cfg_capture) begin
       cfg_ack <= 1'b1;
@@ -147,7 +152,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst_registered) begin
       cfg_valid <= 1'b0;
       cfg_granule <= GRANULE_RESET;
       cfg_fold <= FOLD_RESET;
@@ -162,7 +167,7 @@
   assign snapshot_load = snap_req & snap_ack_sync;
 
   always_ff @(posedge hclk) begin
-    if (hclk_rst) begin
+    if (hclk_rst_registered) begin
       snap_req <= 1'b0;
     end else if (snapshot_load) begin
       snap_req <= 1'b0;
@@ -175,7 +180,7 @@
   assign snap_capture = snap_req_sync & ~snap_ack;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst_registered) begin
       snap_ack <= 1'b0;
     end else begin
       snap_ack <= snap_req_sync;
@@ -185,7 +190,7 @@
   // The held copy has no reset, so that a core reset cannot change it while
   // the hclk side is loading it.
   always_ff @(posedge clk) begin
-    if (snap_capture && !rst) begin
+    if (snap_capture && !rst_registered) begin
       snapshot_stray_rbeats <= stray_rbeats_count;
       snapshot_stray_cpl <= stray_cpl_count;
       snapshot_cmd_accepted <= cmd_accepted_count;
diff -ru a/rtl/sgs_reset_sync.sv b/rtl/sgs_reset_sync.sv
--- a/rtl/sgs_reset_sync.sv
+++ b/rtl/sgs_reset_sync.sv
@@ -4,7 +4,8 @@
   input  logic clk,
   input  logic reset_n,
   input  logic test_mode,
-  output logic rst
+  output logic rst,
+  output logic rst_registered
 );
 
   logic [STAGES-1:0] chain;
@@ -40,4 +41,19 @@
     .Y (rst)
   );
 
+  // registered copy
+  // rst asserts without a clock edge. This copy asserts at the first edge after
+  // it, from a flop, so that every load enable that reads it changes at one
+  // edge. It samples the stage before the last, so that it is released at the
+  // same edge as rst.
+  if (STAGES > 1) begin : g_registered
+    always_ff @(posedge clk) begin
+      rst_registered <= ~chain[STAGES-2];
+    end
+  end else begin : g_registered
+    always_ff @(posedge clk) begin
+      rst_registered <= ~reset_n;
+    end
+  end
+
 endmodule
diff -ru a/rtl/murdochite_sgs.sv b/rtl/murdochite_sgs.sv
--- a/rtl/murdochite_sgs.sv
+++ b/rtl/murdochite_sgs.sv
@@ -113,7 +113,9 @@
   logic core_clk;
   logic ahb_clk;
   logic core_rst;
+  logic core_rst_registered;
   logic ahb_rst;
+  logic ahb_rst_registered;
   logic ahb_bus_rst;
 
   logic                         cfg_valid;
@@ -231,17 +233,19 @@
 
   // resets
   sgs_reset_sync u_core_reset (
-    .clk       (core_clk),
-    .reset_n   (core_rst_n),
-    .test_mode (test_mode),
-    .rst       (core_rst)
+    .clk            (core_clk),
+    .reset_n        (core_rst_n),
+    .test_mode      (test_mode),
+    .rst            (core_rst),
+    .rst_registered (core_rst_registered)
   );
 
   sgs_reset_sync u_ahb_reset (
-    .clk       (ahb_clk),
-    .reset_n   (hresetn),
-    .test_mode (test_mode),
-    .rst       (ahb_rst)
+    .clk            (ahb_clk),
+    .reset_n        (hresetn),
+    .test_mode      (test_mode),
+    .rst            (ahb_rst),
+    .rst_registered (ahb_rst_registered)
   );
 
   // This one holds hreadyout high during hresetn. A single stage is enough
@@ -249,10 +253,11 @@
   sgs_reset_sync #(
     .STAGES (1)
   ) u_ahb_bus_reset (
-    .clk       (ahb_clk),
-    .reset_n   (hresetn),
-    .test_mode (test_mode),
-    .rst       (ahb_bus_rst)
+    .clk            (ahb_clk),
+    .reset_n        (hresetn),
+    .test_mode      (test_mode),
+    .rst            (ahb_bus_rst),
+    .rst_registered ()
   );
 
   // scan is inserted after synthesis
@@ -288,6 +293,7 @@
   sgs_cdc u_cdc (
     .hclk                  (ahb_clk),
     .hclk_rst              (ahb_rst),
+    .hclk_rst_registered   (ahb_rst_registered),
     .cfg_write             (cfg_write),
     .granule               (granule),
     .fold                  (fold),
@@ -299,6 +305,7 @@
     .snapshot_retired      (snapshot_retired),
     .clk                   (core_clk),
     .rst                   (core_rst),
+    .rst_registered        (core_rst_registered),
     .cfg_valid             (cfg_valid),
     .cfg_granule           (cfg_granule),
     .cfg_fold              (cfg_fold),
