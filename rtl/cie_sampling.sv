// Sampling engine: window, bank arbiter, pixel select and lanes.
module cie_sampling #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   alloc_valid,
  input  logic [1:0]   alloc_sample,
  input  logic [1:0]   alloc_end,
  input  logic [3:0]   alloc_image,
  input  logic [21:0]  alloc_x,
  input  logic [21:0]  alloc_y,
  output logic         window_ready,
  output logic         half_release,
  output logic [1:0]   half_release_image,

  input  logic         load_announce,
  input  logic [1:0]   load_announce_bank,
  input  logic         load_write,
  input  logic [1:0]   load_write_bank,
  input  logic [7:0]   load_write_address,
  input  logic [127:0] load_write_data,

  output logic [3:0]   bank_enable,
  output logic [3:0]   bank_write,
  output logic [31:0]  bank_address,
  output logic [127:0] bank_write_data,
  input  logic [511:0] bank_read_data,

  output logic [1:0]   retire_valid,
  output logic [1:0]   retire_sample,
  output logic [1:0]   retire_end,
  output logic [31:0]  retire_value,
  input  logic         retire_ready,

  output logic         status_image_done
);

  // WINDOW TO LANES
  logic [LANES-1:0]    lane_free;
  logic [LANES-1:0]    dispatch_valid;
  logic [11*LANES-1:0] dispatch_x;
  logic [11*LANES-1:0] dispatch_y;
  logic [LANES-1:0]    dispatch_half;
  logic [5*LANES-1:0]  dispatch_index;
  logic [LANES-1:0]    result_valid;
  logic [5*LANES-1:0]  result_index;
  logic [16*LANES-1:0] result_value;
  logic [4:0]          head_index;

  // LANES TO ARBITER
  logic [4*LANES-1:0]  request;
  logic [32*LANES-1:0] request_address;
  logic [5*LANES-1:0]  entry_index;
  logic [LANES-1:0]    next_valid;
  logic [5*LANES-1:0]  next_index;
  logic [4*LANES-1:0]  grant;

  // LANES TO PIXEL SELECT
  logic [4*LANES-1:0]  capture;
  logic [8*LANES-1:0]  capture_bank;
  logic [12*LANES-1:0] capture_position;
  logic [64*LANES-1:0] pixels;

  cie_window #(
    .LANES(LANES)
  ) u_window (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .alloc_valid       (alloc_valid),
    .alloc_sample      (alloc_sample),
    .alloc_end         (alloc_end),
    .alloc_image       (alloc_image),
    .alloc_x           (alloc_x),
    .alloc_y           (alloc_y),
    .window_ready      (window_ready),
    .half_release      (half_release),
    .half_release_image(half_release_image),
    .retire_valid      (retire_valid),
    .retire_sample     (retire_sample),
    .retire_end        (retire_end),
    .retire_value      (retire_value),
    .retire_ready      (retire_ready),
    .lane_free         (lane_free),
    .dispatch_valid    (dispatch_valid),
    .dispatch_x        (dispatch_x),
    .dispatch_y        (dispatch_y),
    .dispatch_half     (dispatch_half),
    .dispatch_index    (dispatch_index),
    .result_valid      (result_valid),
    .result_index      (result_index),
    .result_value      (result_value),
    .head_index        (head_index)
  );

  assign status_image_done = half_release;
  assign lane_free         = ~next_valid;

  cie_bank_arbiter #(
    .LANES(LANES)
  ) u_bank_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .request           (request),
    .request_address   (request_address),
    .entry_index       (entry_index),
    .next_valid        (next_valid),
    .next_index        (next_index),
    .dispatch_valid    (dispatch_valid),
    .head_index        (head_index),
    .grant             (grant),
    .load_announce     (load_announce),
    .load_announce_bank(load_announce_bank),
    .load_write        (load_write),
    .load_write_bank   (load_write_bank),
    .load_write_address(load_write_address),
    .load_write_data   (load_write_data),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data)
  );

  cie_pixel_select #(
    .LANES(LANES)
  ) u_pixel_select (
    .clk             (clk),
    .scan_en         (scan_en),
    .bank_read_data  (bank_read_data),
    .capture         (capture),
    .capture_bank    (capture_bank),
    .capture_position(capture_position),
    .pixels          (pixels)
  );

  // LANES
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    cie_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .dispatch_valid  (dispatch_valid[i]),
      .dispatch_x      (dispatch_x[11*i +: 11]),
      .dispatch_y      (dispatch_y[11*i +: 11]),
      .dispatch_half   (dispatch_half[i]),
      .dispatch_index  (dispatch_index[5*i +: 5]),
      .request         (request[4*i +: 4]),
      .request_address (request_address[32*i +: 32]),
      .entry_index     (entry_index[5*i +: 5]),
      .next_valid      (next_valid[i]),
      .next_index      (next_index[5*i +: 5]),
      .grant           (grant[4*i +: 4]),
      .capture         (capture[4*i +: 4]),
      .capture_bank    (capture_bank[8*i +: 8]),
      .capture_position(capture_position[12*i +: 12]),
      .pixels          (pixels[64*i +: 64]),
      .result_valid    (result_valid[i]),
      .result_index    (result_index[5*i +: 5]),
      .result_value    (result_value[16*i +: 16])
    );
  end

endmodule
