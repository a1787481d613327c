--- a/rtl/cie.sv
+++ b/rtl/cie.sv
@@ -74,6 +74,7 @@
   logic [7:0]   load_write_address;
   logic [127:0] load_write_data;
   logic [1:0]   half_free;
+  logic         image_room;
   logic         load_done;
   logic [1:0]   load_done_image;
   logic         image_start;
@@ -197,6 +198,7 @@
     .img_data            (img_data),
     .cfg_ready           (cfg_ready),
     .half_free           (half_free),
+    .image_room          (image_room),
     .load_announce       (load_announce),
     .load_announce_bank  (load_announce_bank),
     .load_write          (load_write),
@@ -271,6 +273,7 @@
     .image_start_image   (image_start_image),
     .image_abandon       (image_abandon),
     .image_abandon_image (image_abandon_image),
+    .image_room          (image_room),
     .half_free           (half_free),
     .offset_valid        (offset_valid),
     .offset_image        (offset_image),
--- a/rtl/cie_coord_in.sv
+++ b/rtl/cie_coord_in.sv
@@ -15,6 +15,7 @@
   input  logic [1:0]  image_start_image,
   input  logic        image_abandon,
   input  logic [1:0]  image_abandon_image,
+  output logic        image_room,
   output logic [1:0]  half_free,
   input  logic        offset_valid,
   input  logic [1:0]  offset_image,
@@ -95,22 +96,106 @@
     end
   end
 
-  // IMAGE TABLE
-  logic [1:0]       half_loaded;
-  logic [1:0][1:0]  half_image;
-  logic [3:0]       offset_known;
-  logic [3:0][8:0]  offset_table_x;
-  logic [3:0][8:0]  offset_table_y;
-  logic [3:0]       abandoned;
-  logic             first_known;
-  logic [1:0]       first_image;
+  // IMAGE INDEXES
+  // Each image that the loader starts gets an index whose low two bits are
+  // its image number: the first index after the image before with those
+  // bits. Each coordinate image gets its index the same way from the
+  // coordinate image before it. An index then names one image in both
+  // streams, so a coordinate image pairs with the loader's image of its own
+  // index, whatever the order of the loader's, the window's and the
+  // stream's events. The coordinate stream can lose at most three images in
+  // a row, so the next index is never ambiguous.
+  localparam int INDEX_BITS  = 8;
+  localparam int AHEAD_LIMIT = 64;   // images the loader may start past the stream
+
+  typedef logic [INDEX_BITS-1:0] index_t;
+
+  logic            first_known;
+  logic [1:0]      first_image;
+  index_t          load_last;       // the image that the loader started last
+  index_t          start_index;
+  index_t          stream_index;    // the last coordinate image taken
+  index_t          ahead;
+  logic [1:0]      loading;         // started and neither loaded nor abandoned
+  index_t [1:0]    loading_index;
+  logic [1:0]      half_loaded;
+  index_t [1:0]    half_index;
+  logic [1:0]      half_paired;     // its coordinates have come
+  logic [1:0]      half_passed;     // the coordinate stream has gone past it
+  logic [1:0]      half_clear;
+  logic [1:0]      half_take;
+  logic [1:0]      offset_known;
+  logic [1:0][8:0] offset_table_x;
+  logic [1:0][8:0] offset_table_y;
+
+  assign start_index = {load_last[INDEX_BITS-1:2] + (INDEX_BITS-2)'(first_known && image_start_image <= load_last[1:0]),
+                        image_start_image};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      first_known <= 1'b0;
+      first_image <= 2'd0;
+      load_last   <= '0;
+      loading     <= 2'b00;
+    end else begin
+      if (load_done) begin
+        loading[load_done_image[0]] <= 1'b0;
+      end
+      if (image_abandon) begin
+        loading[image_abandon_image[0]] <= 1'b0;
+      end
+      if (image_start) begin
+        first_known                   <= 1'b1;
+        load_last                     <= start_index;
+        loading[image_start_image[0]] <= 1'b1;
+      end
+      if (image_start && !first_known) begin
+        first_image <= image_start_image;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (image_start) begin
+      loading_index[image_start_image[0]] <= start_index;
+    end
+  end
+
+  // The loader starts no image while AHEAD_LIMIT images that it has started
+  // follow the last coordinate image taken, so indexes never wrap past the
+  // stream. The flag counts the start seen this cycle.
+  logic   image_room_next;
+  index_t load_last_next;
+
+  assign load_last_next  = image_start ? start_index : load_last;
+  assign ahead           = load_last_next - stream_index;
+  assign image_room_next = !first_known || ahead < index_t'(AHEAD_LIMIT);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      image_room <= 1'b0;
+    end else begin
+      image_room <= image_room_next;
+    end
+  end
+
+  // HALVES
+  // A half is freed by the window once the last entry of its image retires,
+  // or here once the coordinate stream has reached a later image without
+  // pairing it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
       half_loaded <= 2'b00;
