module cie_coord_in_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        port_rst_n;
  logic        coord_w_valid;
  logic        coord_w_ready;
  logic [63:0] coord_w_data;
  logic        coord_e_valid;
  logic        coord_e_ready;
  logic [63:0] coord_e_data;
  logic        load_done;
  logic [1:0]  load_done_image;
  logic        image_start;
  logic [1:0]  image_start_image;
  logic        image_abandon;
  logic [1:0]  image_abandon_image;
  logic [1:0]  half_free;
  logic        offset_valid;
  logic [1:0]  offset_image;
  logic [8:0]  offset_x;
  logic [8:0]  offset_y;
  logic [1:0]  alloc_valid;
  logic [1:0]  alloc_sample;
  logic [1:0]  alloc_end;
  logic [3:0]  alloc_image;
  logic [21:0] alloc_x;
  logic [21:0] alloc_y;
  logic        window_ready;
  logic        half_release;
  logic [1:0]  half_release_image;
  logic        status_truncated;
  logic        status_incomplete;
  logic        status_skipped;

  cie_coord_in dut (.*);

  always #5 clk = ~clk;

  // SCOREBOARDS
  typedef struct {
    bit [63:0] data;
    int        serial;
  } beat_t;

  typedef struct {
    bit        sample;
    bit        end_mark;
    bit [1:0]  image;
    bit [10:0] x;
    bit [10:0] y;
    int        serial;
  } entry_t;

  beat_t  west_queue[$];
  beat_t  east_expected[$];
  entry_t entry_expected[$];
  int     west_edge[int];
  int     serial_next;
  int     cycle;
  int     errors;

  int     valid_percent;
  int     east_mode;       // 0 always ready, 1 toggling, 2 random
  int     window_percent;
  bit     east_forbidden;
  bit     west_holding;

  int     offset_table_x[4];
  int     offset_table_y[4];
  bit     model_loaded[2];
  bit [1:0] model_image[2];
  bit     model_offset[4];

  int     expected_truncated;
  int     expected_incomplete;
  int     expected_skipped;
  int     seen_truncated;
  int     seen_incomplete;
  int     seen_skipped;

  int     entry_latency_min;
  int     entry_latency_max;
  int     east_latency_min;
  int     east_latency_max;
  int     entries_seen;
  int     beats_seen;

  bit     loader_busy;
  int     plan_x[int];
  int     plan_y[int];

  // builder state
  bit       build_open;
  bit       build_open_sampled;
  bit [1:0] build_open_image;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic int clamp_coordinate(input int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 2047) begin
      return 2047;
    end
    return value;
  endfunction

  function automatic int random_coordinate();
    case ($urandom_range(0, 4))
      0: return $urandom_range(0, 40);
      1: return $urandom_range(2007, 2047);
      default: return $urandom_range(0, 2047);
    endcase
  endfunction

  function automatic int random_offset();
    case ($urandom_range(0, 4))
      0: return -255;
      1: return 255;
      default: return $urandom_range(0, 510) - 255;
    endcase
  endfunction

  function automatic bit [31:0] make_word(input int x, input int y, input bit [1:0] image,
                                          input bit end_mark, input bit valid, input bit [5:0] sequence_part);
    return {sequence_part, valid, end_mark, image, 11'(y), 11'(x)};
  endfunction

  // IMAGE BUILDER
  // Adds an image's beats to the west queue and its entries to the expected
  // list. The caller states whether this copy is to sample it.
  task automatic add_image(input bit [1:0] number, input int clusters, input bit sampled,
                           input bit truncated, input int gap_at, input int first_sequence,
                           input bit end_alone, input int ox, input int oy);
    int beats;
    int serial_first;
    int cluster;
    bit [11:0] sequence_number;
    entry_t entry;

    if (build_open && build_open_image != number) begin
      expected_truncated++;
      if (build_open_sampled) begin
        entry.sample   = 1'b0;
        entry.end_mark = 1'b1;
        entry.image    = build_open_image;
        entry.x        = 11'd0;
        entry.y        = 11'd0;
        entry.serial   = serial_next;
        entry_expected.push_back(entry);
      end
    end
    if (!sampled) begin
      expected_skipped++;
    end
    offset_table_x[number] = ox;
    offset_table_y[number] = oy;

    beats = (clusters + 1) / 2;
    if (beats == 0 || (end_alone && !truncated)) begin
      beats++;
    end
    cluster = 0;
    serial_first = serial_next;
    for (int index = 0; index < beats; index++) begin
      bit        valid0;
      bit        valid1;
      bit        end_mark;
      int        x0;
      int        y0;
      int        x1;
      int        y1;
      beat_t     beat;
      valid0   = cluster < clusters;
      valid1   = cluster + 1 < clusters;
      end_mark = index == beats - 1 && !truncated;
      x0 = random_coordinate();
      y0 = random_coordinate();
      x1 = random_coordinate();
      y1 = random_coordinate();
      sequence_number = 12'(first_sequence + index + (gap_at >= 0 && index >= gap_at ? 1 : 0));
      if (sampled && index == gap_at) begin
        expected_incomplete++;
      end
      beat.data   = {make_word(x1, y1, number, end_mark, valid1, sequence_number[11:6]),
                     make_word(x0, y0, number, end_mark, valid0, sequence_number[5:0])};
      beat.serial = serial_next;
      west_queue.push_back(beat);
      if (sampled) begin
        if (valid0) begin
          entry.sample   = 1'b1;
          entry.end_mark = end_mark && !valid1;
          entry.image    = number;
          entry.x        = 11'(clamp_coordinate(x0 + offset_table_x[number]));
          entry.y        = 11'(clamp_coordinate(y0 + offset_table_y[number]));
          entry.serial   = serial_next;
          entry_expected.push_back(entry);
        end
        if (valid1) begin
          entry.sample   = 1'b1;
          entry.end_mark = end_mark;
          entry.image    = number;
          entry.x        = 11'(clamp_coordinate(x1 + offset_table_x[number]));
          entry.y        = 11'(clamp_coordinate(y1 + offset_table_y[number]));
          entry.serial   = serial_next;
          entry_expected.push_back(entry);
        end
        if (!valid0 && end_mark) begin
          entry.sample   = 1'b0;
          entry.end_mark = 1'b1;
          entry.image    = number;
          entry.x        = 11'd0;
          entry.y        = 11'd0;
          entry.serial   = serial_next;
          entry_expected.push_back(entry);
        end
      end
      cluster += 2;
      serial_next++;
    end
    build_open         = truncated;
    build_open_sampled = sampled;
    build_open_image   = number;
  endtask

  // LOADER AND REGISTRATION STAND-IN
  // Pulses are driven on the falling edge and last one cycle.
  task automatic pulse_start(input bit [1:0] number);
    @(negedge clk);
    image_start       = 1'b1;
    image_start_image = number;
    @(negedge clk);
    image_start = 1'b0;
  endtask

  task automatic load_image(input bit [1:0] number, input int ox, input int oy);
    bit offset_first;
    pulse_start(number);
    offset_first = $urandom_range(0, 1) == 1;
    if (offset_first) begin
      repeat ($urandom_range(0, 20)) @(negedge clk);
      offset_valid = 1'b1;
      offset_image = number;
      offset_x     = 9'(ox);
      offset_y     = 9'(oy);
      @(negedge clk);
      offset_valid = 1'b0;
    end
    while (!half_free[number[0]]) begin
      @(negedge clk);
    end
    repeat ($urandom_range(1, 30)) @(negedge clk);
    load_done       = 1'b1;
    load_done_image = number;
    @(negedge clk);
    load_done = 1'b0;
    if (!offset_first) begin
      repeat ($urandom_range(0, 30)) @(negedge clk);
      offset_valid = 1'b1;
      offset_image = number;
      offset_x     = 9'(ox);
      offset_y     = 9'(oy);
      @(negedge clk);
      offset_valid = 1'b0;
    end
  endtask

  task automatic abandon_image(input bit [1:0] number, input int delay);
    pulse_start(number);
    repeat (delay) @(negedge clk);
    image_abandon       = 1'b1;
    image_abandon_image = number;
    @(negedge clk);
    image_abandon = 1'b0;
  endtask

  // WINDOW STAND-IN
  int       release_due[$];
  bit [1:0] release_image[$];

  always @(negedge clk) begin
    half_release = 1'b0;
    if (release_due.size() > 0 && release_due[0] <= cycle) begin
      half_release       = 1'b1;
      half_release_image = release_image[0];
      void'(release_due.pop_front());
      void'(release_image.pop_front());
    end
    window_ready = $urandom_range(0, 99) < window_percent;
    case (east_mode)
      0: coord_e_ready = 1'b1;
      1: coord_e_ready = cycle[0];
      default: coord_e_ready = $urandom_range(0, 9) < 6;
    endcase
    if (!west_holding && west_queue.size() > 0 && $urandom_range(0, 99) < valid_percent) begin
      west_holding = 1'b1;
    end
    coord_w_valid = west_holding;
    coord_w_data  = west_holding ? west_queue[0].data : 64'hdead_beef_dead_beef;
  end

  // MONITOR
  always @(posedge clk) begin
    cycle++;
    if (!port_rst_n) begin
      if (coord_w_ready && rst_n === 1'b0) begin
        fail("coord_w_ready high in reset");
      end
    end else begin
      check_west();
      check_east();
      check_window();
      check_table();
      seen_truncated  += status_truncated ? 1 : 0;
      seen_incomplete += status_incomplete ? 1 : 0;
      seen_skipped    += status_skipped ? 1 : 0;
    end
  end

  task automatic check_west();
    if (coord_w_valid && coord_w_ready) begin
      beat_t beat;
      beat = west_queue.pop_front();
      west_edge[beat.serial] = cycle;
      east_expected.push_back(beat);
      west_holding = 1'b0;
    end
  endtask

  task automatic check_east();
    if (coord_e_valid && east_forbidden) begin
      fail("a beat left east before the first whole image was known");
    end
    if (coord_e_valid && coord_e_ready) begin
      beat_t beat;
      if (east_expected.size() == 0) begin
        fail("east beat never taken at the west");
        return;
      end
      beat = east_expected.pop_front();
      beats_seen++;
      if (beat.data != coord_e_data) begin
        fail($sformatf("east beat %h expected %h", coord_e_data, beat.data));
      end
      if (cycle - west_edge[beat.serial] < east_latency_min) begin
        east_latency_min = cycle - west_edge[beat.serial];
      end
      if (cycle - west_edge[beat.serial] > east_latency_max) begin
        east_latency_max = cycle - west_edge[beat.serial];
      end
    end
  endtask

  task automatic check_window();
    if (alloc_valid == 2'b10) begin
      fail("slot 1 offered without slot 0");
    end
    if (window_ready && alloc_valid[0]) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (alloc_valid[slot]) begin
          entry_t entry;
          int     latency;
          if (entry_expected.size() == 0) begin
            fail("entry not expected");
            return;
          end
          entry = entry_expected.pop_front();
          entries_seen++;
          if (alloc_sample[slot] != entry.sample || alloc_end[slot] != entry.end_mark
              || alloc_image[2 * slot +: 2] != entry.image) begin
            fail($sformatf("entry sample %b end %b image %0d, expected %b %b %0d",
                           alloc_sample[slot], alloc_end[slot], alloc_image[2 * slot +: 2],
                           entry.sample, entry.end_mark, entry.image));
          end
          if (entry.sample && (alloc_x[11 * slot +: 11] != entry.x || alloc_y[11 * slot +: 11] != entry.y)) begin
            fail($sformatf("entry at (%0d, %0d), expected (%0d, %0d)", alloc_x[11 * slot +: 11],
                           alloc_y[11 * slot +: 11], entry.x, entry.y));
          end
          if (entry.sample && !(model_loaded[entry.image[0]] && model_image[entry.image[0]] == entry.image
                                && model_offset[entry.image])) begin
            fail($sformatf("entry of image %0d before the image was ready", entry.image));
          end
          if (entry.sample && west_edge.exists(entry.serial)) begin
            latency = cycle - west_edge[entry.serial];
            entry_latency_min = latency < entry_latency_min ? latency : entry_latency_min;
            entry_latency_max = latency > entry_latency_max ? latency : entry_latency_max;
          end
          if (alloc_end[slot]) begin
            release_due.push_back(cycle + $urandom_range(2, 30));
            release_image.push_back(alloc_image[2 * slot +: 2]);
          end
        end
      end
    end
  endtask

  task automatic check_table();
    for (int half = 0; half < 2; half++) begin
      if (half_free[half] != !model_loaded[half]) begin
        fail($sformatf("half_free[%0d] is %b", half, half_free[half]));
      end
    end
    if (half_release) begin
      model_loaded[half_release_image[0]] = 1'b0;
    end
    if (load_done) begin
      model_loaded[load_done_image[0]] = 1'b1;
      model_image[load_done_image[0]]  = load_done_image;
    end
    if (image_start) begin
      model_offset[image_start_image] = 1'b0;
    end
    if (offset_valid) begin
      model_offset[offset_image] = 1'b1;
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((west_queue.size() > 0 || east_expected.size() > 0 || entry_expected.size() > 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (west_queue.size() > 0 || east_expected.size() > 0 || entry_expected.size() > 0) begin
      fail($sformatf("stuck: %0d west, %0d east, %0d entries left", west_queue.size(),
                     east_expected.size(), entry_expected.size()));
    end
  endtask

  task automatic reset_latency();
    entry_latency_min = 1000;
    entry_latency_max = 0;
    east_latency_min  = 1000;
    east_latency_max  = 0;
  endtask

  task automatic apply_reset();
    @(negedge clk);
    port_rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    west_queue.delete();
    east_expected.delete();
    entry_expected.delete();
    release_due.delete();
    release_image.delete();
    west_holding = 1'b0;
    model_loaded[0] = 1'b0;
    model_loaded[1] = 1'b0;
    for (int image = 0; image < 4; image++) begin
      model_offset[image] = 1'b0;
    end
    build_open = 1'b0;
    rst_n = 1'b1;
    @(negedge clk);
    port_rst_n = 1'b1;
  endtask

  // WATCHDOG
  initial begin
    #3_000_000;
    $display("FAIL cie_coord_in: time-out with %0d west, %0d east, %0d entries left, loader busy %b",
             west_queue.size(), east_expected.size(), entry_expected.size(), loader_busy);
    $fatal(1);
  end

  // SEQUENCE
  initial begin
    int seed;
    int first_serial;
    int last_serial;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rst_n          = 1'b0;
    port_rst_n     = 1'b0;
    load_done      = 1'b0;
    image_start    = 1'b0;
    image_abandon  = 1'b0;
    offset_valid   = 1'b0;
    half_release   = 1'b0;
    valid_percent  = 100;
    east_mode      = 0;
    window_percent = 100;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    port_rst_n = 1'b1;

    // Ready everywhere: latency and order
    reset_latency();
    for (int image = 0; image < 8; image++) begin
      plan_x[image] = random_offset();
      plan_y[image] = random_offset();
      add_image(2'(image), $urandom_range(0, 60), 1'b1, 1'b0, -1, 0, $urandom_range(0, 3) == 0,
                plan_x[image], plan_y[image]);
    end
    loader_busy = 1'b1;
    fork
      begin
        for (int image = 0; image < 8; image++) begin
          load_image(2'(image), plan_x[image], plan_y[image]);
        end
        loader_busy = 1'b0;
      end
    join_none
    wait_idle(20000);
    while (loader_busy) begin
      @(negedge clk);
    end
    $display("ready everywhere: %0d beats, %0d entries, west to window %0d..%0d cycles, west to east %0d..%0d cycles",
             beats_seen, entries_seen, entry_latency_min, entry_latency_max, east_latency_min, east_latency_max);

    // Full rate: one image of 600 beats, already loaded
    reset_latency();
    plan_x[0] = random_offset();
    plan_y[0] = random_offset();
    load_image(2'd0, plan_x[0], plan_y[0]);
    while (!model_loaded[0] || !model_offset[0]) begin
      @(negedge clk);
    end
    first_serial = serial_next;
    add_image(2'd0, 1200, 1'b1, 1'b0, -1, 0, 1'b0, plan_x[0], plan_y[0]);
    last_serial = serial_next - 1;
    wait_idle(5000);
    $display("full rate: 600 beats taken at the west in %0d cycles, west to window %0d..%0d, west to east %0d..%0d",
             west_edge[last_serial] - west_edge[first_serial] + 1, entry_latency_min, entry_latency_max,
             east_latency_min, east_latency_max);
    if (west_edge[last_serial] - west_edge[first_serial] != 599) begin
      fail("skid buffer did not pass a beat every cycle");
    end
    if (entry_latency_max != 3 || entry_latency_min != 3 || east_latency_max != 2) begin
      fail("latency at full rate differs from 3 cycles to the window and 2 to the east");
    end

    // Stalls: east ready toggling, then random, with the pairing rules
    for (int pass = 0; pass < 2; pass++) begin
      east_mode      = pass == 0 ? 1 : 2;
      valid_percent  = 70;
      window_percent = 60;
      for (int image = 1; image < 26; image++) begin
        plan_x[image] = random_offset();
        plan_y[image] = random_offset();
        add_image(2'(image + 25 * pass), $urandom_range(0, 40), 1'b1, image < 25 && $urandom_range(0, 4) == 0,
                  $urandom_range(0, 3) == 0 ? $urandom_range(0, 10) : -1, 0, $urandom_range(0, 3) == 0,
                  plan_x[image], plan_y[image]);
      end
      loader_busy = 1'b1;
      fork
        begin
          for (int image = 1; image < 26; image++) begin
            load_image(2'(image + 25 * pass), plan_x[image], plan_y[image]);
          end
          loader_busy = 1'b0;
        end
      join_none
      wait_idle(40000);
      while (loader_busy) begin
        @(negedge clk);
      end
    end

    // Skip after reset: images 2 and 3 pass unsampled, image 0 is the first whole one
    east_mode      = 0;
    valid_percent  = 100;
    window_percent = 100;
    apply_reset();
    east_forbidden = 1'b1;
    for (int image = 0; image < 4; image++) begin
      plan_x[image] = random_offset();
      plan_y[image] = random_offset();
    end
    add_image(2'd2, 20, 1'b0, 1'b0, -1, 17, 1'b0, 0, 0);
    add_image(2'd3, 30, 1'b0, 1'b0, -1, 0, 1'b0, 0, 0);
    add_image(2'd0, 30, 1'b1, 1'b0, -1, 0, 1'b0, plan_x[0], plan_y[0]);
    add_image(2'd1, 30, 1'b1, 1'b0, -1, 0, 1'b0, plan_x[1], plan_y[1]);
    repeat (50) @(negedge clk);
    if (coord_w_ready) begin
      fail("west still ready while beats wait for the first image");
    end
    east_forbidden = 1'b0;
    loader_busy = 1'b1;
    fork
      begin
        load_image(2'd0, plan_x[0], plan_y[0]);
        load_image(2'd1, plan_x[1], plan_y[1]);
        loader_busy = 1'b0;
      end
    join_none
    wait_idle(20000);
    while (loader_busy) begin
      @(negedge clk);
    end

    // Abandoned image: its beats wait, then pass unsampled once it is abandoned
    add_image(2'd2, 30, 1'b0, 1'b0, -1, 0, 1'b0, 0, 0);
    add_image(2'd3, 30, 1'b1, 1'b0, -1, 0, 1'b0, plan_x[3], plan_y[3]);
    loader_busy = 1'b1;
    fork
      begin
        abandon_image(2'd2, 80);
        load_image(2'd3, plan_x[3], plan_y[3]);
        loader_busy = 1'b0;
      end
    join_none
    repeat (60) @(negedge clk);
    if (east_expected.size() + west_queue.size() < 10) begin
      fail("beats of an unloaded image were not held");
    end
    wait_idle(20000);
    while (loader_busy) begin
      @(negedge clk);
    end

    // A sampled image truncated by a skipped one
    add_image(2'd0, 9, 1'b1, 1'b1, -1, 0, 1'b0, plan_x[0], plan_y[0]);
    add_image(2'd1, 9, 1'b0, 1'b0, -1, 0, 1'b0, 0, 0);
    add_image(2'd2, 9, 1'b1, 1'b0, -1, 0, 1'b0, plan_x[2], plan_y[2]);
    loader_busy = 1'b1;
    fork
      begin
        load_image(2'd0, plan_x[0], plan_y[0]);
        abandon_image(2'd1, 3);
        load_image(2'd2, plan_x[2], plan_y[2]);
        loader_busy = 1'b0;
      end
    join_none
    wait_idle(20000);
    while (loader_busy) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);

    $display("status pulses: truncated %0d of %0d, incomplete %0d of %0d, skipped %0d of %0d",
             seen_truncated, expected_truncated, seen_incomplete, expected_incomplete,
             seen_skipped, expected_skipped);
    if (seen_truncated != expected_truncated || seen_incomplete != expected_incomplete
        || seen_skipped != expected_skipped) begin
      fail("status pulse counts differ");
    end
    $display("totals: %0d beats east, %0d entries", beats_seen, entries_seen);
    if (errors == 0) begin
      $display("PASS cie_coord_in seed %0d", seed);
    end else begin
      $display("FAIL cie_coord_in seed %0d: %0d errors", seed, errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
