--- a/rtl/cie_ring_node.sv
+++ b/rtl/cie_ring_node.sv
@@ -272,6 +272,17 @@
     endcase
   end
 
+  // READ HOLD
+  // The status shadow can be reloaded between the data bytes of a frame, so
+  // the upper three bytes are held from the cycle of the first one.
+  logic [31:8] read_held;
+
+  always_ff @(posedge clk) begin
+    if (byte_count == 3'd2) begin
+      read_held <= read_value[31:8];
+    end
+  end
+
   // RING OUTPUT REGISTER
   logic [7:0] out_byte;
   logic [7:0] read_byte;
@@ -279,9 +290,9 @@
   always_comb begin
     case (byte_count)
       3'd2:    read_byte = read_value[7:0];
-      3'd3:    read_byte = read_value[15:8];
-      3'd4:    read_byte = read_value[23:16];
-      default: read_byte = read_value[31:24];
+      3'd3:    read_byte = read_held[15:8];
+      3'd4:    read_byte = read_held[23:16];
+      default: read_byte = read_held[31:24];
     endcase
   end
 
