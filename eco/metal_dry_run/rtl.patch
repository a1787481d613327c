--- a/rtl/cie.sv
+++ b/rtl/cie.sv
@@ -65,6 +65,7 @@
   logic       status_skipped;
   logic       status_bus_error;
   logic       status_image_done;
+  logic       status_synced;
 
   // LOADER SIGNALS
   logic         load_announce;
@@ -128,7 +129,7 @@
   logic [18:0] config_data;
   logic        config_ack_toggle;
   logic        status_toggle;
-  logic [33:0] status_data;
+  logic [34:0] status_data;
   logic        status_ack_toggle;
   logic        ring_in_reset;
   logic        core_in_reset;
@@ -178,6 +179,7 @@
     .status_skipped      (status_skipped),
     .status_bus_error    (status_bus_error),
     .status_image_done   (status_image_done),
+    .status_synced       (status_synced),
     .cfg_register_enable (cfg_register_enable),
     .cfg_override_x      (cfg_override_x),
     .cfg_override_y      (cfg_override_y),
@@ -286,7 +288,8 @@
     .half_release_image  (half_release_image),
     .status_truncated    (status_truncated),
     .status_incomplete   (status_incomplete),
-    .status_skipped      (status_skipped)
+    .status_skipped      (status_skipped),
+    .status_synced       (status_synced)
   );
 
   // SAMPLING ENGINE
--- a/rtl/cie_coord_in.sv
+++ b/rtl/cie_coord_in.sv
@@ -31,7 +31,8 @@
   input  logic [1:0]  half_release_image,
   output logic        status_truncated,
   output logic        status_incomplete,
-  output logic        status_skipped
+  output logic        status_skipped,
+  output logic        status_synced
 );
 
   // WEST SKID BUFFER
@@ -255,6 +256,8 @@
     end
   end
 
+  assign status_synced = synced;
+
   // STAGE A: ENTRIES
   // The registers follow the head whenever the stage can move, so only
   // a_valid waits for the pairing verdict.
--- a/rtl/cie_core_config.sv
+++ b/rtl/cie_core_config.sv
@@ -7,7 +7,7 @@
   input  logic [18:0] config_data,
   output logic        config_ack_toggle,
   output logic        status_toggle,
-  output logic [33:0] status_data,
+  output logic [34:0] status_data,
   input  logic        status_ack_toggle,
 
   input  logic        ring_in_reset,
@@ -24,6 +24,7 @@
   input  logic        status_skipped,
   input  logic        status_bus_error,
   input  logic        status_image_done,
+  input  logic        status_synced,
 
   output logic        cfg_register_enable,
   output logic [8:0]  cfg_override_x,
@@ -191,12 +192,12 @@
   always_ff @(posedge clk) begin
     if (handshake_clear) begin
       status_toggle <= 1'b0;
-      status_data   <= 34'd0;
+      status_data   <= 35'd0;
     end else if (ring_in_reset_sync) begin
       status_toggle <= 1'b0;
     end else if (status_send) begin
       status_toggle <= ~status_toggle;
-      status_data   <= {last_valid, last_image, last_y, last_x, images_done,
+      status_data   <= {status_synced, last_valid, last_image, last_y, last_x, images_done,
                         cfg_ready, bus_error, skipped, incomplete, truncated};
     end
   end
--- a/rtl/cie_ring_node.sv
+++ b/rtl/cie_ring_node.sv
@@ -13,7 +13,7 @@
   output logic [18:0] config_data,
   input  logic        config_ack_toggle,
   input  logic        status_toggle,
-  input  logic [33:0] status_data,
+  input  logic [34:0] status_data,
   output logic        status_ack_toggle,
 
   output logic        ring_in_reset,
@@ -229,7 +229,7 @@
   // STATUS SHADOW
   // The shadow reads zero while the core is in reset.
   logic        status_seen;
-  logic [33:0] status_shadow;
+  logic [34:0] status_shadow;
 
   always_ff @(posedge clk) begin
     if (handshake_clear) begin
@@ -243,7 +243,7 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n || core_in_reset_sync) begin
-      status_shadow <= 34'd0;
+      status_shadow <= 35'd0;
     end else if (!handshake_idle && status_toggle_sync != status_seen) begin
       status_shadow <= status_data;
     end
@@ -256,7 +256,7 @@
   logic [31:0] status_word;
   logic [31:0] last_offset_word;
 
-  assign status_word      = {16'd0, status_shadow[12:5], 3'd0, status_shadow[4:0]};
+  assign status_word      = {16'd0, status_shadow[12:5], 2'd0, status_shadow[34], status_shadow[4:0]};
   assign last_offset_word = {status_shadow[33], 1'b0, status_shadow[32:31], 3'd0,
                              status_shadow[30:22], 7'd0, status_shadow[21:13]};
 
