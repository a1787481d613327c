--- a/rtl/cie.sv
+++ b/rtl/cie.sv
@@ -118,6 +118,7 @@
 
   // BANK SIGNALS
   logic [3:0]   bank_enable;
+  logic [3:0]   bank_clock_enable;
   logic [3:0]   bank_write;
   logic [31:0]  bank_address;
   logic [127:0] bank_write_data;
@@ -312,6 +313,7 @@
     .load_write_address (load_write_address),
     .load_write_data    (load_write_data),
     .bank_enable        (bank_enable),
+    .bank_clock_enable  (bank_clock_enable),
     .bank_write         (bank_write),
     .bank_address       (bank_address),
     .bank_write_data    (bank_write_data),
@@ -326,39 +328,51 @@
 
   // PIXEL BANKS
   cie_sram_256x128 u_bank0 (
-    .clk       (clk),
-    .enable    (bank_enable[0]),
-    .write     (bank_write[0]),
-    .address   (bank_address[7:0]),
-    .write_data(bank_write_data),
-    .read_data (bank_read_data[127:0])
+    .clk         (clk),
+    .rst_n       (core_rst_n),
+    .scan_en     (scan_en),
+    .clock_enable(bank_clock_enable[0]),
+    .enable      (bank_enable[0]),
+    .write       (bank_write[0]),
+    .address     (bank_address[7:0]),
+    .write_data  (bank_write_data),
+    .read_data   (bank_read_data[127:0])
   );
 
   cie_sram_256x128 u_bank1 (
-    .clk       (clk),
-    .enable    (bank_enable[1]),
-    .write     (bank_write[1]),
-    .address   (bank_address[15:8]),
-    .write_data(bank_write_data),
-    .read_data (bank_read_data[255:128])
+    .clk         (clk),
+    .rst_n       (core_rst_n),
+    .scan_en     (scan_en),
+    .clock_enable(bank_clock_enable[1]),
+    .enable      (bank_enable[1]),
+    .write       (bank_write[1]),
+    .address     (bank_address[15:8]),
+    .write_data  (bank_write_data),
+    .read_data   (bank_read_data[255:128])
   );
 
   cie_sram_256x128 u_bank2 (
-    .clk       (clk),
-    .enable    (bank_enable[2]),
-    .write     (bank_write[2]),
-    .address   (bank_address[23:16]),
-    .write_data(bank_write_data),
-    .read_data (bank_read_data[383:256])
+    .clk         (clk),
+    .rst_n       (core_rst_n),
+    .scan_en     (scan_en),
+    .clock_enable(bank_clock_enable[2]),
+    .enable      (bank_enable[2]),
+    .write       (bank_write[2]),
+    .address     (bank_address[23:16]),
+    .write_data  (bank_write_data),
+    .read_data   (bank_read_data[383:256])
   );
 
   cie_sram_256x128 u_bank3 (
-    .clk       (clk),
-    .enable    (bank_enable[3]),
-    .write     (bank_write[3]),
-    .address   (bank_address[31:24]),
-    .write_data(bank_write_data),
-    .read_data (bank_read_data[511:384])
+    .clk         (clk),
+    .rst_n       (core_rst_n),
+    .scan_en     (scan_en),
+    .clock_enable(bank_clock_enable[3]),
+    .enable      (bank_enable[3]),
+    .write       (bank_write[3]),
+    .address     (bank_address[31:24]),
+    .write_data  (bank_write_data),
+    .read_data   (bank_read_data[511:384])
   );
 
   // RESULT OUTPUT
--- a/rtl/cie_bank_arbiter.sv
+++ b/rtl/cie_bank_arbiter.sv
@@ -22,6 +22,7 @@
   input  logic [127:0]        load_write_data,
 
   output logic [3:0]          bank_enable,
+  output logic [3:0]          bank_clock_enable,
   output logic [3:0]          bank_write,
   output logic [31:0]         bank_address,
   output logic [127:0]        bank_write_data
@@ -82,6 +83,20 @@
       end
     end
   end
+
+  // BANK CLOCK ENABLES
+  // The oldest lane asking for a bank always wins it unless the loader holds
+  // the bank, and the loader writes in exactly the cycle that it holds. Any
+  // request or a write therefore means an access, so the enable is taken
+  // from the request registers and the write slot, off the grant logic.
+  always_comb begin
+    for (int b = 0; b < 4; b++) begin
+      bank_clock_enable[b] = write_now[b];
+      for (int l = 0; l < LANES; l++) begin
+        bank_clock_enable[b] = bank_clock_enable[b] | request[4*l + b];
+      end
+    end
+  end
 
   assign bank_write      = write_now;
   assign bank_write_data = load_write_data;
--- a/rtl/cie_registration.sv
+++ b/rtl/cie_registration.sv
@@ -662,21 +662,27 @@
   assign transpose1_address = (state == COLUMNS) ? {bit_reverse(a_count[3:0]), a_count[7:4]} : read_count[7:0];
 
   cie_sram_256x32 u_transpose0 (
-    .clk       (clk),
-    .enable    (transpose0_enable),
-    .write     (transpose0_write),
-    .address   (transpose0_address),
-    .write_data((state == RECEIVE) ? a_out_data : b_out_data),
-    .read_data (transpose0_read)
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .scan_en     (scan_en),
+    .clock_enable(transpose0_enable),
+    .enable      (transpose0_enable),
+    .write       (transpose0_write),
+    .address     (transpose0_address),
+    .write_data  ((state == RECEIVE) ? a_out_data : b_out_data),
+    .read_data   (transpose0_read)
   );
 
   cie_sram_256x32 u_transpose1 (
-    .clk       (clk),
-    .enable    (transpose1_enable),
-    .write     (transpose1_write),
-    .address   (transpose1_address),
-    .write_data(a_out_data),
-    .read_data (transpose1_read)
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .scan_en     (scan_en),
+    .clock_enable(transpose1_enable),
+    .enable      (transpose1_enable),
+    .write       (transpose1_write),
+    .address     (transpose1_address),
+    .write_data  (a_out_data),
+    .read_data   (transpose1_read)
   );
 
   // TEMPLATE BUFFERS
