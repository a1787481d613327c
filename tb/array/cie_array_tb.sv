`timescale 1ns/1ps

module cie_array_tb;
  import cie_tb_pkg::*;

  localparam int COPIES = 4;

  // CLOCKS AND RESETS
  logic              clk;
  logic              ring_clk;
  logic [COPIES-1:0] rst_n;
  logic [COPIES-1:0] ring_rst_n;

  // CHAIN
  // Link k enters copy k at the west, and link COPIES leaves the last copy
  // at the east.
  wire        coord_valid [0:COPIES];
  wire        coord_ready [0:COPIES];
  wire [63:0] coord_data  [0:COPIES];
  wire        ring_valid  [0:COPIES];
  wire [7:0]  ring_data   [0:COPIES];

  logic        west_valid;
  logic [63:0] west_data;
  logic        east_ready;
  logic        ring_west_valid;
  logic [7:0]  ring_west_data;

  assign coord_valid[0]      = west_valid;
  assign coord_data[0]       = west_data;
  assign coord_ready[COPIES] = east_ready;
  assign ring_valid[0]       = ring_west_valid;
  assign ring_data[0]        = ring_west_data;

  // SOUTH PORTS
  logic        img_valid [0:COPIES-1];
  wire         img_ready [0:COPIES-1];
  logic [5:0]  img_ctrl  [0:COPIES-1];
  logic [63:0] img_data  [0:COPIES-1];
  wire         res_valid [0:COPIES-1];
  logic        res_ready [0:COPIES-1];
  wire         res_last  [0:COPIES-1];
  wire [3:0]   res_keep  [0:COPIES-1];
  wire [63:0]  res_data  [0:COPIES-1];
  wire [15:0]  scan_out  [0:COPIES-1];

  for (genvar copy = 0; copy < COPIES; copy++) begin : copies
    cie dut (
      .clk          (clk),
      .ring_clk     (ring_clk),
      .rst_n        (rst_n[copy]),
      .ring_rst_n   (ring_rst_n[copy]),
      .coord_w_valid(coord_valid[copy]),
      .coord_w_ready(coord_ready[copy]),
      .coord_w_data (coord_data[copy]),
      .coord_e_valid(coord_valid[copy + 1]),
      .coord_e_ready(coord_ready[copy + 1]),
      .coord_e_data (coord_data[copy + 1]),
      .ring_w_valid (ring_valid[copy]),
      .ring_w_data  (ring_data[copy]),
      .ring_e_valid (ring_valid[copy + 1]),
      .ring_e_data  (ring_data[copy + 1]),
      .img_valid    (img_valid[copy]),
      .img_ready    (img_ready[copy]),
      .img_ctrl     (img_ctrl[copy]),
      .img_data     (img_data[copy]),
      .res_valid    (res_valid[copy]),
      .res_ready    (res_ready[copy]),
      .res_last     (res_last[copy]),
      .res_keep     (res_keep[copy]),
      .res_data     (res_data[copy]),
      .scan_en      (1'b0),
      .scan_in      (16'd0),
      .scan_out     (scan_out[copy])
    );
  end

  // RUN CONTROL
  string test_name;
  int    seed;
  real   clk_period_ns;
  int    errors;
  real   watchdog_ns;
  int    cycle;
  int    ring_cycle;

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    if (errors >= 25) begin
      finish_run();
    end
  endtask

  function automatic int cycles_for_ns(input real ns);
    int count;
    count = int'(ns / clk_period_ns);
    if (count * clk_period_ns < ns) count = count + 1;
    return count;
  endfunction

  // CLOCKS
  // The ring clock starts at an odd phase so that its edges drift against
  // the core clock.
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.88888;
    end
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.217;
    forever begin
      #5.0 ring_clk = ~ring_clk;
    end
  end

  // WATCHDOG
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  // RANDOM NUMBERS
  // One generator for each consumer, so that a run does not depend on the
  // order in which the simulator wakes its processes.
  localparam int RNG_IMAGE     = 0;   // one for each copy
  localparam int RNG_RESULT    = 4;   // one for each copy
  localparam int RNG_COORD     = 8;
  localparam int RNG_EAST      = 9;
  localparam int RNG_RING      = 10;
  localparam int RNG_TEST      = 11;
  localparam int RNG_DATA      = 12;
  localparam int RNG_RING_DATA = 13;
  localparam int RNG_COUNT     = 14;

  logic [31:0] rng_state [0:RNG_COUNT-1];

  function automatic logic [31:0] random_word(input int stream);
    rng_state[stream] = xorshift(rng_state[stream]);
    return rng_state[stream];
  endfunction

  function automatic int random_below(input int stream, input int limit);
    if (limit <= 1) return 0;
    return int'(random_word(stream) % limit);
  endfunction

  function automatic bit random_percent(input int stream, input int percent);
    return random_below(stream, 100) < percent;
  endfunction

  // VECTOR LIBRARY
  localparam int MAX_IMAGES        = 8;
  localparam int MAX_CLUSTERS      = 20000;
  localparam int MAX_SCENE_BEATS   = 4 * IMAGE_BEATS;
  localparam int MAX_SCENE_COORDS  = 4096;
  localparam int MAX_SCENE_RESULTS = 8192;
  localparam int MAX_SCENE_HEAD    = 64;

  logic [69:0] beat_memory [0:MAX_IMAGES*IMAGE_BEATS-1];
  int          image_count;
  int          image_measured_x [0:MAX_IMAGES-1];
  int          image_measured_y [0:MAX_IMAGES-1];
  int          image_cluster_base [0:MAX_IMAGES-1];
  int          image_cluster_count [0:MAX_IMAGES-1];
  int          cluster_total;
  int          cluster_x [0:MAX_CLUSTERS-1];
  int          cluster_y [0:MAX_CLUSTERS-1];

  // Bit 32 and up of each file entry marks a line that the file did not fill.
  logic [32:0] head_file   [0:MAX_SCENE_HEAD-1];
  logic [70:0] image_file  [0:MAX_SCENE_BEATS];
  logic [64:0] coord_file  [0:MAX_SCENE_COORDS];
  logic [16:0] result_file [0:MAX_SCENE_RESULTS];
  logic [64:0] offset_file [0:15];

  function automatic logic [15:0] pixel(input int image, input int x, input int y);
    logic [69:0] beat;
    beat = beat_memory[image * IMAGE_BEATS + TEMPLATE_BEATS + y * 16 + x / 4];
    return beat[16 * (x % 4) +: 16];
  endfunction

  function automatic logic [15:0] sample(input int image, input int x, input int y,
                                         input int offset_x, input int offset_y);
    int cx, cy, ix, iy, ix1, iy1;
    cx  = clamp_coordinate(x + offset_x);
    cy  = clamp_coordinate(y + offset_y);
    ix  = cx / 32;
    iy  = cy / 32;
    ix1 = (ix < 63) ? ix + 1 : 63;
    iy1 = (iy < 63) ? iy + 1 : 63;
    return bilinear(cx % 32, cy % 32, pixel(image, ix, iy), pixel(image, ix1, iy),
                    pixel(image, ix, iy1), pixel(image, ix1, iy1));
  endfunction

  function automatic logic [5:0] image_control(input int kind, input bit first, input bit last,
                                               input logic [1:0] number);
    return {1'b0, number, last, first, kind[0]};
  endfunction

  // Reads one scene of the reference model and checks that the bench's own
  // bus format, coordinate format and sampler reproduce its vectors.
  task automatic load_scene(input string name, output int first, output int count);
    string base;
    int    beats, coords, intensities, results, cursor, result_index;

    base = {"tests/cases/", name};
    for (int i = 0; i < MAX_SCENE_HEAD; i++) head_file[i] = {1'b1, 32'd0};
    for (int i = 0; i <= MAX_SCENE_BEATS; i++) image_file[i] = {1'b1, 70'd0};
    for (int i = 0; i <= MAX_SCENE_COORDS; i++) coord_file[i] = {1'b1, 64'd0};
    for (int i = 0; i <= MAX_SCENE_RESULTS; i++) result_file[i] = {1'b1, 16'd0};
    for (int i = 0; i < 16; i++) offset_file[i] = {1'b1, 64'd0};

    $readmemh({base, "_head.hex"}, head_file);
    first = image_count;
    count = 0;
    if (head_file[7][32] !== 1'b0) begin
      fail({"vector files of scene ", name, " are missing or short"});
      return;
    end
    beats       = head_file[0][31:0];
    coords      = head_file[1][31:0];
    intensities = head_file[2][31:0];
    results     = head_file[3][31:0];
    count = beats / IMAGE_BEATS;
    if (beats % IMAGE_BEATS != 0 || beats > MAX_SCENE_BEATS || coords > MAX_SCENE_COORDS
        || intensities > MAX_SCENE_RESULTS || results != count || image_count + count > MAX_IMAGES
        || head_file[4][0] !== 1'b1) begin
      fail($sformatf("scene %s: head %0d beats, %0d coordinate beats, %0d results, control %h not usable",
                     name, beats, coords, results, head_file[4][31:0]));
      count = 0;
      return;
    end

    $readmemh({base, "_image.hex"}, image_file);
    $readmemh({base, "_coord.hex"}, coord_file);
    $readmemh({base, "_result.hex"}, result_file);
    $readmemh({base, "_offset.hex"}, offset_file);
    if (image_file[beats - 1][70] !== 1'b0 || image_file[beats][70] !== 1'b1
        || coord_file[coords - 1][64] !== 1'b0 || coord_file[coords][64] !== 1'b1
        || (intensities > 0 && result_file[intensities - 1][16] !== 1'b0)
        || result_file[intensities][16] !== 1'b1 || offset_file[count - 1][64] !== 1'b0) begin
      fail({"vector files of scene ", name, " do not match their head"});
      count = 0;
      return;
    end

    // images and their bus format
    for (int i = 0; i < count; i++) begin
      int image;
      image = image_count + i;
      for (int b = 0; b < IMAGE_BEATS; b++) begin
        logic [5:0] expected;
        logic [1:0] number;
        beat_memory[image * IMAGE_BEATS + b] = image_file[i * IMAGE_BEATS + b][69:0];
        number = image_file[i * IMAGE_BEATS][68:67];
        if (b < TEMPLATE_BEATS) begin
          expected = image_control(0, b == 0, b == TEMPLATE_BEATS - 1, number);
        end else begin
          expected = image_control(1, b == TEMPLATE_BEATS, b == IMAGE_BEATS - 1, number);
        end
        if (image_file[i * IMAGE_BEATS + b][69:64] !== expected) begin
          fail($sformatf("scene %s image %0d beat %0d: img_ctrl %h, bench expects %h",
                         name, i, b, image_file[i * IMAGE_BEATS + b][69:64], expected));
          break;
        end
      end
      image_measured_x[image] = signed9(offset_file[i][8:0]);
      image_measured_y[image] = signed9(offset_file[i][24:16]);
      if (offset_file[i][31] !== 1'b1 || offset_file[i][40:32] !== offset_file[i][8:0]
          || offset_file[i][56:48] !== offset_file[i][24:16]) begin
        fail($sformatf("scene %s image %0d: offset entry %h is not a measured offset in use", name, i,
                       offset_file[i][63:0]));
      end
    end

    // clusters, the coordinate beats rebuilt from them, and intensities
    cursor = 0;
    result_index = 0;
    for (int i = 0; i < count; i++) begin
      int image, group_start, clusters, sequence_number, mismatches;
      logic [1:0] number;
      image = image_count + i;
      image_cluster_base[image] = cluster_total;
      group_start = cursor;
      number = coord_file[cursor][23:22];
      while (cursor < coords) begin
        logic [63:0] beat;
        beat = coord_file[cursor][63:0];
        if (beat[25]) begin
          cluster_x[cluster_total] = beat[10:0];
          cluster_y[cluster_total] = beat[21:11];
          cluster_total = cluster_total + 1;
        end
        if (beat[57]) begin
          cluster_x[cluster_total] = beat[42:32];
          cluster_y[cluster_total] = beat[53:43];
          cluster_total = cluster_total + 1;
        end
        cursor = cursor + 1;
        if (beat[24]) break;
      end
      clusters = cluster_total - image_cluster_base[image];
      image_cluster_count[image] = clusters;
      if (number !== image_file[i * IMAGE_BEATS][68:67] || head_file[8 + i][31:0] != clusters) begin
        fail($sformatf("scene %s image %0d: coordinates carry image number %0d and %0d clusters", name, i,
                       number, clusters));
      end
      sequence_number = 0;
      for (int b = group_start; b < cursor; b++) begin
        logic [31:0] word0, word1;
        int c0;
        bit last;
        c0 = image_cluster_base[image] + 2 * sequence_number;
        last = (b == cursor - 1);
        word0 = coordinate_word(2 * sequence_number < clusters ? cluster_x[c0] : 0,
                                2 * sequence_number < clusters ? cluster_y[c0] : 0,
                                number, last, 2 * sequence_number < clusters, 6'(sequence_number));
        word1 = coordinate_word(2 * sequence_number + 1 < clusters ? cluster_x[c0 + 1] : 0,
                                2 * sequence_number + 1 < clusters ? cluster_y[c0 + 1] : 0,
                                number, last, 2 * sequence_number + 1 < clusters, 6'(sequence_number >> 6));
        if (coord_file[b][63:0] !== {word1, word0}) begin
          fail($sformatf("scene %s image %0d coordinate beat %0d: %h, bench builds %h", name, i,
                         b - group_start, coord_file[b][63:0], {word1, word0}));
          break;
        end
        sequence_number = sequence_number + 1;
      end
      mismatches = 0;
      for (int c = 0; c < clusters; c++) begin
        logic [15:0] value;
        value = sample(image, cluster_x[image_cluster_base[image] + c], cluster_y[image_cluster_base[image] + c],
                       image_measured_x[image], image_measured_y[image]);
        if (result_file[result_index][15:0] !== value) begin
          if (mismatches == 0) begin
            fail($sformatf("scene %s image %0d cluster %0d: model %0d, bench sampler %0d", name, i, c,
                           result_file[result_index][15:0], value));
          end
          mismatches = mismatches + 1;
        end
        result_index = result_index + 1;
      end
    end
    if (cursor != coords || result_index != intensities) begin
      fail($sformatf("scene %s: %0d of %0d coordinate beats and %0d of %0d intensities used", name,
                     cursor, coords, result_index, intensities));
    end
    image_count = image_count + count;
  endtask

  // CHAIN BEATS
  // Every beat that the bench offers at the west gets a serial number, which
  // follows it from link to link.
  typedef struct packed {
    logic [63:0] data;
    logic [31:0] tag;     // image slot that the beat was built for
    logic [31:0] serial;
  } chain_beat_t;

  chain_beat_t source_beats [$];
  int          next_serial;
  int          coord_gap_percent;
  int          sink_count;
  int          sink_last_serial;
  int          lost_beats [0:COPIES-1];

  // IMAGE SLOTS
  // Slot t is one image on every copy's bus, with one image number, and one
  // group of coordinate beats on the chain.
  localparam int MAX_TAGS = 64;

  int next_tag;
  int next_number;
  int tag_number [0:MAX_TAGS-1];

  // PER COPY: IMAGE BUS
  image_job_t image_jobs [0:COPIES-1][$];
  image_job_t image_current [0:COPIES-1];
  bit         image_active [0:COPIES-1];
  int         image_index [0:COPIES-1];
  int         image_epoch [0:COPIES-1];
  bit         image_hold [0:COPIES-1];
  int         image_gap_percent;

  int  tag_image [0:COPIES-1][0:MAX_TAGS-1];
  int  tag_applied_x [0:COPIES-1][0:MAX_TAGS-1];
  int  tag_applied_y [0:COPIES-1][0:MAX_TAGS-1];
  bit  tag_started [0:COPIES-1][0:MAX_TAGS-1];
  int  tag_epoch [0:COPIES-1][0:MAX_TAGS-1];
  bit  tag_loaded [0:COPIES-1][0:MAX_TAGS-1];
  int  tag_loaded_cycle [0:COPIES-1][0:MAX_TAGS-1];
  int  tag_early [0:COPIES-1][0:MAX_TAGS-1];
  int  tag_west_count [0:COPIES-1][0:MAX_TAGS-1];
  int  tag_intensities [0:COPIES-1][0:MAX_TAGS-1];

  // PER COPY: CONFIGURATION SEEN BY THE CORE
  logic       core_control [0:COPIES-1];
  logic [8:0] core_override_x [0:COPIES-1];
  logic [8:0] core_override_y [0:COPIES-1];
  bit         core_config_changing [0:COPIES-1];

  // PER COPY: SCOREBOARDS
  chain_beat_t  pass_through [0:COPIES-1][$];
  result_item_t expected_results [0:COPIES-1][$];
  int           image_end_cycles [0:COPIES-1][$];
  int           images_ended [0:COPIES-1];
  int           intensities_checked [0:COPIES-1];
  int           result_mode;
  int           result_percent;
  int           east_mode;
  int           east_percent;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;

  // PER COPY: PAIRING MODEL
  // The bench follows each copy's own view of the coordinate stream, from
  // the beats that it really takes at its west: images by number, the open
  // image, and skipping after a core reset.
  chain_beat_t deferred [0:COPIES-1][$];
  int          deferred_taken [0:COPIES-1][$];
  bit          await_first [0:COPIES-1];
  bit          skip_to_first [0:COPIES-1];
  logic [1:0]  first_number [0:COPIES-1];
  int          first_tag [0:COPIES-1];
  bit          number_known [0:COPIES-1][0:3];
  int          number_tag [0:COPIES-1][0:3];
  bit          open_valid [0:COPIES-1];
  logic [1:0]  open_number [0:COPIES-1];
  int          open_tag [0:COPIES-1];
  bit          open_sampled [0:COPIES-1];
  int          open_sequence [0:COPIES-1];
  int          skipped_images [0:COPIES-1];
  int          skipped_beats [0:COPIES-1];

  // PER COPY: STATUS MODEL
  bit          status_truncated [0:COPIES-1];
  bit          status_incomplete [0:COPIES-1];
  bit          status_skipped [0:COPIES-1];
  bit          status_bus_error [0:COPIES-1];
  int          images_done [0:COPIES-1];
  logic [31:0] last_offset_expected [0:COPIES-1];
  bit          image_after_reset_seen [0:COPIES-1];

  // PER COPY: CORE RESET WINDOW
  // Edges are counted from the first one that samples the pin low. The
  // ports may still transfer at edges 1 to 4, and never from edge 5 until
  // the sixth edge that samples the pin high again.
  int core_low_run [0:COPIES-1];
  int core_high_run [0:COPIES-1];
  bit core_reset_acted [0:COPIES-1];
  bit core_forbid [0:COPIES-1];
  bit core_judging [0:COPIES-1];
  int core_resets [0:COPIES-1];

  task automatic core_reset_act(input int c);
    core_reset_acted[c] = 1'b1;
    core_resets[c] = core_resets[c] + 1;
    lost_beats[c] = lost_beats[c] + pass_through[c].size();
    pass_through[c].delete();
    expected_results[c].delete();
    deferred[c].delete();
    deferred_taken[c].delete();
    await_first[c] = 1'b1;
    skip_to_first[c] = 1'b0;
    first_tag[c] = -1;
    for (int n = 0; n < 4; n++) number_known[c][n] = 1'b0;
    open_valid[c] = 1'b0;
    skipped_images[c] = 0;
    image_after_reset_seen[c] = 1'b0;
    status_truncated[c] = 1'b0;
    status_incomplete[c] = 1'b0;
    status_skipped[c] = 1'b0;
    status_bus_error[c] = 1'b0;
    images_done[c] = 0;
    last_offset_expected[c] = 32'd0;
  endtask

  // IMAGE START
  task automatic image_started(input int c, input image_job_t job);
    int tag;
    tag = job.tag;
    if (core_config_changing[c]) begin
      fail($sformatf("bench: copy %0d started image %0d while its configuration was being changed", c, tag));
    end
    tag_started[c][tag] = 1'b1;
    tag_epoch[c][tag] = core_resets[c];
    if (core_control[c]) begin
      tag_applied_x[c][tag] = image_measured_x[job.image];
      tag_applied_y[c][tag] = image_measured_y[job.image];
    end else begin
      tag_applied_x[c][tag] = clamp_offset(signed9(core_override_x[c]));
      tag_applied_y[c][tag] = clamp_offset(signed9(core_override_y[c]));
    end
    number_known[c][job.number] = 1'b1;
    number_tag[c][job.number] = tag;
    last_offset_expected[c] = {1'b1, 1'b0, job.number, 3'd0, 9'(image_measured_y[job.image]), 7'd0,
                               9'(image_measured_x[job.image])};
    if (await_first[c]) begin
      await_first[c] = 1'b0;
      skip_to_first[c] = 1'b1;
      first_number[c] = job.number;
      first_tag[c] = tag;
    end
    resolve_deferred(c);
  endtask

  function automatic bit started_since_reset(input int c, input int tag);
    return tag_started[c][tag] && tag_epoch[c][tag] == core_resets[c];
  endfunction

  // Beats wait in the bench, as in the copy, until the image that they
  // belong to has started, or after a core reset until the first image.
  task automatic resolve_deferred(input int c);
    chain_beat_t beat;
    int taken;
    while (deferred[c].size() > 0 && !await_first[c]
           && (skip_to_first[c] || started_since_reset(c, deferred[c][0].tag))) begin
      beat = deferred[c].pop_front();
      taken = deferred_taken[c].pop_front();
      coordinate_pair(c, beat, taken);
    end
  endtask

  // COORDINATE TAKEN AT A COPY'S WEST
  task automatic close_image(input int c, input bit strict);
    result_item_t item;
    if (open_sampled[c]) begin
      item = '0;
      item.is_end = 1'b1;
      item.strict = strict;
      item.tag = open_tag[c];
      expected_results[c].push_back(item);
    end
    open_valid[c] = 1'b0;
  endtask

  task automatic coordinate_taken(input int c, input chain_beat_t beat, input int taken);
    deferred[c].push_back(beat);
    deferred_taken[c].push_back(taken);
    resolve_deferred(c);
  endtask

  task automatic coordinate_pair(input int c, input chain_beat_t beat, input int taken);
    logic [31:0] word0, word1;
    logic [1:0]  number;
    logic [11:0] sequence_number;
    bit          last, sample_new;
    result_item_t item;

    word0 = beat.data[31:0];
    word1 = beat.data[63:32];
    number = word0[23:22];
    last = word0[24];
    sequence_number = {word1[31:26], word0[31:26]};
    sample_new = !skip_to_first[c] || number == first_number[c];

    // A number change without an end mark closes the open image, sampled
    // or skipped.
    if (open_valid[c] && number != open_number[c]) begin
      close_image(c, 1'b0);
      status_truncated[c] = 1'b1;
    end
    if (!open_valid[c]) begin
      open_valid[c] = 1'b1;
      open_number[c] = number;
      open_sequence[c] = 0;
      if (!sample_new) begin
        open_sampled[c] = 1'b0;
        status_skipped[c] = 1'b1;
        skipped_images[c] = skipped_images[c] + 1;
      end else begin
        skip_to_first[c] = 1'b0;
        if (!number_known[c][number]) begin
          fail($sformatf("copy %0d: coordinate beat %h of image number %0d paired before that image started",
                         c, beat.data, number));
          open_sampled[c] = 1'b0;
        end else begin
          open_tag[c] = number_tag[c][number];
          open_sampled[c] = 1'b1;
          if (int'(beat.tag) != open_tag[c]) begin
            fail($sformatf("copy %0d: coordinate beat built for slot %0d pairs with slot %0d", c, beat.tag,
                           open_tag[c]));
          end
        end
      end
    end
    if (open_sampled[c] && sequence_number != 12'(open_sequence[c])) begin
      status_incomplete[c] = 1'b1;
    end
    open_sequence[c] = (int'(sequence_number) + 1) % 4096;

    if (!open_sampled[c]) begin
      skipped_beats[c] = skipped_beats[c] + 1;
    end else begin
      int tag;
      tag = open_tag[c];
      // The west skid buffer takes up to two beats before their image
      // number is seen, so two beats may come in before the last pixel.
      if (!tag_loaded[c][tag] || taken <= tag_loaded_cycle[c][tag]) begin
        tag_early[c][tag] = tag_early[c][tag] + 1;
        if (tag_early[c][tag] > 2) begin
          fail($sformatf("copy %0d slot %0d: more than two coordinate beats taken before its last pixel beat",
                         c, tag));
        end
      end
      for (int w = 0; w < 2; w++) begin
        logic [31:0] word;
        word = w ? word1 : word0;
        if (word[25]) begin
          item = '0;
          item.value = sample(tag_image[c][tag], word[10:0], word[21:11], tag_applied_x[c][tag],
                              tag_applied_y[c][tag]);
          item.tag = tag;
          item.taken = taken;
          expected_results[c].push_back(item);
          tag_intensities[c][tag] = tag_intensities[c][tag] + 1;
        end
      end
    end
    if (last) begin
      close_image(c, word0[25] | word1[25]);
    end
  endtask

  // RESULT BEAT
  task automatic result_taken(input int c);
    int count, tag;
    result_item_t item;

    count = keep_count(res_keep[c]);
    if (count < 0) begin
      fail($sformatf("copy %0d: res_keep %b does not fill from intensity 0", c, res_keep[c]));
      return;
    end
    if (count == 0 && res_last[c] !== 1'b1) begin
      fail($sformatf("copy %0d: result beat with res_keep 0 and no res_last", c));
      return;
    end
    tag = -1;
    for (int i = 0; i < count; i++) begin
      logic [15:0] value;
      value = res_data[c][16 * i +: 16];
      if (expected_results[c].size() == 0) begin
        fail($sformatf("copy %0d: result beat carries intensity %0d, none expected", c, value));
        return;
      end
      item = expected_results[c].pop_front();
      if (item.is_end) begin
        fail($sformatf("copy %0d: intensity %0d leaves before res_last of slot %0d", c, value, item.tag));
        return;
      end
      if (tag >= 0 && int'(item.tag) != tag) begin
        fail($sformatf("copy %0d: intensities of slots %0d and %0d share a result beat", c, tag, item.tag));
      end
      tag = item.tag;
      if (value !== item.value) begin
        fail($sformatf("copy %0d slot %0d intensity: seen %0d (%h), expected %0d (coordinate taken at cycle %0d)",
                       c, item.tag, value, value, item.value, item.taken));
      end
      intensities_checked[c] = intensities_checked[c] + 1;
      if (expected_results[c].size() > 0 && expected_results[c][0].is_end) begin
        if (expected_results[c][0].strict && res_last[c] !== 1'b1) begin
          fail($sformatf("copy %0d slot %0d: res_last missing on the beat with its last intensity", c, item.tag));
        end
        if (i != count - 1) begin
          fail($sformatf("copy %0d slot %0d: result beat carries intensities after the image's last", c, item.tag));
        end
      end
    end

    if (res_last[c] === 1'b1) begin
      if (expected_results[c].size() == 0 || !expected_results[c][0].is_end) begin
        fail($sformatf("copy %0d: res_last on a beat that does not end an image", c));
        return;
      end
      item = expected_results[c].pop_front();
      if (tag >= 0 && int'(item.tag) != tag) begin
        fail($sformatf("copy %0d: res_last of slot %0d on a beat of slot %0d", c, item.tag, tag));
      end
      if (!tag_loaded[c][item.tag]) begin
        fail($sformatf("copy %0d slot %0d: res_last before its last pixel beat was taken", c, item.tag));
      end
      image_end_cycles[c].push_back(cycle);
      images_done[c] = images_done[c] + 1;
      images_ended[c] = images_ended[c] + 1;
    end
  endtask

  // LINK TRANSFER
  // One transfer on link k is copy k - 1 giving a beat at its east and copy
  // k taking it at its west. The upstream scoreboard says which beat it is.
  task automatic link_transfer(input int k);
    chain_beat_t beat;
    bit known;
    known = 1'b0;
    beat = '0;
    beat.data = coord_data[k];
    beat.serial = '1;

    if (k == 0) begin
      if (source_beats.size() == 0) begin
        fail("bench: a beat was taken at the west with none offered");
      end else begin
        beat = source_beats.pop_front();
        known = 1'b1;
        if (coord_data[0] !== beat.data) fail("bench: coord_w_data changed under valid");
      end
    end else if (core_judging[k - 1]) begin
      // After a core reset the copy holds every beat until its loader has
      // taken a whole image.
      if (await_first[k - 1]) begin
        fail($sformatf("copy %0d gives a beat at its east before its loader took a whole image since reset", k - 1));
      end
      if (pass_through[k - 1].size() == 0) begin
        fail($sformatf("copy %0d: coord_e offers beat %h that it never took at its west", k - 1, coord_data[k]));
      end else begin
        beat = pass_through[k - 1].pop_front();
        known = 1'b1;
        if (coord_data[k] !== beat.data) begin
          fail($sformatf("copy %0d: coord_e_data %h, expected %h (serial %0d)", k - 1, coord_data[k], beat.data,
                         beat.serial));
        end
      end
    end

    if (k == COPIES) begin
      if (known) begin
        if (int'(beat.serial) <= sink_last_serial) begin
          fail($sformatf("east end: beat serial %0d after serial %0d, out of order or repeated", beat.serial,
                         sink_last_serial));
        end
        sink_last_serial = beat.serial;
        sink_count = sink_count + 1;
      end
    end else if (core_judging[k]) begin
      if (!known) begin
        fail($sformatf("copy %0d takes beat %h that no scoreboard knows", k, coord_data[k]));
      end else begin
        pass_through[k].push_back(beat);
        tag_west_count[k][beat.tag] = tag_west_count[k][beat.tag] + 1;
        coordinate_taken(k, beat, cycle);
      end
    end
  endtask

  // CORE CLOCK PROCESS
  // Monitors read the values that were present just before the edge, then
  // the drivers set the next values.
  always @(posedge clk) begin
    cycle = cycle + 1;

    // reset windows
    for (int c = 0; c < COPIES; c++) begin
      if (rst_n[c] === 1'b0) begin
        core_low_run[c] = core_low_run[c] + 1;
        core_high_run[c] = 0;
        if (core_low_run[c] == 5) core_reset_act(c);
      end else begin
        if (core_low_run[c] > 0) core_reset_acted[c] = (core_low_run[c] >= 5);
        core_low_run[c] = 0;
        if (core_high_run[c] < 1000000) core_high_run[c] = core_high_run[c] + 1;
      end
      core_forbid[c] = (core_low_run[c] >= 5)
                    || (core_reset_acted[c] && core_high_run[c] >= 1 && core_high_run[c] <= 6);
      if (core_reset_acted[c] && core_high_run[c] == 7) core_judging[c] = 1'b1;
    end

    // ports in reset
    for (int c = 0; c < COPIES; c++) begin
      if (core_forbid[c]) begin
        if (img_valid[c] === 1'b1 && img_ready[c] !== 1'b0) fail($sformatf("copy %0d: img_ready is not low in reset", c));
        if (res_valid[c] !== 1'b0) fail($sformatf("copy %0d: res_valid is not low in reset", c));
        if (coord_valid[c + 1] !== 1'b0) fail($sformatf("copy %0d: coord_e_valid is not low in reset", c));
        if (coord_valid[c] === 1'b1 && coord_ready[c] !== 1'b0) begin
          fail($sformatf("copy %0d: coord_w_ready is not low in reset", c));
        end
      end else if (core_judging[c]) begin
        if ($isunknown(coord_ready[c]) || $isunknown(coord_valid[c + 1]) || $isunknown(img_ready[c])
            || $isunknown(res_valid[c])) begin
          fail($sformatf("copy %0d: unknown handshake output: coord_w_ready %b coord_e_valid %b img_ready %b res_valid %b",
                         c, coord_ready[c], coord_valid[c + 1], img_ready[c], res_valid[c]));
        end
        if (res_valid[c] === 1'b1 && ($isunknown(res_last[c]) || $isunknown(res_keep[c]))) begin
          fail($sformatf("copy %0d: res_last or res_keep unknown on a valid result beat", c));
        end
      end
    end

    // chain, west to east
    for (int k = 0; k <= COPIES; k++) begin
      if (coord_valid[k] === 1'b1 && coord_ready[k] === 1'b1) begin
        link_transfer(k);
      end
    end

    // image buses
    for (int c = 0; c < COPIES; c++) begin
      if (img_valid[c] === 1'b1 && img_ready[c] === 1'b1 && image_active[c]) begin
        if (core_judging[c] && !core_forbid[c]) begin
          // The first beat after a core reset that is not a template beat
          // with first set must set the bus-error bit.
          if (!image_after_reset_seen[c]) begin
            image_after_reset_seen[c] = 1'b1;
            if (image_index[c] != 0) status_bus_error[c] = 1'b1;
          end
          if (image_index[c] == 0) begin
            image_started(c, image_current[c]);
            image_epoch[c] = core_resets[c];
          end
          if (image_index[c] == IMAGE_BEATS - 1 && image_epoch[c] == core_resets[c]) begin
            tag_loaded[c][image_current[c].tag] = 1'b1;
            tag_loaded_cycle[c][image_current[c].tag] = cycle;
          end
        end
        image_index[c] = image_index[c] + 1;
        if (image_index[c] == IMAGE_BEATS) image_active[c] = 1'b0;
      end
    end

    // results
    for (int c = 0; c < COPIES; c++) begin
      if (res_valid[c] === 1'b1 && res_ready[c] === 1'b1 && core_judging[c] && !core_forbid[c]) begin
        result_taken(c);
      end
    end

    // image bus drivers
    for (int c = 0; c < COPIES; c++) begin
      if (!(img_valid[c] === 1'b1 && img_ready[c] !== 1'b1)) begin
        if (!image_active[c] && image_jobs[c].size() > 0 && !image_hold[c]) begin
          image_current[c] = image_jobs[c].pop_front();
          image_active[c] = 1'b1;
          image_index[c] = 0;
          image_epoch[c] = -1;
        end
        if (image_active[c] && !random_percent(RNG_IMAGE + c, image_gap_percent)) begin
          logic [69:0] beat;
          beat = beat_memory[image_current[c].image * IMAGE_BEATS + image_index[c]];
          img_valid[c] <= 1'b1;
          img_ctrl[c]  <= {beat[69], image_current[c].number, beat[66:64]};
          img_data[c]  <= beat[63:0];
        end else begin
          img_valid[c] <= 1'b0;
          img_ctrl[c]  <= 6'(random_word(RNG_DATA));
          img_data[c]  <= {random_word(RNG_DATA), random_word(RNG_DATA)};
        end
      end
    end

    // coordinate source at the west
    if (!(west_valid === 1'b1 && coord_ready[0] !== 1'b1)) begin
      if (source_beats.size() > 0 && !random_percent(RNG_COORD, coord_gap_percent)) begin
        west_valid <= 1'b1;
        west_data  <= source_beats[0].data;
      end else begin
        west_valid <= 1'b0;
        west_data  <= {random_word(RNG_DATA), random_word(RNG_DATA)};
      end
    end

    // ready drivers
    east_ready <= (east_mode == READY_RANDOM) ? random_percent(RNG_EAST, east_percent) : 1'b1;
    for (int c = 0; c < COPIES; c++) begin
      res_ready[c] <= (result_mode == READY_RANDOM) ? random_percent(RNG_RESULT + c, result_percent) : 1'b1;
    end
  end

  // RING NODE MODELS
  logic        model_control [0:COPIES-1];
  logic [8:0]  model_override_x [0:COPIES-1];
  logic [8:0]  model_override_y [0:COPIES-1];
  logic [31:0] model_scratch [0:COPIES-1];
  logic [31:0] model_scratch_other [0:COPIES-1];   // a write that may have been executed
  bit          model_scratch_known [0:COPIES-1];
  bit          model_config_known [0:COPIES-1];

  task automatic model_reset(input int k);
    model_control[k] = 1'b1;
    model_override_x[k] = 9'd0;
    model_override_y[k] = 9'd0;
    model_scratch[k] = SCRATCH_RESET;
    model_scratch_other[k] = SCRATCH_RESET;
    model_scratch_known[k] = 1'b1;
    model_config_known[k] = 1'b1;
  endtask

  function automatic logic [31:0] register_value(input int k, input logic [6:0] address);
    case (address)
      ADDRESS_ID:       return IDENTIFICATION;
      ADDRESS_CONTROL:  return {31'd0, model_control[k]};
      ADDRESS_OVERRIDE: return {7'd0, model_override_y[k], 7'd0, model_override_x[k]};
      ADDRESS_SCRATCH:  return model_scratch[k];
      default:          return 32'd0;
    endcase
  endfunction

  function automatic bit register_known(input int k, input logic [6:0] address);
    case (address)
      ADDRESS_STATUS, ADDRESS_LAST_OFFSET: return 1'b0;
      ADDRESS_SCRATCH:                     return model_scratch_known[k];
      ADDRESS_CONTROL, ADDRESS_OVERRIDE:   return model_config_known[k];
      default:                             return 1'b1;
    endcase
  endfunction

  // PER NODE: RING RESET WINDOW AND ARMING
  // Counted as for the core. A node is armed for certain once it has seen
  // ring_w_valid low at the seventh edge that samples its pin high or later,
  // and it may be armed by a low at the sixth. A frame that starts before
  // the node is armed must never leave it.
  localparam int ARM_NONE    = 0;
  localparam int ARM_MAYBE   = 1;
  localparam int ARM_CERTAIN = 2;

  int       ring_low_run [0:COPIES-1];
  int       ring_high_run [0:COPIES-1];
  bit       ring_reset_acted [0:COPIES-1];
  bit       ring_forbid [0:COPIES-1];
  bit       ring_judging [0:COPIES-1];
  int       arm_level [0:COPIES-1];
  bit [2:0] influence [0:COPIES-1];   // bit j: reset acting j edges ago
  bit       ring_checking;

  // PER LINK: FRAMES
  localparam int FRAME_SLOTS = 16;

  bit          link_active [0:COPIES];
  int          link_count [0:COPIES];
  int          link_frame [0:COPIES];
  int          link_index [0:COPIES];
  int          incoming_id [0:COPIES];
  bit          history_valid [0:COPIES][0:2];
  int          history_frame [0:COPIES][0:2];
  int          history_index [0:COPIES][0:2];
  int          frame_id [0:COPIES][0:FRAME_SLOTS-1];
  int          frame_length [0:COPIES][0:FRAME_SLOTS-1];
  logic [63:0] frame_bytes [0:COPIES][0:FRAME_SLOTS-1];
  int          frame_fate [0:COPIES][0:FRAME_SLOTS-1];
  int          frame_out_count [0:COPIES][0:FRAME_SLOTS-1];
  logic [63:0] frame_out_bytes [0:COPIES][0:FRAME_SLOTS-1];
  bit          frame_unsure [0:COPIES][0:FRAME_SLOTS-1];
  bit          frame_live_tail [0:COPIES][0:FRAME_SLOTS-1];
  int          node_open_frame [0:COPIES-1];
  int          source_frame_id;

  // PER NODE: WHAT THE RUN SHOWED
  int node_frames_checked [0:COPIES-1];
  int node_short_targets [0:COPIES-1];   // frames of the wrong length that reached their node
  int node_never_tails [0:COPIES-1];     // frames seen live after a reset but begun before arming
  int node_maybe_frames [0:COPIES-1];
  int node_cut_frames [0:COPIES-1];
  int node_dropped_frames [0:COPIES-1];

  // RING REQUESTS IN FLIGHT
  localparam int RING_IDS = 1024;

  ring_frame_t ring_frames [$];
  ring_frame_t ring_frame;
  bit          ring_sending;
  int          ring_byte;
  int          ring_idle;
  bit          ring_enable;
  int          ring_next_id;
  int          ring_in_flight;
  bit          ring_done [0:RING_IDS-1];
  bit          ring_good [0:RING_IDS-1];
  bit          ring_started [0:RING_IDS-1];
  logic [31:0] ring_value [0:RING_IDS-1];

  task automatic ring_finished(input int id, input bit good, input logic [31:0] value);
    if (id < 0) return;
    if (ring_done[id % RING_IDS]) begin
      fail($sformatf("ring frame %0d ended twice", id));
      return;
    end
    ring_done[id % RING_IDS] = 1'b1;
    ring_good[id % RING_IDS] = good;
    ring_value[id % RING_IDS] = value;
    ring_in_flight = ring_in_flight - 1;
  endtask

  task automatic apply_write(input int k, input logic [6:0] address, input logic [31:0] value);
    case (address)
      ADDRESS_CONTROL: model_control[k] = value[0];
      ADDRESS_OVERRIDE: begin
        model_override_x[k] = value[8:0];
        model_override_y[k] = value[24:16];
      end
      ADDRESS_SCRATCH: begin
        model_scratch[k] = value;
        model_scratch_known[k] = 1'b1;
      end
      default: ;
    endcase
    if ((address == ADDRESS_CONTROL || address == ADDRESS_OVERRIDE) && !core_config_changing[k]) begin
      fail($sformatf("bench: configuration of copy %0d written while its images run", k));
    end
  endtask

  // Node k has seen the whole of one frame at its west, and the bytes that
  // it gave at its east are judged.
  task automatic node_frame_end(input int k, input int slot);
    int          length, forwarded, id;
    logic [63:0] bytes_in, bytes_out;
    logic [7:0]  hop, command;
    logic [31:0] value;
    bit          target, unsure;

    length = frame_length[k][slot];
    forwarded = frame_out_count[k][slot];
    id = frame_id[k][slot];
    bytes_in = frame_bytes[k][slot];
    bytes_out = frame_out_bytes[k][slot];
    hop = bytes_in[7:0];
    command = bytes_in[15:8];
    target = !hop[7] && hop[6:0] == 7'd0;
    unsure = frame_unsure[k][slot] || (|influence[k]);
    value = register_value(k, command[6:0]);
    node_frames_checked[k] = node_frames_checked[k] + 1;

    for (int j = 0; j < forwarded && j < 8; j++) begin
      logic [7:0] seen, wanted, other;
      bit compare;
      seen = bytes_out[8 * j +: 8];
      wanted = bytes_in[8 * j +: 8];
      other = wanted;
      compare = 1'b1;
      if (j == 0 && !hop[7]) wanted = target ? 8'h80 : {1'b0, hop[6:0] - 7'd1};
      if (target && !command[7] && j >= 2 && j <= 5) begin
        if (!register_known(k, command[6:0]) || unsure) begin
          compare = 1'b0;
        end else if (length == 6) begin
          wanted = value[8 * (j - 2) +: 8];
          other = wanted;
        end else begin
          other = value[8 * (j - 2) +: 8];
        end
      end
      if (compare && seen !== wanted && seen !== other) begin
        fail($sformatf("copy %0d: ring frame %0d byte %0d out %h, expected %h (frame in %h)", k, id, j, seen,
                       wanted, bytes_in));
      end
    end

    if (frame_fate[k][slot] == ARM_NONE && frame_live_tail[k][slot]) node_never_tails[k] = node_never_tails[k] + 1;
    if (frame_fate[k][slot] == ARM_MAYBE) node_maybe_frames[k] = node_maybe_frames[k] + 1;
    if (forwarded == 0) begin
      node_dropped_frames[k] = node_dropped_frames[k] + 1;
      ring_finished(id, 1'b0, 32'd0);
    end else if (forwarded < length) begin
      node_cut_frames[k] = node_cut_frames[k] + 1;
    end

    // execution, which only whole frames of six bytes get
    if (target && length != 6 && frame_fate[k][slot] != ARM_NONE) begin
      node_short_targets[k] = node_short_targets[k] + 1;
    end
    if (target && command[7] && length == 6 && frame_fate[k][slot] != ARM_NONE) begin
      if (frame_fate[k][slot] == ARM_CERTAIN && !unsure) begin
        apply_write(k, command[6:0], bytes_in[47:16]);
      end else if (command[6:0] == ADDRESS_SCRATCH) begin
        if (!model_scratch_known[k]) fail($sformatf("bench: two writes to the scratch of copy %0d may have been dropped", k));
        model_scratch_other[k] = bytes_in[47:16];
        model_scratch_known[k] = 1'b0;
      end else if (command[6:0] == ADDRESS_CONTROL || command[6:0] == ADDRESS_OVERRIDE) begin
        model_config_known[k] = 1'b0;
        fail($sformatf("bench: configuration write to copy %0d sent while its ring node may drop it", k));
      end
    end
  endtask

  // Node k's east output at this edge against its west input two edges ago.
  task automatic node_check(input int k);
    bit         in_valid, out_valid;
    int         n, slot, index;
    bit         recent_reset;
    logic [7:0] out_data;

    incoming_id[k + 1] = -1;
    in_valid = history_valid[k][2];
    n = history_frame[k][2];
    index = history_index[k][2];
    out_valid = ring_valid[k + 1] === 1'b1;
    out_data = ring_data[k + 1];
    recent_reset = |influence[k];
    if (!ring_checking) return;

    if ($isunknown(ring_valid[k + 1])) fail($sformatf("copy %0d: ring_e_valid unknown", k));
    if (ring_forbid[k] && ring_valid[k + 1] !== 1'b0) begin
      fail($sformatf("copy %0d: ring_e_valid is not low while its ring node is in reset", k));
    end
    if (!in_valid) begin
      if (out_valid) fail($sformatf("copy %0d: ring_e_valid high with no byte at its west two cycles before", k));
      if (node_open_frame[k] >= 0) begin
        node_frame_end(k, node_open_frame[k]);
        node_open_frame[k] = -1;
      end
      return;
    end

    slot = n % FRAME_SLOTS;
    node_open_frame[k] = slot;
    if (recent_reset) frame_unsure[k][slot] = 1'b1;
    if (out_valid) begin
      if (frame_fate[k][slot] == ARM_NONE) begin
        fail($sformatf("copy %0d forwards byte %0d of ring frame %0d, which began before its node had seen a gap after reset",
                       k, index, frame_id[k][slot]));
      end else if (frame_out_count[k][slot] != index) begin
        fail($sformatf("copy %0d forwards byte %0d of ring frame %0d after forwarding only %0d bytes of it", k, index,
                       frame_id[k][slot], frame_out_count[k][slot]));
      end else begin
        if (index < 8) frame_out_bytes[k][slot][8 * index +: 8] = out_data;
        if (index == 0) incoming_id[k + 1] = frame_id[k][slot];
        frame_out_count[k][slot] = frame_out_count[k][slot] + 1;
      end
    end else if (frame_fate[k][slot] == ARM_CERTAIN && !recent_reset && frame_out_count[k][slot] == index) begin
      fail($sformatf("copy %0d drops byte %0d of ring frame %0d", k, index, frame_id[k][slot]));
    end
  endtask

  // Follows the frames on link k at this edge.
  task automatic link_track(input int k);
    bit         valid;
    logic [7:0] data;
    int         slot;

    valid = ring_valid[k] === 1'b1;
    data = ring_data[k];
    for (int j = 2; j > 0; j--) begin
      history_valid[k][j] = history_valid[k][j - 1];
      history_frame[k][j] = history_frame[k][j - 1];
      history_index[k][j] = history_index[k][j - 1];
    end
    history_valid[k][0] = valid;

    if (valid) begin
      if (!link_active[k]) begin
        link_frame[k] = link_count[k];
        link_count[k] = link_count[k] + 1;
        link_index[k] = 0;
        link_active[k] = 1'b1;
        slot = link_frame[k] % FRAME_SLOTS;
        frame_id[k][slot] = (k == 0) ? source_frame_id : incoming_id[k];
        frame_length[k][slot] = 0;
        frame_bytes[k][slot] = '0;
        frame_out_count[k][slot] = 0;
        frame_out_bytes[k][slot] = '0;
        frame_unsure[k][slot] = 1'b0;
        frame_live_tail[k][slot] = 1'b0;
        frame_fate[k][slot] = (k < COPIES) ? arm_level[k] : ARM_CERTAIN;
        if (ring_checking && k > 0 && frame_id[k][slot] < 0) begin
          fail($sformatf("ring frame at the west of copy %0d that no node forwarded from its start", k));
        end
      end
      slot = link_frame[k] % FRAME_SLOTS;
      if (link_index[k] < 8) frame_bytes[k][slot][8 * link_index[k] +: 8] = data;
      frame_length[k][slot] = frame_length[k][slot] + 1;
      if (k < COPIES && frame_fate[k][slot] == ARM_NONE && ring_low_run[k] == 0 && ring_high_run[k] >= 6) begin
        frame_live_tail[k][slot] = 1'b1;
      end
      history_frame[k][0] = link_frame[k];
      history_index[k][0] = link_index[k];
      link_index[k] = link_index[k] + 1;
    end else begin
      if (link_active[k] && k == COPIES) begin
        slot = link_frame[k] % FRAME_SLOTS;
        ring_finished(frame_id[k][slot], frame_length[k][slot] == 6, frame_bytes[k][slot][47:16]);
      end
      link_active[k] = 1'b0;
    end

    // arming, after this edge's frame start has been judged
    if (k < COPIES && !valid && ring_low_run[k] == 0) begin
      if (!ring_reset_acted[k] || ring_high_run[k] >= 7) begin
        arm_level[k] = ARM_CERTAIN;
      end else if (ring_high_run[k] == 6 && arm_level[k] == ARM_NONE) begin
        arm_level[k] = ARM_MAYBE;
      end
    end
  endtask

  // RING CLOCK PROCESS
  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;

    for (int k = 0; k < COPIES; k++) begin
      if (ring_rst_n[k] === 1'b0) begin
        ring_low_run[k] = ring_low_run[k] + 1;
        ring_high_run[k] = 0;
        if (ring_low_run[k] == 5) begin
          ring_reset_acted[k] = 1'b1;
          model_reset(k);
        end
      end else begin
        if (ring_low_run[k] > 0) ring_reset_acted[k] = (ring_low_run[k] >= 5);
        ring_low_run[k] = 0;
        if (ring_high_run[k] < 1000000) ring_high_run[k] = ring_high_run[k] + 1;
      end
      ring_forbid[k] = (ring_low_run[k] >= 5)
                    || (ring_reset_acted[k] && ring_high_run[k] >= 1 && ring_high_run[k] <= 6);
      if (ring_reset_acted[k] && ring_high_run[k] == 7) ring_judging[k] = 1'b1;
      if (ring_low_run[k] >= 5) begin
        arm_level[k] = ARM_NONE;
      end else if (ring_low_run[k] > 0 && arm_level[k] == ARM_CERTAIN) begin
        arm_level[k] = ARM_MAYBE;
      end
      influence[k] = {influence[k][1:0], ring_low_run[k] > 0 || ring_forbid[k]};
    end

    // links and nodes, west to east
    for (int k = 0; k <= COPIES; k++) begin
      if (k > 0) node_check(k - 1);
      link_track(k);
    end

    // ring controller at the west
    if (ring_sending) begin
      ring_west_valid <= 1'b1;
      ring_west_data  <= ring_frame.bytes[8 * ring_byte +: 8];
      ring_byte = ring_byte + 1;
      if (ring_byte >= int'(ring_frame.length)) ring_sending = 1'b0;
      ring_idle = 0;
    end else if (ring_enable && ring_frames.size() > 0 && ring_idle >= 1 && ring_idle >= int'(ring_frames[0].gap)) begin
      ring_frame = ring_frames.pop_front();
      ring_started[ring_frame.id % RING_IDS] = 1'b1;
      ring_in_flight = ring_in_flight + 1;
      source_frame_id = ring_frame.id;
      ring_west_valid <= 1'b1;
      ring_west_data  <= ring_frame.bytes[7:0];
      ring_byte = 1;
      ring_sending = (ring_frame.length > 1);
      ring_idle = 0;
    end else begin
      ring_west_valid <= 1'b0;
      ring_west_data  <= 8'(random_word(RNG_RING_DATA));
      ring_idle = ring_idle + 1;
    end
  end

  // RING REQUESTS
  function automatic ring_frame_t make_frame(input logic [7:0] hop, input logic [7:0] command,
                                             input logic [31:0] data, input int length, input int gap);
    ring_frame_t frame;
    frame = '0;
    frame.id = ring_next_id;
    ring_next_id = ring_next_id + 1;
    frame.length = length;
    frame.gap = gap;
    frame.bytes = {16'(random_word(RNG_RING)), data, command, hop};
    return frame;
  endfunction

  task automatic ring_send(input ring_frame_t frame);
    ring_done[frame.id % RING_IDS] = 1'b0;
    ring_good[frame.id % RING_IDS] = 1'b0;
    ring_started[frame.id % RING_IDS] = 1'b0;
    ring_frames.push_back(frame);
  endtask

  task automatic ring_wait(input int id);
    int waited;
    waited = 0;
    while (!ring_done[id % RING_IDS]) begin
      @(negedge ring_clk);
      waited = waited + 1;
      if (waited > 400) begin
        fail($sformatf("ring frame %0d never came out of the last copy nor ended in a node", id));
        return;
      end
    end
  endtask

  task automatic wait_ring_idle();
    int waited;
    waited = 0;
    while (ring_frames.size() > 0 || ring_sending || ring_in_flight > 0) begin
      @(negedge ring_clk);
      waited = waited + 1;
      if (waited > 2000) begin
        fail($sformatf("ring traffic stuck: %0d frames queued, %0d in flight", ring_frames.size(), ring_in_flight));
        return;
      end
    end
  endtask

  // The node at hop count k is copy k.
  task automatic register_read(input int k, input logic [6:0] address, output logic [31:0] value);
    ring_frame_t frame;
    frame = make_frame(8'(k), {1'b0, address}, random_word(RNG_RING), 6, 1);
    ring_send(frame);
    ring_wait(frame.id);
    value = ring_value[frame.id % RING_IDS];
    if (!ring_good[frame.id % RING_IDS]) begin
      fail($sformatf("copy %0d: read of register %h came back incomplete", k, address));
    end
  endtask

  task automatic register_write(input int k, input logic [6:0] address, input logic [31:0] value);
    ring_frame_t frame;
    frame = make_frame(8'(k), {1'b1, address}, value, 6, 1);
    ring_send(frame);
    ring_wait(frame.id);
    if (!ring_good[frame.id % RING_IDS]) begin
      fail($sformatf("copy %0d: write of register %h came back incomplete", k, address));
    end
  endtask

  task automatic register_check(input int k, input logic [6:0] address, input logic [31:0] expected,
                                input string where);
    logic [31:0] value;
    register_read(k, address, value);
    if (value !== expected) begin
      fail($sformatf("%s: copy %0d register %h reads %h, expected %h", where, k, address, value, expected));
    end
  endtask

  // A write that the node may or may not have executed leaves either value.
  task automatic register_check_model(input int k, input logic [6:0] address, input string where);
    logic [31:0] value;
    if (address == ADDRESS_SCRATCH && !model_scratch_known[k]) begin
      register_read(k, address, value);
      if (value !== model_scratch[k] && value !== model_scratch_other[k]) begin
        fail($sformatf("%s: copy %0d scratch reads %h, expected %h or %h", where, k, value, model_scratch[k],
                       model_scratch_other[k]));
      end
      model_scratch[k] = value;
      model_scratch_known[k] = 1'b1;
      return;
    end
    if (!register_known(k, address)) begin
      fail($sformatf("%s: bench does not know copy %0d register %h", where, k, address));
      return;
    end
    register_check(k, address, register_value(k, address), where);
  endtask

  // WAITING
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ns(input real ns);
    wait_cycles(cycles_for_ns(ns));
  endtask

  function automatic bit chain_idle();
    if (source_beats.size() != 0) return 1'b0;
    for (int c = 0; c < COPIES; c++) begin
      if (image_jobs[c].size() != 0 || image_active[c] || expected_results[c].size() != 0
          || pass_through[c].size() != 0 || deferred[c].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_idle(input string where, input int limit);
    int waited;
    waited = 0;
    while (!chain_idle()) begin
      wait_cycles(1);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("%s: traffic stuck, %0d beats at the west", where, source_beats.size()));
        for (int c = 0; c < COPIES; c++) begin
          $display("  copy %0d: %0d jobs queued, image active %0d at beat %0d, %0d beats deferred, %0d results and %0d east beats outstanding",
                   c, image_jobs[c].size(), image_active[c], image_index[c], deferred[c].size(),
                   expected_results[c].size(), pass_through[c].size());
        end
        return;
      end
    end
  endtask

  // TRAFFIC
  // In one slot, copy c loads scene image scene_first + (shift + c) mod
  // scene_count, and the chain carries the clusters from base on.
  task automatic queue_slot(input int scene_first, input int scene_count, input int shift, input int base,
                            input int clusters, output int tag);
    int beats, sequence_number;
    logic [1:0] number;
    tag = next_tag;
    next_tag = next_tag + 1;
    if (tag >= MAX_TAGS) begin
      fail("bench: slot table full");
      tag = MAX_TAGS - 1;
    end
    number = 2'(next_number);
    tag_number[tag] = next_number;
    next_number = (next_number + 1) % 4;
    for (int c = 0; c < COPIES; c++) begin
      image_job_t job;
      job = '0;
      job.tag = tag;
      job.image = scene_first + (shift + c) % scene_count;
      job.number = number;
      tag_image[c][tag] = job.image;
      tag_started[c][tag] = 1'b0;
      tag_loaded[c][tag] = 1'b0;
      tag_epoch[c][tag] = -1;
      tag_early[c][tag] = 0;
      tag_west_count[c][tag] = 0;
      tag_intensities[c][tag] = 0;
      image_jobs[c].push_back(job);
    end

    beats = (clusters + 1) / 2;
    if (beats == 0) beats = 1;
    sequence_number = 0;
    for (int s = 0; s < beats; s++) begin
      chain_beat_t beat;
      logic [31:0] word0, word1;
      bit last, valid0, valid1;
      int c0;
      last = (s == beats - 1);
      c0 = base + 2 * s;
      valid0 = 2 * s < clusters;
      valid1 = 2 * s + 1 < clusters;
      word0 = coordinate_word(valid0 ? cluster_x[c0] : 0, valid0 ? cluster_y[c0] : 0, number, last, valid0,
                              6'(sequence_number));
      word1 = coordinate_word(valid1 ? cluster_x[c0 + 1] : 0, valid1 ? cluster_y[c0 + 1] : 0, number, last, valid1,
                              6'(sequence_number >> 6));
      beat.data = {word1, word0};
      beat.tag = tag;
      beat.serial = next_serial;
      next_serial = next_serial + 1;
      source_beats.push_back(beat);
      sequence_number = sequence_number + 1;
    end
  endtask

  // Random clusters, drawn once into a pool and taken from a random place.
  localparam int RANDOM_POOL = 8192;
  int random_pool_base;
  int scene_first;
  int scene_count;

  task automatic queue_random_slot(input int clusters, output int tag);
    int base;
    if (random_pool_base < 0) begin
      random_pool_base = cluster_total;
      for (int i = 0; i < RANDOM_POOL; i++) begin
        cluster_x[cluster_total] = random_below(RNG_TEST, COORD_MAX + 1);
        cluster_y[cluster_total] = random_below(RNG_TEST, COORD_MAX + 1);
        cluster_total = cluster_total + 1;
      end
    end
    base = random_pool_base + random_below(RNG_TEST, RANDOM_POOL - clusters + 1);
    queue_slot(scene_first, scene_count, random_below(RNG_TEST, scene_count), base, clusters, tag);
  endtask

  bit feeding;
  bit feeder_running;

  task automatic feed_slots(input int clusters);
    int tag;
    feeder_running = 1'b1;
    while (feeding) begin
      if (image_jobs[0].size() < 2) queue_random_slot(clusters, tag);
      wait_cycles(40);
    end
    feeder_running = 1'b0;
  endtask

  // CONFIGURATION
  // A copy's image bus is held at an image boundary while its configuration
  // changes, so that every image runs with one known set.
  task automatic hold_images(input int c);
    image_hold[c] = 1'b1;
    while (image_active[c] && image_index[c] == 0) wait_cycles(1);
  endtask

  task automatic configure(input int c, input logic control, input logic [8:0] override_x,
                           input logic [8:0] override_y);
    hold_images(c);
    core_config_changing[c] = 1'b1;
    register_write(c, ADDRESS_OVERRIDE, {7'd0, override_y, 7'd0, override_x});
    register_write(c, ADDRESS_CONTROL, {31'd0, control});
    config_settle(c);
  endtask

  task automatic config_settle(input int c);
    wait_ns(1500.0);
    if (!model_config_known[c]) fail($sformatf("bench: configuration of copy %0d is not known", c));
    core_control[c] = model_control[c];
    core_override_x[c] = model_override_x[c];
    core_override_y[c] = model_override_y[c];
    core_config_changing[c] = 1'b0;
    image_hold[c] = 1'b0;
  endtask

  // STATUS
  // Every bit of STATUS is compared with the copy's model, then LAST_OFFSET.
  task automatic check_status(input int c, input string where);
    logic [31:0] value, expected;
    expected = {16'd0, 8'(images_done[c]), 3'd0, 1'b1, status_bus_error[c], status_skipped[c],
                status_incomplete[c], status_truncated[c]};
    register_read(c, ADDRESS_STATUS, value);
    if (value !== expected) begin
      fail($sformatf("%s: copy %0d STATUS %h, expected %h", where, c, value, expected));
    end
    register_read(c, ADDRESS_LAST_OFFSET, value);
    if (value !== last_offset_expected[c]) begin
      fail($sformatf("%s: copy %0d LAST_OFFSET %h, expected %h", where, c, value, last_offset_expected[c]));
    end
  endtask

  task automatic check_all_status(input string where);
    wait_ns(1200.0);
    for (int c = 0; c < COPIES; c++) check_status(c, where);
  endtask

  function automatic bit status_clean(input int c);
    return !status_truncated[c] && !status_incomplete[c] && !status_skipped[c] && !status_bus_error[c];
  endfunction

  // Every beat offered at the west has left at the east or was lost in a
  // copy's core reset.
  task automatic check_chain_accounting(input string where);
    int lost;
    lost = 0;
    for (int c = 0; c < COPIES; c++) lost = lost + lost_beats[c];
    if (sink_count + lost != next_serial) begin
      fail($sformatf("%s: %0d beats offered, %0d left at the east and %0d were lost in resets", where,
                     next_serial, sink_count, lost));
    end
  endtask

  // RESETS
  task automatic core_reset_pulse(input int c, input real length_ns);
    @(negedge clk);
    rst_n[c] = 1'b0;
    wait_ns(length_ns);
    @(negedge clk);
    rst_n[c] = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int k, input int ring_cycles);
    @(negedge ring_clk);
    ring_rst_n[k] = 1'b0;
    repeat (ring_cycles) @(negedge ring_clk);
    ring_rst_n[k] = 1'b1;
  endtask

  // Every copy's resets from the start, then the configuration reaches
  // every core.
  task automatic start_run();
    rst_n = '0;
    ring_rst_n = '0;
    #200.0;
    @(negedge ring_clk);
    ring_rst_n = '1;
    @(negedge clk);
    rst_n = '1;
    wait_ns(1500.0);
    for (int c = 0; c < COPIES; c++) begin
      if (!core_judging[c] || !ring_judging[c]) fail($sformatf("bench: resets of copy %0d did not take effect", c));
    end
    ring_checking = 1'b1;
  endtask

  // FIGURES
  function automatic int image_period(input int c, input int first_end, input int last_end);
    return (image_end_cycles[c][last_end] - image_end_cycles[c][first_end] + (last_end - first_end) - 1)
           / (last_end - first_end);
  endfunction

  // TEST: NORMAL
  // The model's four workload images twice over at full rate, each copy a
  // different image of every slot, then random stalls on every stream, then
  // the ring addressed by position.
  task automatic test_normal();
    int tag, worst, period;
    logic [31:0] values [0:COPIES-1];
    watchdog_ns = 150000.0;
    start_run();

    // every node after reset
    for (int c = 0; c < COPIES; c++) begin
      register_check(c, ADDRESS_ID, IDENTIFICATION, "after reset");
      register_check(c, ADDRESS_CONTROL, 32'h0000_0001, "after reset");
      register_check(c, ADDRESS_OVERRIDE, 32'h0000_0000, "after reset");
      register_check(c, ADDRESS_SCRATCH, SCRATCH_RESET, "after reset");
      register_check(c, ADDRESS_STATUS, 32'h0000_0010, "after reset");
      register_check(c, ADDRESS_LAST_OFFSET, 32'h0000_0000, "after reset");
    end

    // full rate
    for (int i = 0; i < 2 * scene_count; i++) begin
      queue_slot(scene_first, scene_count, i, image_cluster_base[scene_first + i % scene_count],
                 image_cluster_count[scene_first + i % scene_count], tag);
    end
    wait_idle("full rate", 40000);
    worst = 0;
    for (int c = 0; c < COPIES; c++) begin
      if (image_end_cycles[c].size() != 2 * scene_count) begin
        fail($sformatf("full rate: copy %0d ended %0d of %0d images", c, image_end_cycles[c].size(), 2 * scene_count));
        continue;
      end
      period = image_period(c, 2, 2 * scene_count - 1);
      $display("copy %0d: image period %0d cycles, %0d intensities", c, period, intensities_checked[c]);
      if (period > worst) worst = period;
      if (intensities_checked[c] != 2 * 2048 * scene_count) begin
        fail($sformatf("full rate: copy %0d checked %0d intensities", c, intensities_checked[c]));
      end
    end
    $display("FIGURE array_image_cycles %0d", worst);
    check_all_status("full rate");

    // random stalls on every stream
    image_gap_percent = 30;
    coord_gap_percent = 30;
    result_mode = READY_RANDOM;
    result_percent = 50;
    east_mode = READY_RANDOM;
    east_percent = 60;
    for (int i = 0; i < 4; i++) queue_random_slot(512, tag);
    wait_idle("random stalls", 40000);
    image_gap_percent = 0;
    coord_gap_percent = 0;
    result_mode = READY_ALWAYS;
    east_mode = READY_ALWAYS;
    check_all_status("random stalls");

    // writes reach only the node they address
    for (int c = 0; c < COPIES; c++) begin
      values[c] = random_word(RNG_RING);
      register_write(c, ADDRESS_SCRATCH, values[c]);
    end
    for (int c = 0; c < COPIES; c++) register_check(c, ADDRESS_SCRATCH, values[c], "scratch by position");

    // done frames, frames beyond the last copy and frames of the wrong
    // length pass every node and change nothing
    ring_send(make_frame(8'h80, {1'b1, ADDRESS_SCRATCH}, random_word(RNG_RING), 6, 1));
    ring_send(make_frame(8'h04, {1'b1, ADDRESS_SCRATCH}, random_word(RNG_RING), 6, 1));
    ring_send(make_frame(8'h7F, {1'b1, ADDRESS_CONTROL}, 32'd0, 6, 1));
    ring_send(make_frame(8'h05, {1'b0, ADDRESS_ID}, random_word(RNG_RING), 6, 1));
    for (int c = 0; c < COPIES; c++) begin
      for (int length = 1; length <= 8; length++) begin
        if (length == 6) continue;
        ring_send(make_frame(8'(c), {1'b1, ADDRESS_SCRATCH}, random_word(RNG_RING), length, 1));
        ring_send(make_frame(8'(c), {1'b0, ADDRESS_SCRATCH}, random_word(RNG_RING), length, 1));
      end
    end
    wait_ring_idle();
    for (int c = 0; c < COPIES; c++) register_check(c, ADDRESS_SCRATCH, values[c], "after frames that pass");

    // registration off in one copy only
    configure(2, 1'b0, 9'h03A, 9'h1C5);
    for (int i = 0; i < 2; i++) queue_random_slot(256, tag);
    wait_idle("override in copy 2", 20000);
    configure(2, 1'b1, 9'h000, 9'h000);
    queue_random_slot(256, tag);
    wait_idle("registration back on", 20000);
    check_all_status("normal end");
    check_chain_accounting("normal end");
  endtask

  // TEST: CORE RESET
  // The second copy's core is reset first while it samples one image and
  // loads the next, then while it waits for an image with its skid buffer
  // full.
  task automatic test_core_reset();
    int tag, target, beats_before, skipped_before, sampled_before;
    watchdog_ns = 200000.0;
    start_run();

    // reset in mid-image, with the next image loading
    for (int i = 0; i < 6; i++) queue_random_slot(1024, tag);
    target = 2;
    beats_before = 20 + random_below(RNG_TEST, 400);
    while (tag_west_count[1][target] < beats_before) wait_cycles(1);
    $display("core reset of copy 1: slot %0d has %0d beats in, bus of copy 1 at slot %0d beat %0d", target,
             tag_west_count[1][target], image_current[1].tag, image_index[1]);
    core_reset_pulse(1, 100.0 + random_below(RNG_TEST, 100));
    sampled_before = tag_intensities[1][target];
    wait_idle("core reset in mid-image", 60000);
    $display("copy 1: %0d beats lost, %0d images and %0d beats skipped, first image after reset is slot %0d",
             lost_beats[1], skipped_images[1], skipped_beats[1], first_tag[1]);
    for (int c = 0; c < COPIES; c++) begin
      $display("copy %0d: slot %0d gave %0d intensities, STATUS model t%0d i%0d s%0d b%0d", c, target,
               tag_intensities[c][target], status_truncated[c], status_incomplete[c], status_skipped[c],
               status_bus_error[c]);
    end
    if (lost_beats[1] == 0) fail("core reset in mid-image: copy 1 lost no beat, so nothing east of it can show a gap");
    if (first_tag[1] <= target || skipped_images[1] < 1 || !status_skipped[1]) begin
      fail("core reset in mid-image: copy 1 did not skip to a later whole image");
    end
    if (tag_intensities[1][target] != sampled_before) fail("core reset in mid-image: copy 1 sampled the reset image after its reset");
    for (int c = 2; c < COPIES; c++) begin
      if (!status_incomplete[c] || tag_intensities[c][target] >= 1024) begin
        fail($sformatf("core reset in mid-image: copy %0d is not expected to flag the gap", c));
      end
    end
    if (!status_clean(0) || tag_intensities[0][target] != 1024) fail("core reset in mid-image: copy 0 is not clean");
    check_all_status("core reset in mid-image");
    check_chain_accounting("core reset in mid-image");

    // idle resets clear the flags of the copies east of the first
    for (int c = 1; c < COPIES; c++) begin
      core_reset_pulse(c, 100.0);
      wait_ns(1500.0);
    end
    check_all_status("idle core resets");

    // reset while waiting for an image with the skid buffer full
    hold_images(1);
    beats_before = lost_beats[1];
    skipped_before = skipped_beats[1];
    for (int i = 0; i < 3; i++) queue_random_slot(512, tag);
    target = tag - 2;
    while (tag_west_count[1][target] < 2) wait_cycles(1);
    wait_cycles(500);
    $display("core reset of copy 1: slot %0d has %0d beats in while its image waits on the bus", target,
             tag_west_count[1][target]);
    core_reset_pulse(1, 150.0);
    image_hold[1] = 1'b0;
    wait_idle("core reset with the skid buffer full", 60000);
    $display("copy 1: %0d beats lost, first image after reset is slot %0d", lost_beats[1] - beats_before,
             first_tag[1]);
    if (lost_beats[1] - beats_before < 1 || lost_beats[1] - beats_before > 2) begin
      fail("skid buffer full: copy 1 did not lose the one or two beats that it held");
    end
    if (first_tag[1] != target || skipped_beats[1] != skipped_before) begin
      fail("skid buffer full: copy 1 did not sample the waiting image after its reset");
    end
    for (int c = 1; c < COPIES; c++) begin
      if (!status_incomplete[c]) fail($sformatf("skid buffer full: copy %0d is not expected to flag the gap", c));
    end
    check_all_status("core reset with the skid buffer full");
    check_chain_accounting("core reset with the skid buffer full");
  endtask

  // TEST: RING RESET
  // The second copy's ring node is reset while frames pass it, first
  // entering reset and then leaving it in mid-frame, with images running.
  task automatic test_ring_reset();
    int tag;
    ring_frame_t frame;
    logic [31:0] value;
    watchdog_ns = 200000.0;
    start_run();
    feeding = 1'b1;
    fork
      feed_slots(256);
    join_none

    // reset entering in mid-frame cuts a write to copy 3
    for (int position = 0; position < 7; position++) begin
      frame = make_frame(8'd3, {1'b1, ADDRESS_SCRATCH}, random_word(RNG_RING), 6, 1);
      ring_send(frame);
      while (!ring_started[frame.id % RING_IDS]) @(negedge ring_clk);
      repeat (position) @(negedge ring_clk);
      ring_reset_pulse(1, 10);
      wait_ring_idle();
      wait_ns(300.0);
      for (int c = 0; c < COPIES; c++) register_check_model(c, ADDRESS_SCRATCH, $sformatf("reset at byte %0d", position));
    end
    $display("copy 1 cut %0d frames, copy 3 saw %0d frames of the wrong length addressed to it", node_cut_frames[1],
             node_short_targets[3]);
    if (node_short_targets[3] == 0) fail("ring reset: no cut frame reached copy 3");

    // a cut CONTROL write must leave copy 2 with registration on
    configure(2, 1'b1, 9'h0C3, 9'h13D);
    hold_images(2);
    core_config_changing[2] = 1'b1;
    frame = make_frame(8'd2, {1'b1, ADDRESS_CONTROL}, 32'd0, 6, 1);
    ring_send(frame);
    while (!ring_started[frame.id % RING_IDS]) @(negedge ring_clk);
    repeat (1) @(negedge ring_clk);
    ring_reset_pulse(1, 10);
    wait_ring_idle();
    wait_ns(300.0);
    config_settle(2);
    register_check(2, ADDRESS_CONTROL, 32'h1, "cut CONTROL write");
    if (!core_control[2] || node_short_targets[2] != 1) fail("ring reset: the CONTROL write did not reach copy 2 cut");
    for (int i = 0; i < 2; i++) queue_random_slot(256, tag);

    // reset leaving in mid-frame: writes to copies 1 and 3, then a read of
    // copy 3, from before the release to well after it
    for (int offset = -6; offset <= 8; offset++) begin
      int ids [0:2];
      ring_enable = 1'b0;
      @(negedge ring_clk);
      ring_rst_n[1] = 1'b0;
      repeat (12) @(negedge ring_clk);
      frame = make_frame(8'd1, {1'b1, ADDRESS_SCRATCH}, 32'hA5A5_0000 | offset[15:0], 6, 1);
      ids[0] = frame.id;
      ring_send(frame);
      frame = make_frame(8'd3, {1'b1, ADDRESS_SCRATCH}, 32'h5A5A_0000 | offset[15:0], 6, 1);
      ids[1] = frame.id;
      ring_send(frame);
      frame = make_frame(8'd3, {1'b0, ADDRESS_SCRATCH}, random_word(RNG_RING), 6, 1);
      ids[2] = frame.id;
      ring_send(frame);
      if (offset < 0) begin
        ring_enable = 1'b1;
        repeat (-offset) @(negedge ring_clk);
        ring_rst_n[1] = 1'b1;
      end else begin
        ring_rst_n[1] = 1'b1;
        repeat (offset) @(negedge ring_clk);
        ring_enable = 1'b1;
      end
      for (int i = 0; i < 3; i++) ring_wait(ids[i]);
      wait_ring_idle();
      for (int c = 0; c < COPIES; c++) begin
        register_check_model(c, ADDRESS_SCRATCH, $sformatf("release %0d ring cycles before the frames", -offset));
      end
    end
    $display("copy 1: %0d frames seen live but begun before arming, %0d frames that may or may not pass",
             node_never_tails[1], node_maybe_frames[1]);
    if (node_never_tails[1] == 0) fail("ring reset: no frame was live at copy 1 across the end of its port reset");

    // frames of the wrong length to every node
    for (int c = 0; c < COPIES; c++) begin
      for (int length = 1; length <= 8; length++) begin
        if (length == 6) continue;
        ring_send(make_frame(8'(c), {1'b1, ADDRESS_SCRATCH}, random_word(RNG_RING), length, 1));
      end
    end
    wait_ring_idle();
    for (int c = 0; c < COPIES; c++) register_check_model(c, ADDRESS_SCRATCH, "after frames of the wrong length");
    register_check(1, ADDRESS_CONTROL, 32'h1, "after ring resets");
    register_check(1, ADDRESS_OVERRIDE, 32'h0, "after ring resets");
    register_check(2, ADDRESS_OVERRIDE, 32'h013D_00C3, "after ring resets of copy 1");

    feeding = 1'b0;
    while (feeder_running) wait_cycles(10);
    wait_idle("ring resets", 30000);
    check_all_status("ring resets");
    check_chain_accounting("ring resets");
    for (int c = 0; c < COPIES; c++) begin
      $display("copy %0d: %0d ring frames judged, %0d cut, %0d dropped, %0d images", c, node_frames_checked[c],
               node_cut_frames[c], node_dropped_frames[c], images_done[c]);
    end
  endtask

  // MAIN
  initial begin
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    watchdog_ns = 200000.0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.88888;
    if (!$value$plusargs("test=%s", test_name)) test_name = "normal";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int i = 0; i < RNG_COUNT; i++) begin
      rng_state[i] = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B) ^ (32'(i + 1) * 32'hC2B2_AE35);
      if (rng_state[i] == 32'd0) rng_state[i] = 32'h1234_5678;
    end

    // idle ports
    rst_n = '1;
    ring_rst_n = '1;
    west_valid = 1'b0;
    west_data = '0;
    east_ready = 1'b1;
    ring_west_valid = 1'b0;
    ring_west_data = '0;
    for (int c = 0; c < COPIES; c++) begin
      img_valid[c] = 1'b0;
      img_ctrl[c] = '0;
      img_data[c] = '0;
      res_ready[c] = 1'b1;
    end

    // bench state
    image_count = 0;
    cluster_total = 0;
    random_pool_base = -1;
    next_tag = 0;
    next_number = 0;
    next_serial = 0;
    sink_count = 0;
    sink_last_serial = -1;
    coord_gap_percent = 0;
    image_gap_percent = 0;
    result_mode = READY_ALWAYS;
    result_percent = 100;
    east_mode = READY_ALWAYS;
    east_percent = 100;
    feeding = 1'b0;
    feeder_running = 1'b0;
    for (int t = 0; t < MAX_TAGS; t++) tag_number[t] = 0;
    for (int c = 0; c < COPIES; c++) begin
      image_active[c] = 1'b0;
      image_index[c] = 0;
      image_epoch[c] = -1;
      image_hold[c] = 1'b0;
      lost_beats[c] = 0;
      images_ended[c] = 0;
      intensities_checked[c] = 0;
      skipped_beats[c] = 0;
      core_control[c] = 1'b1;
      core_override_x[c] = 9'd0;
      core_override_y[c] = 9'd0;
      core_config_changing[c] = 1'b0;
      core_low_run[c] = 0;
      core_high_run[c] = 0;
      core_forbid[c] = 1'b0;
      core_judging[c] = 1'b0;
      open_number[c] = 2'd0;
      open_tag[c] = 0;
      open_sampled[c] = 1'b0;
      open_sequence[c] = 0;
      first_number[c] = 2'd0;
      for (int n = 0; n < 4; n++) number_tag[c][n] = 0;
      for (int t = 0; t < MAX_TAGS; t++) begin
        tag_image[c][t] = 0;
        tag_applied_x[c][t] = 0;
        tag_applied_y[c][t] = 0;
        tag_started[c][t] = 1'b0;
        tag_epoch[c][t] = -1;
        tag_loaded[c][t] = 1'b0;
        tag_loaded_cycle[c][t] = 0;
        tag_early[c][t] = 0;
        tag_west_count[c][t] = 0;
        tag_intensities[c][t] = 0;
      end
      core_reset_act(c);
      core_reset_acted[c] = 1'b0;
      core_resets[c] = 0;
      lost_beats[c] = 0;

      ring_low_run[c] = 0;
      ring_high_run[c] = 0;
      ring_reset_acted[c] = 1'b0;
      ring_forbid[c] = 1'b0;
      ring_judging[c] = 1'b0;
      arm_level[c] = ARM_NONE;
      influence[c] = '0;
      node_open_frame[c] = -1;
      node_frames_checked[c] = 0;
      node_short_targets[c] = 0;
      node_never_tails[c] = 0;
      node_maybe_frames[c] = 0;
      node_cut_frames[c] = 0;
      node_dropped_frames[c] = 0;
      model_reset(c);
    end
    for (int k = 0; k <= COPIES; k++) begin
      link_active[k] = 1'b0;
      link_count[k] = 0;
      link_frame[k] = 0;
      link_index[k] = 0;
      incoming_id[k] = -1;
      for (int j = 0; j < 3; j++) begin
        history_valid[k][j] = 1'b0;
        history_frame[k][j] = 0;
        history_index[k][j] = 0;
      end
    end
    ring_checking = 1'b0;
    source_frame_id = -1;
    ring_sending = 1'b0;
    ring_byte = 0;
    ring_idle = 0;
    ring_enable = 1'b1;
    ring_next_id = 0;
    ring_in_flight = 0;
    for (int i = 0; i < RING_IDS; i++) begin
      ring_done[i] = 1'b0;
      ring_good[i] = 1'b0;
      ring_started[i] = 1'b0;
      ring_value[i] = 32'd0;
    end

    $display("test %s seed %0d copies %0d clk %0.5f ns", test_name, seed, COPIES, clk_period_ns);
    load_scene("workload", scene_first, scene_count);
    if (scene_count == 0) begin
      finish_run();
    end
    case (test_name)
      "normal":     test_normal();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      default:      fail({"unknown test ", test_name});
    endcase

    // nothing may be left over
    wait_ring_idle();
    if (!chain_idle()) fail("end of test: traffic left over");
    for (int c = 0; c < COPIES; c++) begin
      $display("copy %0d: %0d images ended, %0d intensities checked, %0d beats lost in its resets", c,
               images_ended[c], intensities_checked[c], lost_beats[c]);
    end
    $display("east end: %0d of %0d beats out, %0d ring frames sent", sink_count, next_serial, ring_next_id);
    finish_run();
  end

endmodule
