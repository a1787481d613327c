--- a/rtl/cie_coord_in.sv
+++ b/rtl/cie_coord_in.sv
@@ -101,7 +101,8 @@
   logic [3:0]       offset_known;
   logic [3:0][8:0]  offset_table_x;
   logic [3:0][8:0]  offset_table_y;
-  logic [3:0]       abandoned;
+  logic [3:0][1:0]  skips_older;   // abandoned, older than an image loaded for the number
+  logic [3:0][1:0]  skips_newer;   // abandoned after the image now loaded for the number
   logic             first_known;
   logic [1:0]       first_image;
 
@@ -129,20 +130,21 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       offset_known <= 4'b0000;
-      abandoned    <= 4'b0000;
       first_known  <= 1'b0;
       first_image  <= 2'd0;
     end else begin
-      if (image_start) begin
+      // An offset belongs to the image loaded for its number until that
+      // image's half is released, even when the loader has already started
+      // the next image of the number.
+      if (image_start && !(half_loaded[image_start_image[0]] && half_image[image_start_image[0]] == image_start_image)) begin
         offset_known[image_start_image] <= 1'b0;
-        abandoned[image_start_image]    <= 1'b0;
+      end
+      if (half_release) begin
+        offset_known[half_release_image] <= 1'b0;
       end
       if (offset_valid) begin
         offset_known[offset_image] <= 1'b1;
       end
-      if (image_abandon) begin
-        abandoned[image_abandon_image] <= 1'b1;
-      end
       if (image_start && !first_known) begin
         first_known <= 1'b1;
         first_image <= image_start_image;
@@ -190,13 +192,61 @@
 
   // The verdicts for all four image numbers come from state alone, so the
   // head's image number only selects one.
+  logic [3:0] loaded_by_number;
   logic [3:0] ready_by_number;
+  logic [3:0] skip_by_number;
   logic [3:0] sample_by_number;
+  logic       skip_taken;
 
   always_comb begin
     for (int number = 0; number < 4; number++) begin
-      ready_by_number[number]  = half_loaded[number % 2] && half_image[number % 2] == 2'(number) && offset_known[number];
-      sample_by_number[number] = (synced || first_image == 2'(number)) && !abandoned[number];
+      loaded_by_number[number] = half_loaded[number % 2] && half_image[number % 2] == 2'(number);
+      ready_by_number[number]  = loaded_by_number[number] && offset_known[number];
+      skip_by_number[number]   = (synced || first_image == 2'(number)) && skips_older[number] != 2'd0;
+      sample_by_number[number] = (synced || first_image == 2'(number)) && skips_older[number] == 2'd0;
+    end
+  end
+
+  // ABANDONED IMAGES
+  // The loader can abandon an image before or after the coordinate stream
+  // reaches it, and can load or abandon later images of the same number
+  // first. Each abandoned image is therefore counted for its number until
+  // the first beat of an image with that number takes it, and counted
+  // apart while an image of that number is loaded, since the loaded one's
+  // coordinates then come first.
+  logic [3:0][1:0] skips_older_next;
+  logic [3:0][1:0] skips_newer_next;
+
+  assign skip_taken = pop && !open && skip_by_number[head_image];
+
+  always_comb begin
+    for (int number = 0; number < 4; number++) begin
+      skips_older_next[number] = skips_older[number];
+      skips_newer_next[number] = skips_newer[number];
+      if (half_release && half_release_image == 2'(number)) begin
+        skips_older_next[number] = skips_newer[number];
+        skips_newer_next[number] = 2'd0;
+      end
+      if (skip_taken && head_image == 2'(number)) begin
+        skips_older_next[number] = skips_older_next[number] - 2'd1;
+      end
+      if (image_abandon && image_abandon_image == 2'(number)) begin
+        if (loaded_by_number[number] && !(half_release && half_release_image == 2'(number))) begin
+          skips_newer_next[number] = skips_newer_next[number] + {1'b0, skips_newer_next[number] != 2'd3};
+        end else begin
+          skips_older_next[number] = skips_older_next[number] + {1'b0, skips_older_next[number] != 2'd3};
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      skips_older <= '0;
+      skips_newer <= '0;
+    end else begin
+      skips_older <= skips_older_next;
+      skips_newer <= skips_newer_next;
     end
   end
 