+      half_paired <= 2'b00;
     end else begin
-      if (half_release) begin
-        half_loaded[half_release_image[0]] <= 1'b0;
+      for (int half = 0; half < 2; half++) begin
+        if (half_take[half]) begin
+          half_paired[half] <= 1'b1;
+        end
+        if (half_clear[half]) begin
+          half_loaded[half] <= 1'b0;
+          half_paired[half] <= 1'b0;
+        end
       end
       if (load_done) begin
         half_loaded[load_done_image[0]] <= 1'b1;
@@ -120,40 +205,37 @@
 
   always_ff @(posedge clk) begin
     if (load_done) begin
-      half_image[load_done_image[0]] <= load_done_image;
+      half_index[load_done_image[0]] <= loading_index[load_done_image[0]];
     end
   end
 
   assign half_free = ~half_loaded;
 
+  // An offset belongs to the image that holds its half, or that will: an
+  // image of the same half can start only once the one before has its
+  // offset or is abandoned, and registers only once the half is free.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      offset_known <= 4'b0000;
-      abandoned    <= 4'b0000;
-      first_known  <= 1'b0;
-      first_image  <= 2'd0;
+      offset_known <= 2'b00;
     end else begin
-      if (image_start) begin
-        offset_known[image_start_image] <= 1'b0;
-        abandoned[image_start_image]    <= 1'b0;
-      end
       if (offset_valid) begin
-        offset_known[offset_image] <= 1'b1;
+        offset_known[offset_image[0]] <= 1'b1;
       end
-      if (image_abandon) begin
-        abandoned[image_abandon_image] <= 1'b1;
+      if (image_start && !half_loaded[image_start_image[0]]) begin
+        offset_known[image_start_image[0]] <= 1'b0;
       end
-      if (image_start && !first_known) begin
-        first_known <= 1'b1;
-        first_image <= image_start_image;
+      for (int half = 0; half < 2; half++) begin
+        if (half_clear[half]) begin
+          offset_known[half] <= 1'b0;
+        end
       end
     end
   end
 
   always_ff @(posedge clk) begin
     if (offset_valid) begin
-      offset_table_x[offset_image] <= offset_x;
-      offset_table_y[offset_image] <= offset_y;
+      offset_table_x[offset_image[0]] <= offset_x;
+      offset_table_y[offset_image[0]] <= offset_y;
     end
   end
 
@@ -169,10 +251,11 @@
   logic [11:0] last_sequence;
   logic        synced;
   logic        image_change;
-  logic        start_match;
+  logic        head_new;
+  logic        head_indexed;
   logic        sample_new;
   logic        sample;
-  logic        image_ready;
+  logic        verdict;
   logic        head_go;
   logic        close;
   logic        entries;
@@ -189,22 +272,39 @@
   assign head_sequence = {head[63:58], head[31:26]};
 
   // The verdicts for all four image numbers come from state alone, so the
-  // head's image number only selects one.
-  logic [3:0] ready_by_number;
-  logic [3:0] sample_by_number;
+  // head's image number only selects one. Until the first beat of the
+  // loader's first image after a core reset, images of other numbers are
+  // older than it and are skipped.
+  index_t [3:0] number_index;
+  logic [3:0]   number_unindexed;
+  logic [3:0]   number_started;
+  logic [3:0]   number_loading;
+  logic [3:0]   number_loaded;
+  logic [3:0]   go_by_number;
+  logic [3:0]   sample_by_number;
+  index_t       started_distance;
 
   always_comb begin
     for (int number = 0; number < 4; number++) begin