@@ -696,21 +702,27 @@
   assign template_read   = image_number[0] ? template1_data : template0_data;
 
   cie_sram_256x32 u_template0 (
-    .clk       (clk),
-    .enable    (template0_write | template0_read),
-    .write     (template0_write),
-    .address   (template0_write ? template_address : template_read_address),
-    .write_data(template_data),
-    .read_data (template0_data)
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .scan_en     (scan_en),
+    .clock_enable(template0_write | template0_read),
+    .enable      (template0_write | template0_read),
+    .write       (template0_write),
+    .address     (template0_write ? template_address : template_read_address),
+    .write_data  (template_data),
+    .read_data   (template0_data)
   );
 
   cie_sram_256x32 u_template1 (
-    .clk       (clk),
-    .enable    (template1_write | template1_read),
-    .write     (template1_write),
-    .address   (template1_write ? template_address : template_read_address),
-    .write_data(template_data),
-    .read_data (template1_data)
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .scan_en     (scan_en),
+    .clock_enable(template1_write | template1_read),
+    .enable      (template1_write | template1_read),
+    .write       (template1_write),
+    .address     (template1_write ? template_address : template_read_address),
+    .write_data  (template_data),
+    .read_data   (template1_data)
   );
 
 endmodule
--- a/rtl/cie_sampling.sv
+++ b/rtl/cie_sampling.sv
@@ -24,6 +24,7 @@
   input  logic [127:0] load_write_data,
 
   output logic [3:0]   bank_enable,
+  output logic [3:0]   bank_clock_enable,
   output logic [3:0]   bank_write,
   output logic [31:0]  bank_address,
   output logic [127:0] bank_write_data,
@@ -119,6 +120,7 @@
     .load_write_address(load_write_address),
     .load_write_data   (load_write_data),
     .bank_enable       (bank_enable),
+    .bank_clock_enable (bank_clock_enable),
     .bank_write        (bank_write),
     .bank_address      (bank_address),
     .bank_write_data   (bank_write_data)
--- a/rtl/cie_sram_256x128.sv
+++ b/rtl/cie_sram_256x128.sv
@@ -1,6 +1,9 @@
 // Single-port 256x128 pixel bank.
 module cie_sram_256x128 (
   input  logic         clk,
+  input  logic         rst_n,
+  input  logic         scan_en,
+  input  logic         clock_enable,   // equal to enable, from earlier logic
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
@@ -8,8 +11,20 @@
   output logic [127:0] read_data
 );
 
+  // CLOCK GATE
+  // The gate stays closed in scan shift, so shift neither writes the macro
+  // nor spends its clock energy. Its own scan input is tied low for that.
+  logic macro_clk;
+
+  cie_clock_gate u_clock_gate (
+    .clk      (clk),
+    .enable   (clock_enable & ~scan_en),
+    .scan_en  (1'b0),
+    .gated_clk(macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk    (clk),
+    .clk    (macro_clk),
     .ce_in  (enable),
     .we_in  (write),
     .addr_in(address),
@@ -17,4 +32,16 @@
     .rd_out (read_data)
   );
 
+  // ENABLE CHECK
+  // A gate that opens in a cycle without an access changes no output, so
+  // the equality is checked here.
+`ifndef SYNTHESIS
+  always_ff @(posedge clk) begin
+    if (rst_n && !scan_en) begin
+      assert (clock_enable === enable)
+        else $error("cie_sram_256x128: clock enable %b, macro enable %b", clock_enable, enable);
+    end
+  end
+`endif
+
 endmodule
--- a/rtl/cie_sram_256x32.sv
+++ b/rtl/cie_sram_256x32.sv
@@ -1,15 +1,30 @@
 // Single-port 256x32 buffer for transposes and templates.
 module cie_sram_256x32 (
-  input  logic        clk,
-  input  logic        enable,
-  input  logic        write,
-  input  logic [7:0]  address,
-  input  logic [31:0] write_data,
-  output logic [31:0] read_data
+  input  logic         clk,
+  input  logic         rst_n,
+  input  logic         scan_en,
+  input  logic         clock_enable,   // equal to enable, from earlier logic
+  input  logic         enable,
+  input  logic         write,
+  input  logic [7:0]   address,
+  input  logic [31:0]  write_data,
+  output logic [31:0]  read_data
 );
 
+  // CLOCK GATE
+  // The gate stays closed in scan shift, so shift neither writes the macro
+  // nor spends its clock energy. Its own scan input is tied low for that.
+  logic macro_clk;
+
+  cie_clock_gate u_clock_gate (
+    .clk      (clk),
+    .enable   (clock_enable & ~scan_en),
+    .scan_en  (1'b0),
+    .gated_clk(macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk    (clk),
+    .clk    (macro_clk),
     .ce_in  (enable),
     .we_in  (write),
     .addr_in(address),
@@ -17,4 +32,16 @@
     .rd_out (read_data)
   );
 
+  // ENABLE CHECK
+  // A gate that opens in a cycle without an access changes no output, so
+  // the equality is checked here.
+`ifndef SYNTHESIS
+  always_ff @(posedge clk) begin
+    if (rst_n && !scan_en) begin
+      assert (clock_enable === enable)
+        else $error("cie_sram_256x32: clock enable %b, macro enable %b", clock_enable, enable);
+    end
+  end
+`endif
+
 endmodule
