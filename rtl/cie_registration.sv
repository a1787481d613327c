// Patch registration against the template spectrum by FFT correlation.
module cie_registration (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        template_write,
  input  logic        template_select,
  input  logic [7:0]  template_address,
  input  logic [31:0] template_data,

  input  logic        image_start,
  input  logic [1:0]  image_start_image,
  input  logic        image_abandon,
  input  logic [1:0]  image_abandon_image,
  output logic [1:0]  template_free,

  input  logic        patch_valid,
  output logic        patch_ready,
  input  logic [63:0] patch_data,
  input  logic [3:0]  patch_row,
  input  logic [1:0]  patch_beat,
  input  logic [1:0]  patch_image,

  input  logic        cfg_register_enable,
  input  logic [8:0]  cfg_override_x,
  input  logic [8:0]  cfg_override_y,

  output logic        offset_valid,
  output logic [1:0]  offset_image,
  output logic [8:0]  offset_x,
  output logic [8:0]  offset_y,
  output logic [8:0]  measured_x,
  output logic [8:0]  measured_y
);

  function automatic logic [3:0] bit_reverse(input logic [3:0] value);
    bit_reverse = {value[0], value[1], value[2], value[3]};
  endfunction

  // Round half to even of value / 32, then limit to +/-23,100. The input
  // already holds value + 16, so a tie leaves bits 4:0 clear.
  function automatic logic [15:0] product_window(input logic signed [32:0] biased);
    logic signed [27:0] rounded;
    rounded = biased[32:5];
    if (biased[4:0] == 5'd0) begin
      rounded[0] = 1'b0;
    end
    if (rounded > 28'sd23100) begin
      product_window = 16'sd23100;
    end else if (rounded < -28'sd23100) begin
      product_window = -16'sd23100;
    end else begin
      product_window = rounded[15:0];
    end
  endfunction

  function automatic logic [8:0] clamp_offset(input logic signed [9:0] value);
    if (value > 10'sd255) begin
      clamp_offset = 9'sd255;
    end else if (value < -10'sd255) begin
      clamp_offset = -9'sd255;
    end else begin
      clamp_offset = value[8:0];
    end
  endfunction

  // SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,   // patch rows into engine A, row spectra into transpose 0
    COLUMNS,   // columns on B, template product, inverse columns on A
    SURFACE,   // inverse rows on B with the peak search
    FIT        // neighbours, divisions and the offset
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [1:0] image_number;
  logic       abort;
  logic       start_image;
  logic       rows_done;
  logic       columns_done;
  logic       surface_done;
  logic       fit_done;

  logic [8:0] a_count;
  logic [8:0] b_count;
  logic       a_out_valid;
  logic       b_out_valid;

  assign abort        = image_abandon & (image_abandon_image == image_number) & (state != IDLE);
  assign rows_done    = (state == RECEIVE) & a_out_valid & (a_count == 9'd255);
  assign columns_done = (state == COLUMNS) & a_out_valid & (a_count == 9'd255);
  assign surface_done = (state == SURFACE) & b_out_valid & (b_count == 9'd255);

  always_comb begin
    if (!rst_n || abort) begin
      state_next = IDLE;
    end else if (start_image) begin
      state_next = RECEIVE;
    end else if (rows_done) begin
      state_next = COLUMNS;
    end else if (columns_done) begin
      state_next = SURFACE;
    end else if (surface_done) begin
      state_next = FIT;
    end else if (fit_done) begin
      state_next = IDLE;
    end else begin
      state_next = state;
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_number <= 2'd0;
    end else if (start_image) begin
      image_number <= patch_image;
    end
  end

  // TEMPLATE BUFFER STATE AND CONFIGURATION
  logic       enable_slot [2];
  logic [8:0] override_x_slot [2];
  logic [8:0] override_y_slot [2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        template_free[s] <= 1'b1;
      end else if (image_start && image_start_image[0] == 1'(s)) begin
        template_free[s] <= 1'b0;
      end else if (offset_valid && offset_image[0] == 1'(s)) begin
        template_free[s] <= 1'b1;
      end else if (image_abandon && image_abandon_image[0] == 1'(s)) begin
        template_free[s] <= 1'b1;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic       slot_clk;
    logic       slot_enable;
    logic [8:0] slot_x;
    logic [8:0] slot_y;

    cie_clock_gate u_gate (
      .clk      (clk),
      .enable   (image_start & (image_start_image[0] == 1'(s))),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_enable <= cfg_register_enable;
      slot_x      <= cfg_override_x;
      slot_y      <= cfg_override_y;
    end

    assign enable_slot[s]     = slot_enable;
    assign override_x_slot[s] = slot_x;
    assign override_y_slot[s] = slot_y;
  end

  // PATCH INPUT
  // Four beat slots hold one patch row. A slot is refilled once its four
  // pixels have entered engine A, so the next row can arrive meanwhile.
  logic [1:0]  write_beat;
  logic [1:0]  write_beat_next;
  logic [4:0]  rows_received;
  logic [4:0]  rows_received_next;
  logic [3:0]  filled;
  logic [3:0]  filled_next;
  logic        patch_fire;
  logic        slot_write [4];
  logic [59:0] slot_pixels [4];  // four halved pixels a slot

  assign patch_fire  = patch_valid & patch_ready;
  assign start_image = (state == IDLE) & patch_fire & (patch_row == 4'd0) & (patch_beat == 2'd0);

  for (genvar i = 0; i < 4; i++) begin : g_beat
    logic beat_clk;

    assign slot_write[i] = patch_fire & (write_beat == 2'(i)) & ((state == RECEIVE) | start_image);

    cie_clock_gate u_gate (
      .clk      (clk),
      .enable   (slot_write[i]),
      .scan_en  (scan_en),
      .gated_clk(beat_clk)
    );

    logic [59:0] halved;

    always_ff @(posedge beat_clk) begin
      for (int c = 0; c < 4; c++) begin
        halved[15*c +: 15] <= patch_data[16*c+1 +: 15];
      end
    end

    assign slot_pixels[i] = halved;
  end

  // ROW FEED
  logic [3:0] feed_column;
  logic [3:0] feed_column_next;
  logic [4:0] rows_fed;
  logic [4:0] rows_fed_next;
  logic       feed;

  assign feed = (state == RECEIVE) & ~rows_fed[4] & filled[feed_column[3:2]];

  always_comb begin
    write_beat_next    = write_beat;
    rows_received_next = rows_received;
    feed_column_next   = feed_column;
    rows_fed_next      = rows_fed;
    filled_next        = filled;
    if (!rst_n || abort) begin
      write_beat_next    = 2'd0;
      rows_received_next = 5'd0;
      feed_column_next   = 4'd0;
      rows_fed_next      = 5'd0;
      filled_next        = 4'd0;
    end else if (state == IDLE) begin
      write_beat_next    = {1'b0, start_image};
      rows_received_next = 5'd0;
      feed_column_next   = 4'd0;
      rows_fed_next      = 5'd0;
      filled_next        = {3'd0, start_image};
    end else begin
      if (patch_fire) begin
        write_beat_next = write_beat + 2'd1;
        if (write_beat == 2'd3) begin
          rows_received_next = rows_received + 5'd1;
        end
      end
      if (feed) begin
        feed_column_next = feed_column + 4'd1;
        if (feed_column == 4'd15) begin
          rows_fed_next = rows_fed + 5'd1;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (slot_write[i]) begin
          filled_next[i] = 1'b1;
        end else if (feed && feed_column == {2'(i), 2'd3}) begin
          filled_next[i] = 1'b0;
        end
      end
    end
  end

  // The ready output comes straight from a flop, so it is formed from the
  // next state of the slots.
  always_ff @(posedge clk) begin
    write_beat    <= write_beat_next;
    rows_received <= rows_received_next;
    feed_column   <= feed_column_next;
    rows_fed      <= rows_fed_next;
    filled        <= filled_next;
    if (!rst_n) begin
      patch_ready <= 1'b0;
    end else begin
      patch_ready <= (state_next == IDLE) |
                     ((state_next == RECEIVE) & ~rows_received_next[4] & ~filled_next[write_beat_next]);
    end
  end

  // ENGINE A: ROWS, THEN INVERSE COLUMNS
  logic        a_clear;
  logic        a_enable;
  logic        a_in_valid;
  logic [31:0] a_in_data;
  logic [31:0] a_out_data;
  logic        reorder_valid;
  logic [31:0] reorder_data;
  logic        reorder_finished;

  assign a_clear    = start_image | rows_done | abort;
  assign a_in_valid = feed | ((state == COLUMNS) & reorder_valid);
  assign a_enable   = a_in_valid |
                      ((state == RECEIVE) & rows_fed[4] & ~a_count[8]) |
                      ((state == COLUMNS) & reorder_finished & ~a_count[8]);

  always_comb begin
    if (state == RECEIVE) begin
      a_in_data = {17'd0, slot_pixels[feed_column[3:2]][15*feed_column[1:0] +: 15]};
    end else begin
      a_in_data = reorder_data;
    end
  end

  cie_fft16 u_engine_a (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (a_clear),
    .enable   (a_enable),
    .in_valid (a_in_valid),
    .in_data  (a_in_data),
    .out_valid(a_out_valid),
    .out_data (a_out_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || a_clear) begin
      a_count <= 9'd0;
    end else if (a_out_valid) begin
      a_count <= a_count + 9'd1;
    end
  end

  // TRANSPOSE READS
  // Transpose 0 gives the row spectra by columns, transpose 1 the inverse
  // columns by rows, each in 256 consecutive reads.
  logic       b_clear;
  logic [8:0] read_count;
  logic       reading;
  logic       read_valid;

  assign b_clear = rows_done | columns_done | abort;
  assign reading = ((state == COLUMNS) | (state == SURFACE)) & ~read_count[8];

  always_ff @(posedge clk) begin
    if (!rst_n || b_clear) begin
      read_count <= 9'd0;
    end else if (reading) begin
      read_count <= read_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= reading & ~abort;
    end
  end

  // ENGINE B: COLUMNS, THEN INVERSE ROWS
  logic        b_enable;
  logic [31:0] b_in_data;
  logic [31:0] b_out_data;
  logic [31:0] transpose0_read;
  logic [31:0] transpose1_read;

  assign b_enable  = read_valid | (((state == COLUMNS) | (state == SURFACE)) & read_count[8] & ~b_count[8]);
  assign b_in_data = (state == COLUMNS) ? transpose0_read : transpose1_read;

  cie_fft16 u_engine_b (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (b_clear),
    .enable   (b_enable),
    .in_valid (read_valid),
    .in_data  (b_in_data),
    .out_valid(b_out_valid),
    .out_data (b_out_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || b_clear) begin
      b_count <= 9'd0;
    end else if (b_out_valid) begin
      b_count <= b_count + 9'd1;
    end
  end

  // TEMPLATE PRODUCT
  // Q = conj(F) T for each column spectrum F[v][u] leaving engine B in
  // bit-reversed order of v. The template word is read as F leaves.
  logic        product_issue;
  logic [3:0]  product_valid;
  logic [7:0]  template_read_address;
  logic [31:0] template_read;
  logic        product_clk;

  logic signed [15:0] spectrum_re;
  logic signed [15:0] spectrum_im;
  logic        [31:0] spectrum_early;
  logic signed [15:0] template_re;
  logic signed [15:0] template_im;
  logic signed [31:0] re_re;
  logic signed [31:0] im_im;
  logic signed [31:0] re_im;
  logic signed [31:0] im_re;
  logic signed [32:0] product_re;  // biased by 16
  logic signed [32:0] product_im;  // biased by 16
  logic        [31:0] product;

  assign product_issue         = (state == COLUMNS) & b_out_valid;
  assign template_read_address = {bit_reverse(b_count[3:0]), b_count[7:4]};

  always_ff @(posedge clk) begin
    if (!rst_n || b_clear) begin
      product_valid <= 4'd0;
    end else begin
      product_valid <= {product_valid[2:0], product_issue};
    end
  end

  cie_clock_gate u_product_gate (
    .clk      (clk),
    .enable   (state == COLUMNS),
    .scan_en  (scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    spectrum_early <= b_out_data;
    spectrum_re    <= spectrum_early[15:0];
    spectrum_im    <= spectrum_early[31:16];
    template_re    <= template_read[15:0];
    template_im    <= template_read[31:16];
    re_re          <= spectrum_re * template_re;
    im_im          <= spectrum_im * template_im;
    re_im          <= spectrum_re * template_im;
    im_re          <= spectrum_im * template_re;
    product        <= {product_window(product_im), product_window(product_re)};
  end

  assign product_re = 33'(re_re) + 33'(im_im) + 33'sd16;
  assign product_im = 33'(re_im) - 33'(im_re) + 33'sd16;

  cie_registration_reorder u_reorder (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (b_clear),
    .in_valid (product_valid[3]),
    .in_data  (product),
    .out_valid(reorder_valid),
    .out_data (reorder_data),
    .finished (reorder_finished)
  );

  // PEAK SEARCH
  // The surface leaves engine B by rows, each in bit-reversed order of x,
  // so a tie compares the row-major index.
  logic               peak_update;
  logic               peak_clk;
  logic signed [15:0] surface_value;
  logic        [7:0]  surface_index;
  logic signed [15:0] peak_value;
  logic        [3:0]  peak_x;
  logic        [3:0]  peak_y;

  assign surface_value = b_out_data[15:0];
  assign surface_index = {b_count[7:4], bit_reverse(b_count[3:0])};
  assign peak_update   = (state == SURFACE) & b_out_valid &
                         ((b_count == 9'd0) | (surface_value > peak_value) |
                          ((surface_value == peak_value) & (surface_index < {peak_y, peak_x})));

  cie_clock_gate u_peak_gate (
    .clk      (clk),
    .enable   (peak_update),
    .scan_en  (scan_en),
    .gated_clk(peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    peak_value <= surface_value;
    peak_y     <= surface_index[7:4];
    peak_x     <= surface_index[3:0];
  end

  // NEIGHBOURS
  // The surface is kept in transpose 0, which is free after the column
  // reads, and the four neighbours of the peak are read back from it.
  logic [2:0] fit_step;
  logic       fit_read;
  logic       fit_capture;
  logic [7:0] neighbour_address;
  logic       neighbour_clk;
  logic signed [15:0] neighbour [4];  // left, right, up, down

  assign fit_read    = (state == FIT) & (fit_step < 3'd4);
  assign fit_capture = (state == FIT) & (fit_step >= 3'd1) & (fit_step <= 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n || state != FIT) begin
      fit_step <= 3'd0;
    end else if (fit_step != 3'd7) begin
      fit_step <= fit_step + 3'd1;
    end
  end

  always_comb begin
    case (fit_step[1:0])
      2'd0:    neighbour_address = {peak_y, peak_x - 4'd1};
      2'd1:    neighbour_address = {peak_y, peak_x + 4'd1};
      2'd2:    neighbour_address = {peak_y - 4'd1, peak_x};
      default: neighbour_address = {peak_y + 4'd1, peak_x};
    endcase
  end

  cie_clock_gate u_neighbour_gate (
    .clk      (clk),
    .enable   (fit_capture),
    .scan_en  (scan_en),
    .gated_clk(neighbour_clk)
  );

  always_ff @(posedge neighbour_clk) begin
    neighbour[0] <= neighbour[1];
    neighbour[1] <= neighbour[2];
    neighbour[2] <= neighbour[3];
    neighbour[3] <= transpose0_read[15:0];
  end

  // SUBPIXEL FIT
  // Axis 0 is x (left, right), axis 1 is y (up, down). The divisor is the
  // depth 2c - l - r, which is never negative, and the dividend 16 |l - r|.
  logic        fit_start;
  logic        fit_clk;
  logic        divide_done [2];
  logic [4:0]  quotient [2];
  logic signed [5:0] fraction [2];

  assign fit_start = (state == FIT) & (fit_step == 3'd5);

  cie_clock_gate u_fit_gate (
    .clk      (clk),
    .enable   (fit_start),
    .scan_en  (scan_en),
    .gated_clk(fit_clk)
  );

  for (genvar a = 0; a < 2; a++) begin : g_axis
    logic signed [15:0] low_side;
    logic signed [15:0] high_side;
    logic        [17:0] depth;
    logic signed [16:0] rise;
    logic signed [16:0] fall;
    logic        [15:0] magnitude;
    logic               axis_flat;
    logic               axis_falling;
    logic signed [5:0]  axis_fraction;

    assign low_side  = neighbour[2*a];
    assign high_side = neighbour[2*a+1];
    assign depth     = {peak_value[15], peak_value, 1'b0} - 18'(low_side) - 18'(high_side);
    assign rise      = 17'(high_side) - 17'(low_side);
    assign fall      = 17'(low_side) - 17'(high_side);
    assign magnitude = rise[16] ? fall[15:0] : rise[15:0];

    always_ff @(posedge fit_clk) begin
      axis_flat    <= depth == 18'd0;
      axis_falling <= rise[16];
    end

    cie_registration_divider u_divider (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .start   (fit_start),
      .dividend({magnitude, 4'd0}),
      .divisor (depth[16:0]),
      .done    (divide_done[a]),
      .quotient(quotient[a])
    );

    always_comb begin
      if (axis_flat) begin
        axis_fraction = 6'sd0;
      end else if (axis_falling) begin
        axis_fraction = -$signed({1'b0, quotient[a]});
      end else begin
        axis_fraction = $signed({1'b0, quotient[a]});
      end
    end

    assign fraction[a] = axis_fraction;
  end

  // OFFSET
  logic [8:0] offset_measured_x;
  logic [8:0] offset_measured_y;
  logic [8:0] override_x;
  logic [8:0] override_y;
  logic       result_clk;

  assign fit_done = (state == FIT) & divide_done[0] & ~abort;

  assign offset_measured_x = clamp_offset(10'($signed({peak_x, 5'd0})) + 10'(fraction[0]));
  assign offset_measured_y = clamp_offset(10'($signed({peak_y, 5'd0})) + 10'(fraction[1]));
  assign override_x        = (override_x_slot[image_number[0]] == 9'h100) ? 9'h101 : override_x_slot[image_number[0]];
  assign override_y        = (override_y_slot[image_number[0]] == 9'h100) ? 9'h101 : override_y_slot[image_number[0]];

  cie_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (fit_done),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    measured_x   <= offset_measured_x;
    measured_y   <= offset_measured_y;
    offset_image <= image_number;
    if (enable_slot[image_number[0]]) begin
      offset_x <= offset_measured_x;
      offset_y <= offset_measured_y;
    end else begin
      offset_x <= override_x;
      offset_y <= override_y;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= fit_done;
    end
  end

  // TRANSPOSE BUFFERS
  logic       transpose0_enable;
  logic       transpose0_write;
  logic [7:0] transpose0_address;
  logic       transpose1_enable;
  logic       transpose1_write;
  logic [7:0] transpose1_address;

  always_comb begin
    transpose0_enable  = 1'b0;
    transpose0_write   = 1'b0;
    transpose0_address = read_count[7:0];
    case (state)
      RECEIVE: begin
        transpose0_enable  = a_out_valid;
        transpose0_write   = 1'b1;
        transpose0_address = {bit_reverse(a_count[3:0]), a_count[7:4]};
      end
      COLUMNS: begin
        transpose0_enable  = reading;
      end
      SURFACE: begin
        transpose0_enable  = b_out_valid;
        transpose0_write   = 1'b1;
        transpose0_address = surface_index;
      end
      FIT: begin
        transpose0_enable  = fit_read;
        transpose0_address = neighbour_address;
      end
      default: begin
      end
    endcase
  end

  assign transpose1_enable  = ((state == COLUMNS) & a_out_valid) | ((state == SURFACE) & reading);
  assign transpose1_write   = state == COLUMNS;
  assign transpose1_address = (state == COLUMNS) ? {bit_reverse(a_count[3:0]), a_count[7:4]} : read_count[7:0];

  cie_sram_256x32 u_transpose0 (
    .clk       (clk),
    .enable    (transpose0_enable),
    .write     (transpose0_write),
    .address   (transpose0_address),
    .write_data((state == RECEIVE) ? a_out_data : b_out_data),
    .read_data (transpose0_read)
  );

  cie_sram_256x32 u_transpose1 (
    .clk       (clk),
    .enable    (transpose1_enable),
    .write     (transpose1_write),
    .address   (transpose1_address),
    .write_data(a_out_data),
    .read_data (transpose1_read)
  );

  // TEMPLATE BUFFERS
  // A loader write takes the port. It never meets a product read of the
  // same buffer, which stays busy until its image has an offset.
  logic        template0_read;
  logic        template1_read;
  logic        template0_write;
  logic        template1_write;
  logic [31:0] template0_data;
  logic [31:0] template1_data;

  assign template0_write = template_write & ~template_select;
  assign template1_write = template_write & template_select;
  assign template0_read  = product_issue & ~image_number[0];
  assign template1_read  = product_issue & image_number[0];
  assign template_read   = image_number[0] ? template1_data : template0_data;

  cie_sram_256x32 u_template0 (
    .clk       (clk),
    .enable    (template0_write | template0_read),
    .write     (template0_write),
    .address   (template0_write ? template_address : template_read_address),
    .write_data(template_data),
    .read_data (template0_data)
  );

  cie_sram_256x32 u_template1 (
    .clk       (clk),
    .enable    (template1_write | template1_read),
    .write     (template1_write),
    .address   (template1_write ? template_address : template_read_address),
    .write_data(template_data),
    .read_data (template1_data)
  );

endmodule
