module cie_loader_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         port_rst_n;
  logic         scan_en;
  logic         img_valid;
  logic         img_ready;
  logic [5:0]   img_ctrl;
  logic [63:0]  img_data;
  logic         cfg_ready;
  logic         status_bus_error;
  logic         image_start;
  logic [1:0]   image_start_image;
  logic         image_abandon;
  logic [1:0]   image_abandon_image;
  logic         load_done;
  logic [1:0]   load_done_image;
  logic [1:0]   half_free;
  logic         template_write;
  logic         template_select;
  logic [7:0]   template_address;
  logic [31:0]  template_data;
  logic [1:0]   template_free;
  logic         patch_valid;
  logic         patch_ready;
  logic [63:0]  patch_data;
  logic [3:0]   patch_row;
  logic [1:0]   patch_beat;
  logic [1:0]   patch_image;
  logic         load_announce;
  logic [1:0]   load_announce_bank;
  logic         load_write;
  logic [1:0]   load_write_bank;
  logic [7:0]   load_write_address;
  logic [127:0] load_write_data;

  cie_loader dut (.*);

  always #5 clk = ~clk;

  localparam int SLOTS = 16;

  localparam int FAULT_NONE           = 0;
  localparam int FAULT_STRAY_PIXEL    = 1;
  localparam int FAULT_TEMPLATE_IMAGE = 2;
  localparam int FAULT_PIXEL_MISSING  = 3;
  localparam int FAULT_PIXEL_CUT      = 4;
  localparam int FAULT_TEMPLATE_KIND  = 5;
  localparam int FAULT_TEMPLATE_LAST  = 6;
  localparam int FAULT_TEMPLATE_CUT   = 7;

  // REFERENCE IMAGES
  bit [15:0]  pixel_store[SLOTS][64][64];
  bit [31:0]  template_store[SLOTS][256];
  bit [127:0] bank_model[4][256];
  bit [31:0]  template_model[2][256];
  bit [63:0]  patch_seen[4][$];

  typedef struct {
    bit [5:0]  ctrl;
    bit [63:0] data;
    bit        first_of_image;
    bit        odd_row;
    bit        patch;
  } beat_t;

  typedef struct {
    bit [1:0] number;
    int       slot;
  } done_t;

  beat_t    bus_queue[$];
  bit [1:0] expected_start[$];
  bit [1:0] expected_abandon[$];
  done_t    expected_done[$];
  int       expected_errors;
  int       seen_errors;
  int       images_done;
  int       errors;
  int       cycle;

  int       valid_percent;
  int       patch_percent;
  int       half_hold_min;
  int       half_hold_max;
  int       template_hold_min;
  int       template_hold_max;
  bit       bus_holding;
  bit       half_busy[2];
  int       half_release_at[2];
  bit       template_busy[2];
  int       template_release_at[2];

  bit       template_taken_before;
  bit       cfg_ready_before;
  bit       announce_before;
  bit [1:0] announce_bank_before;
  bit [1:0] template_free_before;
  int       image_first_edge[$];
  int       last_pixel_edge;
  int       done_latency;
  int       patch_transfers;
  bit       measure;
  int       odd_edges[$];
  int       patch_edges[$];
  int       write_latency_min;
  int       write_latency_max;
  int       patch_latency_min;
  int       patch_latency_max;
  int       half_freed_at[2];
  int       half_waits;
  int       template_freed_at[2];
  int       template_waits;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // BUS BUILDER
  function automatic bit [5:0] make_ctrl(input bit pixel, input bit first, input bit last, input bit [1:0] number);
    return {1'b0, number, last, first, pixel};
  endfunction

  task automatic push_beat(input bit [5:0] ctrl, input bit [63:0] data, input bit first_of_image,
                           input int position);
    beat_t beat;
    beat.ctrl           = ctrl;
    beat.data           = data;
    beat.first_of_image = first_of_image;
    beat.odd_row        = ctrl[0] && position[4];
    beat.patch          = ctrl[0] && position / 16 >= 24 && position / 16 < 40 && position % 16 >= 6 && position % 16 < 10;
    bus_queue.push_back(beat);
  endtask

  // Adds one image to the bus. A fault makes the loader abandon it, so only
  // clean images are expected to complete.
  task automatic add_image(input bit [1:0] number, input int slot, input int fault, input int position);
    bit [63:0] data;
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        pixel_store[slot][y][x] = $urandom_range(0, 3) == 0 ? 16'(65535 - $urandom_range(0, 3)) : 16'($urandom);
      end
    end
    for (int word = 0; word < 256; word++) begin
      template_store[slot][word] = $urandom;
    end

    if (fault == FAULT_STRAY_PIXEL) begin
      push_beat(make_ctrl(1'b1, 1'b0, 1'b0, number), 64'h1234_5678_9abc_def0, 1'b0, 0);
      expected_errors++;
    end
    expected_start.push_back(number);
    if (fault == FAULT_NONE || fault == FAULT_STRAY_PIXEL) begin
      done_t done;
      done.number = number;
      done.slot   = slot;
      expected_done.push_back(done);
    end else begin
      expected_abandon.push_back(number);
      expected_errors++;
    end

    for (int beat = 0; beat < 128; beat++) begin
      bit [5:0] ctrl;
      if (fault == FAULT_TEMPLATE_CUT && beat == position) begin
        return;
      end
      ctrl = make_ctrl(1'b0, beat == 0, beat == 127, number);
      if (fault == FAULT_TEMPLATE_IMAGE && beat == position) begin
        ctrl = make_ctrl(1'b0, 1'b0, beat == 127, number + 2'd1);
      end
      if (fault == FAULT_TEMPLATE_KIND && beat == position) begin
        ctrl = make_ctrl(1'b1, 1'b0, 1'b0, number);
      end
      if (fault == FAULT_TEMPLATE_LAST && beat == 127) begin
        ctrl = make_ctrl(1'b0, 1'b0, 1'b0, number);
      end
      push_beat(ctrl, {template_store[slot][2 * beat + 1], template_store[slot][2 * beat]}, beat == 0, beat);
    end

    for (int beat = 0; beat < 1024; beat++) begin
      if (fault == FAULT_PIXEL_CUT && beat == position) begin
        return;
      end
      if (fault == FAULT_PIXEL_MISSING && beat == position) begin
        continue;
      end
      for (int lane = 0; lane < 4; lane++) begin
        data[16 * lane +: 16] = pixel_store[slot][beat / 16][4 * (beat % 16) + lane];
      end
      push_beat(make_ctrl(1'b1, beat == 0, beat == 1023, number), data, 1'b0, beat);
    end
  endtask

  // STAND-INS FOR THE BUS, REGISTRATION AND COORDINATE INPUT
  always @(negedge clk) begin
    if (!bus_holding && bus_queue.size() > 0 && $urandom_range(0, 99) < valid_percent) begin
      bus_holding = 1'b1;
    end
    img_valid = bus_holding;
    img_ctrl  = bus_holding ? bus_queue[0].ctrl : 6'($urandom);
    img_data  = bus_holding ? bus_queue[0].data : {$urandom, $urandom};
    patch_ready = $urandom_range(0, 99) < patch_percent;
    for (int half = 0; half < 2; half++) begin
      if (half_busy[half] && cycle >= half_release_at[half]) begin
        half_busy[half]     = 1'b0;
        half_freed_at[half] = cycle;
      end
      if (template_busy[half] && cycle >= template_release_at[half]) begin
        template_busy[half]     = 1'b0;
        template_freed_at[half] = cycle;
      end
    end
    half_free     = {!half_busy[1], !half_busy[0]};
    template_free = {!template_busy[1], !template_busy[0]};
  end

  // MONITOR
  always @(posedge clk) begin
    cycle++;
    if (!port_rst_n) begin
      if (img_ready && !rst_n) begin
        fail("img_ready high in reset");
      end
      announce_before       = 1'b0;
      template_taken_before = 1'b0;
    end else begin
      check_bus();
      check_writes();
      check_events();
    end
    cfg_ready_before     = cfg_ready;
    template_free_before = template_free;
  end

  task automatic check_bus();
    if (img_ready && template_taken_before) begin
      fail("img_ready high in the cycle after a template beat");
    end
    if (img_ready && !cfg_ready_before) begin
      fail("img_ready high without cfg_ready");
    end
    template_taken_before = 1'b0;
    if (img_valid && img_ready) begin
      beat_t beat;
      beat = bus_queue.pop_front();
      bus_holding = 1'b0;
      template_taken_before = !beat.ctrl[0];
      if (beat.first_of_image) begin
        image_first_edge.push_back(cycle);
      end
      if (beat.ctrl[0]) begin
        last_pixel_edge = cycle;
      end
      if (measure && beat.odd_row) begin
        odd_edges.push_back(cycle);
      end
      if (measure && beat.patch) begin
        patch_edges.push_back(cycle);
      end
    end
  endtask

  task automatic check_writes();
    if (load_write) begin
      bit [7:0] address;
      address = load_write_address;
      if (!announce_before || announce_bank_before != load_write_bank) begin
        fail("bank write without an announcement one cycle ahead");
      end
      if (half_busy[address[7]]) begin
        fail($sformatf("write to half %0d while it is not free", address[7]));
      end
      bank_model[load_write_bank][address] = load_write_data;
      if (measure && odd_edges.size() > 0) begin
        int latency;
        latency = cycle - odd_edges.pop_front();
        write_latency_min = latency < write_latency_min ? latency : write_latency_min;
        write_latency_max = latency > write_latency_max ? latency : write_latency_max;
      end
      if (load_write_bank == 2'd0 && address[6:0] == 7'd0 && cycle - half_freed_at[address[7]] <= 6) begin
        half_waits++;
      end
    end
    announce_before      = load_announce;
    announce_bank_before = load_announce_bank;

    if (template_write) begin
      if (template_address == 8'd0 && !template_free_before[template_select]) begin
        fail("template written while its buffer was not free");
      end
      if (template_address == 8'd0 && cycle - template_freed_at[template_select] <= 6) begin
        template_waits++;
      end
      template_model[template_select][template_address] = template_data;
      if (template_address == 8'd255) begin
        template_busy[template_select]       = 1'b1;
        template_release_at[template_select] = cycle + $urandom_range(template_hold_min, template_hold_max);
      end
    end

    if (patch_valid && patch_ready) begin
      patch_seen[patch_image].push_back(patch_data);
      patch_transfers++;
      if (measure && patch_edges.size() > 0) begin
        int latency;
        latency = cycle - patch_edges.pop_front();
        patch_latency_min = latency < patch_latency_min ? latency : patch_latency_min;
        patch_latency_max = latency > patch_latency_max ? latency : patch_latency_max;
      end
      if ({patch_row, patch_beat} != 6'(patch_seen[patch_image].size() - 1)) begin
        fail($sformatf("patch row %0d beat %0d out of order", patch_row, patch_beat));
      end
    end
  endtask

  task automatic check_events();
    if (image_start) begin
      if (expected_start.size() == 0 || expected_start[0] != image_start_image) begin
        fail($sformatf("unexpected image_start %0d", image_start_image));
      end else begin
        void'(expected_start.pop_front());
      end
      patch_seen[image_start_image].delete();
    end
    if (image_abandon) begin
      if (expected_abandon.size() == 0 || expected_abandon[0] != image_abandon_image) begin
        fail($sformatf("unexpected image_abandon %0d", image_abandon_image));
      end else begin
        void'(expected_abandon.pop_front());
      end
    end
    if (status_bus_error) begin
      seen_errors++;
    end
    if (load_done) begin
      done_t done;
      if (expected_done.size() == 0 || expected_done[0].number != load_done_image) begin
        fail($sformatf("unexpected load_done %0d", load_done_image));
        return;
      end
      done = expected_done.pop_front();
      images_done++;
      if (cycle - last_pixel_edge > done_latency) begin
        done_latency = cycle - last_pixel_edge;
      end
      check_image(done.number, done.slot);
      half_busy[done.number[0]]       = 1'b1;
      half_release_at[done.number[0]] = cycle + $urandom_range(half_hold_min, half_hold_max);
    end
  endtask

  task automatic check_image(input bit [1:0] number, input int slot);
    int mismatches;
    mismatches = 0;
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        int bank;
        int address;
        int position;
        bank     = 2 * ((y / 2) % 2) + ((x / 4) % 2);
        address  = 128 * number[0] + 8 * ((y / 2) / 2) + (x / 4) / 2;
        position = 4 * (y % 2) + (x % 4);
        if (bank_model[bank][address][16 * position +: 16] != pixel_store[slot][y][x]) begin
          mismatches++;
        end
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("image %0d: %0d pixels wrong in the banks", number, mismatches));
    end
    mismatches = 0;
    for (int word = 0; word < 256; word++) begin
      if (template_model[number[0]][word] != template_store[slot][word]) begin
        mismatches++;
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("image %0d: %0d template words wrong", number, mismatches));
    end
    if (patch_seen[number].size() != 64) begin
      fail($sformatf("image %0d: %0d patch beats", number, patch_seen[number].size()));
    end else begin
      mismatches = 0;
      for (int index = 0; index < 64; index++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (patch_seen[number][index][16 * lane +: 16] != pixel_store[slot][24 + index / 4][24 + 4 * (index % 4) + lane]) begin
            mismatches++;
          end
        end
      end
      if (mismatches > 0) begin
        fail($sformatf("image %0d: %0d patch pixels wrong", number, mismatches));
      end
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((bus_queue.size() > 0 || expected_done.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (10) @(posedge clk);
    if (bus_queue.size() > 0 || expected_done.size() > 0 || expected_start.size() > 0
        || expected_abandon.size() > 0) begin
      fail($sformatf("stuck: %0d beats, %0d done, %0d starts, %0d abandons outstanding",
                     bus_queue.size(), expected_done.size(), expected_start.size(), expected_abandon.size()));
    end
    if (seen_errors != expected_errors) begin
      fail($sformatf("%0d bus errors, expected %0d", seen_errors, expected_errors));
    end
  endtask

  task automatic wait_released();
    while (half_busy[0] || half_busy[1] || template_busy[0] || template_busy[1]) begin
      @(negedge clk);
    end
  endtask

  task automatic apply_reset();
    @(negedge clk);
    port_rst_n = 1'b0;
    @(negedge clk);
    rst_n     = 1'b0;
    cfg_ready = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    port_rst_n = 1'b1;
  endtask

  // WATCHDOG
  initial begin
    #20_000_000;
    $display("FAIL cie_loader: time-out with %0d beats outstanding", bus_queue.size());
    $fatal(1);
  end

  // SEQUENCE
  initial begin
    int seed;
    int serial;
    int period_min;
    int period_max;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rst_n             = 1'b0;
    port_rst_n        = 1'b0;
    scan_en           = 1'b0;
    cfg_ready         = 1'b0;
    valid_percent     = 100;
    patch_percent     = 100;
    half_hold_min     = 0;
    half_hold_max     = 0;
    template_hold_min = 1;
    template_hold_max = 1;
    serial            = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    port_rst_n = 1'b1;

    // Configuration arrives late: the bus must wait
    add_image(2'd0, serial % SLOTS, FAULT_NONE, 0);
    serial++;
    repeat (40) @(negedge clk);
    if (bus_queue.size() != 1152) begin
      fail("beats taken before cfg_ready");
    end
    cfg_ready = 1'b1;

    // Full rate: halves and template buffers free at once
    measure           = 1'b1;
    write_latency_min = 1000;
    write_latency_max = 0;
    patch_latency_min = 1000;
    patch_latency_max = 0;
    for (int image = 1; image < 5; image++) begin
      add_image(2'(image), serial % SLOTS, FAULT_NONE, 0);
      serial++;
    end
    wait_idle(20000);
    period_min = 1_000_000;
    period_max = 0;
    for (int index = 1; index < image_first_edge.size(); index++) begin
      int period;
      period = image_first_edge[index] - image_first_edge[index - 1];
      period_min = period < period_min ? period : period_min;
      period_max = period > period_max ? period : period_max;
    end
    $display("full rate: %0d images, %0d to %0d cycles from one image's first beat to the next, last pixel to load_done %0d cycles",
             images_done, period_min, period_max, done_latency);
    $display("full rate: odd-row beat taken to its bank write edge %0d..%0d cycles, patch beat taken to patch transfer %0d..%0d cycles",
             write_latency_min, write_latency_max, patch_latency_min, patch_latency_max);
    if (period_min != 1280 || period_max != 1280) begin
      fail("the bus did not run at 1,280 cycles an image");
    end
    measure = 1'b0;

    // Stalls: bus gaps, patch back-pressure, halves and template buffers held
    valid_percent     = 80;
    patch_percent     = 40;
    half_hold_min     = 0;
    half_hold_max     = 3000;
    template_hold_min = 1;
    template_hold_max = 6000;
    for (int image = 5; image < 11; image++) begin
      add_image(2'(image), serial % SLOTS, FAULT_NONE, 0);
      serial++;
    end
    wait_idle(100000);
    wait_released();

    // Every half is held past the first write of the image after next
    valid_percent     = 100;
    patch_percent     = 100;
    half_hold_min     = 2500;
    half_hold_max     = 2500;
    template_hold_min = 1;
    template_hold_max = 1;
    half_waits        = 0;
    for (int image = 11; image < 15; image++) begin
      add_image(2'(image), serial % SLOTS, FAULT_NONE, 0);
      serial++;
    end
    wait_idle(100000);
    $display("held halves: %0d of 4 images waited for their half", half_waits);
    if (half_waits != 2) begin
      fail("the last two images did not wait for their half");
    end
    wait_released();

    // Every template buffer is held past the start of the image after next
    half_hold_min     = 0;
    half_hold_max     = 0;
    template_hold_min = 3500;
    template_hold_max = 3500;
    template_waits    = 0;
    for (int image = 15; image < 19; image++) begin
      add_image(2'(image), serial % SLOTS, FAULT_NONE, 0);
      serial++;
    end
    wait_idle(100000);
    $display("held template buffers: %0d of 4 images waited for their template buffer", template_waits);
    if (template_waits != 2) begin
      fail("the last two images did not wait for their template buffer");
    end

    // Sequence errors
    valid_percent     = 90;
    patch_percent     = 90;
    half_hold_min     = 0;
    half_hold_max     = 200;
    template_hold_min = 1;
    template_hold_max = 200;
    add_image(2'd1, serial % SLOTS, FAULT_STRAY_PIXEL, 0);
    serial++;
    add_image(2'd2, serial % SLOTS, FAULT_TEMPLATE_IMAGE, $urandom_range(1, 126));
    serial++;
    add_image(2'd3, serial % SLOTS, FAULT_NONE, 0);
    serial++;
    add_image(2'd0, serial % SLOTS, FAULT_PIXEL_MISSING, $urandom_range(1, 1022));
    serial++;
    add_image(2'd1, serial % SLOTS, FAULT_PIXEL_CUT, $urandom_range(17, 1000));
    serial++;
    add_image(2'd2, serial % SLOTS, FAULT_NONE, 0);
    serial++;
    add_image(2'd3, serial % SLOTS, FAULT_TEMPLATE_KIND, $urandom_range(1, 127));
    serial++;
    add_image(2'd0, serial % SLOTS, FAULT_TEMPLATE_LAST, 0);
    serial++;
    add_image(2'd1, serial % SLOTS, FAULT_TEMPLATE_CUT, $urandom_range(1, 127));
    serial++;
    add_image(2'd2, serial % SLOTS, FAULT_NONE, 0);
    serial++;
    add_image(2'd3, serial % SLOTS, FAULT_PIXEL_CUT, 3);
    serial++;
    add_image(2'd0, serial % SLOTS, FAULT_NONE, 0);
    serial++;
    wait_idle(100000);
    $display("sequence errors: %0d bus errors of %0d expected, %0d images done in all", seen_errors,
             expected_errors, images_done);

    // Core reset in the middle of an image; the rest of it arrives afterwards
    add_image(2'd1, serial % SLOTS, FAULT_NONE, 0);
    serial++;
    while (bus_queue.size() > 600) begin
      @(negedge clk);
    end
    apply_reset();
    expected_done.delete();
    expected_abandon.delete();
    half_busy[0]     = 1'b0;
    half_busy[1]     = 1'b0;
    template_busy[0] = 1'b0;
    template_busy[1] = 1'b0;
    bus_holding      = 1'b0;
    expected_errors++;
    repeat (20) @(negedge clk);
    cfg_ready = 1'b1;
    add_image(2'd2, serial % SLOTS, FAULT_NONE, 0);
    serial++;
    add_image(2'd3, serial % SLOTS, FAULT_NONE, 0);
    serial++;
    wait_idle(100000);

    $display("totals: %0d images done, %0d patch beats, %0d bus errors", images_done, patch_transfers, seen_errors);
    if (errors == 0) begin
      $display("PASS cie_loader seed %0d", seed);
    end else begin
      $display("FAIL cie_loader seed %0d: %0d errors", seed, errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