-      ready_by_number[number]  = half_loaded[number % 2] && half_image[number % 2] == 2'(number) && offset_known[number];
-      sample_by_number[number] = (synced || first_image == 2'(number)) && !abandoned[number];
+      number_index[number]     = {stream_index[INDEX_BITS-1:2] + (INDEX_BITS-2)'(2'(number) <= stream_index[1:0]),
+                                  2'(number)};
+      started_distance         = load_last - number_index[number];
+      number_unindexed[number] = !synced && first_image != 2'(number);
+      number_started[number]   = !started_distance[INDEX_BITS-1];
+      number_loading[number]   = loading[number % 2] && loading_index[number % 2] == number_index[number];
+      number_loaded[number]    = half_loaded[number % 2] && half_index[number % 2] == number_index[number];
+      sample_by_number[number] = !number_unindexed[number] && number_loaded[number] && offset_known[number % 2];
+      go_by_number[number]     = first_known && (number_unindexed[number] || (number_started[number]
+                                 && !number_loading[number] && !(number_loaded[number] && !offset_known[number % 2])));
     end
   end
 
   assign image_change = open && head_image != open_image;
-  assign start_match  = head_image == first_image;
+  assign head_new     = head_valid && !open;
+  assign head_indexed = head_new && first_known && !number_unindexed[head_image];
   assign sample_new   = sample_by_number[head_image];
   assign sample       = open ? open_sampled : sample_new;
-  assign image_ready  = ready_by_number[head_image];
+  assign verdict      = open || go_by_number[head_image];
   assign entries      = head_word0 || head_end;
 
   assign b_advance = !alloc_valid[0] || window_ready;
@@ -213,7 +313,7 @@
   // A change of image without an end mark first closes the old image on its
   // own cycle, with a marker entry if it was sampled.
   assign close   = head_valid && image_change && (!open_sampled || a_advance);
-  assign head_go = head_valid && first_known && !image_change && (!sample || (image_ready && a_advance));
+  assign head_go = head_valid && verdict && !image_change && (!sample || a_advance);
   assign pop     = head_go && (!coord_e_valid || coord_e_ready);
 
   assign load_beat   = pop && sample && entries;
@@ -226,6 +326,7 @@
       open_sampled  <= 1'b0;
       last_sequence <= 12'd0;
       synced        <= 1'b0;
+      stream_index  <= '0;
     end else begin
       if (close) begin
         open <= 1'b0;
@@ -236,9 +337,30 @@
         open_sampled  <= sample;
         last_sequence <= head_sequence;
       end
-      if (pop && start_match) begin
-        synced <= 1'b1;
+      if (pop && head_indexed) begin
+        synced       <= 1'b1;
+        stream_index <= number_index[head_image];
       end
+      if (image_start && !first_known) begin
+        stream_index <= start_index - index_t'(1);
+      end
+    end
+  end
+
+  // A loaded image is passed once the coordinate stream has taken, or shows
+  // at its head, an image with a later index.
+  index_t       reach;
+  index_t [1:0] reach_distance;
+
+  assign reach = head_indexed ? number_index[head_image] : stream_index;
+
+  always_comb begin
+    for (int half = 0; half < 2; half++) begin
+      reach_distance[half] = reach - half_index[half];
+      half_passed[half]    = half_loaded[half] && !half_paired[half] && reach_distance[half] != '0
+                             && !reach_distance[half][INDEX_BITS-1];
+      half_take[half]      = pop && head_new && sample_new && head_image[0] == 1'(half);
+      half_clear[half]     = (half_release && half_release_image[0] == 1'(half)) || half_passed[half];
     end
   end
 
@@ -251,7 +373,7 @@
     end else begin
       status_truncated  <= close;
       status_incomplete <= pop && sample && head_sequence != (open ? last_sequence + 12'd1 : 12'd0);
-      status_skipped    <= pop && !open && !sample_new;
+      status_skipped    <= (pop && head_new && !sample_new) || |half_passed;
     end
   end
 
@@ -283,8 +405,8 @@
       a_image    <= image_change ? open_image : head_image;
       a_x        <= {head[42:32], head[10:0]};
       a_y        <= {head[53:43], head[21:11]};
-      a_offset_x <= offset_table_x[head_image];
-      a_offset_y <= offset_table_y[head_image];
+      a_offset_x <= offset_table_x[head_image[0]];
+      a_offset_y <= offset_table_y[head_image[0]];
     end
   end
 
--- a/rtl/cie_loader.sv
+++ b/rtl/cie_loader.sv
@@ -17,6 +17,7 @@
   output logic         load_done,
   output logic [1:0]   load_done_image,
   input  logic [1:0]   half_free,
+  input  logic         image_room,
   output logic         template_write,
   output logic         template_select,
   output logic [7:0]   template_address,
@@ -149,7 +150,7 @@
       MODE_IDLE,
       MODE_DISCARD: begin
         if (head_valid && head_start) begin
-          begin_image = template_free[head_image[0]];
+          begin_image = template_free[head_image[0]] && image_room;
           template_go = begin_image;
         end else if (head_valid) begin
           consume   = 1'b1;
