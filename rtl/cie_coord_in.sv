// Coordinate input: west skid buffer, east register, image table and allocation.
module cie_coord_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        coord_w_valid,
  output logic        coord_w_ready,
  input  logic [63:0] coord_w_data,
  output logic        coord_e_valid,
  input  logic        coord_e_ready,
  output logic [63:0] coord_e_data,
  input  logic        load_done,
  input  logic [1:0]  load_done_image,
  input  logic        image_start,
  input  logic [1:0]  image_start_image,
  input  logic        image_abandon,
  input  logic [1:0]  image_abandon_image,
  output logic [1:0]  half_free,
  input  logic        offset_valid,
  input  logic [1:0]  offset_image,
  input  logic [8:0]  offset_x,
  input  logic [8:0]  offset_y,
  output logic [1:0]  alloc_valid,
  output logic [1:0]  alloc_sample,
  output logic [1:0]  alloc_end,
  output logic [3:0]  alloc_image,
  output logic [21:0] alloc_x,
  output logic [21:0] alloc_y,
  input  logic        window_ready,
  input  logic        half_release,
  input  logic [1:0]  half_release_image,
  output logic        status_truncated,
  output logic        status_incomplete,
  output logic        status_skipped
);

  // WEST SKID BUFFER
  // The oldest beat always sits in the head register, so the pairing logic
  // reads it without a pointer. The spare captures the bus whenever it is
  // empty, without looking at coord_w_valid.
  logic        head_valid;
  logic [63:0] head;
  logic        spare_valid;
  logic [63:0] spare;
  logic        push;
  logic        pop;
  logic        head_free;
  logic        head_valid_next;
  logic        spare_valid_next;

  assign push             = coord_w_valid && coord_w_ready;
  assign head_free        = !head_valid || pop;
  assign head_valid_next  = !head_free || spare_valid || push;
  assign spare_valid_next = !head_free && (spare_valid || push);

  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= spare_valid ? spare : coord_w_data;
    end
    if (!spare_valid) begin
      spare <= coord_w_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      coord_w_ready <= 1'b0;
    end else begin
      coord_w_ready <= !spare_valid_next;
    end
  end

  // EAST REGISTER
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      coord_e_valid <= 1'b0;
    end else begin
      coord_e_valid <= pop || (coord_e_valid && !coord_e_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      coord_e_data <= head;
    end
  end

  // IMAGE TABLE
  logic [1:0]       half_loaded;
  logic [1:0][1:0]  half_image;
  logic [3:0]       offset_known;
  logic [3:0][8:0]  offset_table_x;
  logic [3:0][8:0]  offset_table_y;
  logic [3:0]       abandoned;
  logic             first_known;
  logic [1:0]       first_image;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_loaded <= 2'b00;
    end else begin
      if (half_release) begin
        half_loaded[half_release_image[0]] <= 1'b0;
      end
      if (load_done) begin
        half_loaded[load_done_image[0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_done) begin
      half_image[load_done_image[0]] <= load_done_image;
    end
  end

  assign half_free = ~half_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_known <= 4'b0000;
      abandoned    <= 4'b0000;
      first_known  <= 1'b0;
      first_image  <= 2'd0;
    end else begin
      if (image_start) begin
        offset_known[image_start_image] <= 1'b0;
        abandoned[image_start_image]    <= 1'b0;
      end
      if (offset_valid) begin
        offset_known[offset_image] <= 1'b1;
      end
      if (image_abandon) begin
        abandoned[image_abandon_image] <= 1'b1;
      end
      if (image_start && !first_known) begin
        first_known <= 1'b1;
        first_image <= image_start_image;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offset_valid) begin
      offset_table_x[offset_image] <= offset_x;
      offset_table_y[offset_image] <= offset_y;
    end
  end

  // PAIRING
  logic [1:0]  head_image;
  logic        head_end;
  logic        head_word0;
  logic        head_word1;
  logic [11:0] head_sequence;
  logic        open;
  logic [1:0]  open_image;
  logic        open_sampled;
  logic [11:0] last_sequence;
  logic        synced;
  logic        image_change;
  logic        start_match;
  logic        sample_new;
  logic        sample;
  logic        image_ready;
  logic        head_go;
  logic        close;
  logic        entries;
  logic        load_beat;
  logic        load_marker;
  logic        a_valid;
  logic        a_advance;
  logic        b_advance;

  assign head_image    = head[23:22];
  assign head_end      = head[24];
  assign head_word0    = head[25];
  assign head_word1    = head[57] && head[25];
  assign head_sequence = {head[63:58], head[31:26]};

  // The verdicts for all four image numbers come from state alone, so the
  // head's image number only selects one.
  logic [3:0] ready_by_number;
  logic [3:0] sample_by_number;

  always_comb begin
    for (int number = 0; number < 4; number++) begin
      ready_by_number[number]  = half_loaded[number % 2] && half_image[number % 2] == 2'(number) && offset_known[number];
      sample_by_number[number] = (synced || first_image == 2'(number)) && !abandoned[number];
    end
  end

  assign image_change = open && head_image != open_image;
  assign start_match  = head_image == first_image;
  assign sample_new   = sample_by_number[head_image];
  assign sample       = open ? open_sampled : sample_new;
  assign image_ready  = ready_by_number[head_image];
  assign entries      = head_word0 || head_end;

  assign b_advance = !alloc_valid[0] || window_ready;
  assign a_advance = !a_valid || b_advance;

  // A change of image without an end mark first closes the old image on its
  // own cycle, with a marker entry if it was sampled.
  assign close   = head_valid && image_change && (!open_sampled || a_advance);
  assign head_go = head_valid && first_known && !image_change && (!sample || (image_ready && a_advance));
  assign pop     = head_go && (!coord_e_valid || coord_e_ready);

  assign load_beat   = pop && sample && entries;
  assign load_marker = close && open_sampled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open          <= 1'b0;
      open_image    <= 2'd0;
      open_sampled  <= 1'b0;
      last_sequence <= 12'd0;
      synced        <= 1'b0;
    end else begin
      if (close) begin
        open <= 1'b0;
      end
      if (pop) begin
        open          <= !head_end;
        open_image    <= head_image;
        open_sampled  <= sample;
        last_sequence <= head_sequence;
      end
      if (pop && start_match) begin
        synced <= 1'b1;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_truncated  <= 1'b0;
      status_incomplete <= 1'b0;
      status_skipped    <= 1'b0;
    end else begin
      status_truncated  <= close;
      status_incomplete <= pop && sample && head_sequence != (open ? last_sequence + 12'd1 : 12'd0);
      status_skipped    <= pop && !open && !sample_new;
    end
  end

  // STAGE A: ENTRIES
  // The registers follow the head whenever the stage can move, so only
  // a_valid waits for the pairing verdict.
  logic [1:0]  a_slot;
  logic [1:0]  a_sample;
  logic [1:0]  a_end;
  logic [1:0]  a_image;
  logic [21:0] a_x;
  logic [21:0] a_y;
  logic [8:0]  a_offset_x;
  logic [8:0]  a_offset_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (a_advance) begin
      a_valid <= load_beat || load_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (a_advance) begin
      a_slot     <= image_change ? 2'b01 : {head_word1, 1'b1};
      a_sample   <= image_change ? 2'b00 : {head_word1, head_word0};
      a_end      <= image_change ? 2'b01 : {head_end && head_word1, head_end && !head_word1};
      a_image    <= image_change ? open_image : head_image;
      a_x        <= {head[42:32], head[10:0]};
      a_y        <= {head[53:43], head[21:11]};
      a_offset_x <= offset_table_x[head_image];
      a_offset_y <= offset_table_y[head_image];
    end
  end

  // STAGE B: OFFSET ADD AND CLAMP
  logic [1:0][10:0] corrected_x;
  logic [1:0][10:0] corrected_y;
  logic [12:0]      sum_x;
  logic [12:0]      sum_y;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      sum_x = {2'b00, a_x[11 * slot +: 11]} + {{4{a_offset_x[8]}}, a_offset_x};
      sum_y = {2'b00, a_y[11 * slot +: 11]} + {{4{a_offset_y[8]}}, a_offset_y};
      corrected_x[slot] = sum_x[12] ? 11'd0 : (sum_x[11] ? 11'd2047 : sum_x[10:0]);
      corrected_y[slot] = sum_y[12] ? 11'd0 : (sum_y[11] ? 11'd2047 : sum_y[10:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 2'b00;
    end else if (b_advance) begin
      alloc_valid <= a_valid ? a_slot : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (b_advance) begin
      alloc_sample <= a_sample;
      alloc_end    <= a_end;
      alloc_image  <= {a_image, a_image};
      alloc_x      <= corrected_x;
      alloc_y      <= corrected_y;
    end
  end

endmodule
