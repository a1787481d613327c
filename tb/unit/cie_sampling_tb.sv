// Unit testbench for the sampling engine with a loader, a coordinate source and a result sink.
module cie_sampling_tb;

  parameter int LANES = 4;

  // CLOCK AND RESET
  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // DUT PORTS
  logic [1:0]   alloc_valid = 2'b00;
  logic [1:0]   alloc_sample = 2'b00;
  logic [1:0]   alloc_end = 2'b00;
  logic [3:0]   alloc_image = 4'd0;
  logic [21:0]  alloc_x = 22'd0;
  logic [21:0]  alloc_y = 22'd0;
  logic         window_ready;
  logic         half_release;
  logic [1:0]   half_release_image;
  logic         load_announce = 1'b0;
  logic [1:0]   load_announce_bank = 2'd0;
  logic         load_write = 1'b0;
  logic [1:0]   load_write_bank = 2'd0;
  logic [7:0]   load_write_address = 8'd0;
  logic [127:0] load_write_data = '0;
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [31:0]  bank_address;
  logic [127:0] bank_write_data;
  logic [511:0] bank_read_data;
  logic [1:0]   retire_valid;
  logic [1:0]   retire_sample;
  logic [1:0]   retire_end;
  logic [31:0]  retire_value;
  logic         retire_ready = 1'b0;
  logic         status_image_done;

  cie_sampling #(
    .LANES(LANES)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .alloc_valid       (alloc_valid),
    .alloc_sample      (alloc_sample),
    .alloc_end         (alloc_end),
    .alloc_image       (alloc_image),
    .alloc_x           (alloc_x),
    .alloc_y           (alloc_y),
    .window_ready      (window_ready),
    .half_release      (half_release),
    .half_release_image(half_release_image),
    .load_announce     (load_announce),
    .load_announce_bank(load_announce_bank),
    .load_write        (load_write),
    .load_write_bank   (load_write_bank),
    .load_write_address(load_write_address),
    .load_write_data   (load_write_data),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .bank_read_data    (bank_read_data),
    .retire_valid      (retire_valid),
    .retire_sample     (retire_sample),
    .retire_end        (retire_end),
    .retire_value      (retire_value),
    .retire_ready      (retire_ready),
    .status_image_done (status_image_done)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sampling_bank u_bank (
      .clk       (clk),
      .enable    (bank_enable[b]),
      .write     (bank_write[b]),
      .address   (bank_address[8*b +: 8]),
      .write_data(bank_write_data),
      .read_data (bank_read_data[128*b +: 128])
    );
  end

  // SETTINGS
  // +test=random | latency | throughput | conflict_free, +seed=N, +images=N,
  // +clusters=N (throughput and conflict-free tests)
  string test_name;
  int    seed;
  int    images;
  int    clusters;
  bit    sequential;      // an image's coordinates wait for the end of the one before
  bit    loader_waits;    // the loader starts an image only after the one before has ended
  int    template_cycles;

  localparam int MAX_IMAGES = 256;
  localparam int FREE = 0;
  localparam int LOADING = 1;
  localparam int LOADED = 2;

  // RANDOM NUMBERS
  longint unsigned random_state;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // IMAGES AND EXPECTED RESULTS
  typedef struct {
    bit     sample;
    bit     ends;
    int     image;
    int     x;
    int     y;
    int     value;
    longint alloc_edge;
  } item_t;

  logic [15:0] picture [4][64][64];
  int          picture_pixels = 4096;
  item_t       item_queue [$];
  item_t       expect_queue [$];
  item_t       offer [2];
  bit [1:0]    offer_valid;

  int     half_state [2];
  int     half_image [2];
  bit     image_ended [MAX_IMAGES];
  bit     image_started [MAX_IMAGES];
  longint first_alloc [MAX_IMAGES];
  longint end_retire [MAX_IMAGES];
  int     image_clusters [MAX_IMAGES];
  bit     hold_end [MAX_IMAGES];      // the end waits until the next image is loaded

  function automatic int intensity(int number, int x, int y);
    int     ix;
    int     iy;
    int     ix1;
    int     iy1;
    longint fx;
    longint fy;
    longint total;

    ix  = x / 32;
    iy  = y / 32;
    ix1 = (ix + 1 > 63) ? 63 : ix + 1;
    iy1 = (iy + 1 > 63) ? 63 : iy + 1;
    fx  = longint'(x) % 32;
    fy  = longint'(y) % 32;
    total = (32 - fx) * (32 - fy) * longint'(picture[number][iy][ix])
          + fx * (32 - fy) * longint'(picture[number][iy][ix1])
          + (32 - fx) * fy * longint'(picture[number][iy1][ix])
          + fx * fy * longint'(picture[number][iy1][ix1])
          + 512;
    return int'(total >> 10);
  endfunction

  function automatic int coordinate(int style, int centre);
    int value;

    case (style)
      1: value = centre + random_below(129) - 64;
      2: value = random_below(2) == 1 ? 2047 - random_below(80) : random_below(80);
      default: value = random_below(2048);
    endcase
    if (value < 0) value = 0;
    if (value > 2047) value = 2047;
    return value;
  endfunction

  function automatic void make_image(int k);
    int    number;
    int    pixel_style;
    int    coordinate_style;
    int    count;
    int    centre_x;
    int    centre_y;
    bit    end_on_last;
    item_t item;

    number = k % 4;
    pixel_style = test_name == "random" ? random_below(4) : 0;
    // The bound is a variable so that the simulator keeps this a loop.
    for (int p = 0; p < picture_pixels; p++) begin
      case (pixel_style)
        1: picture[number][p / 64][p % 64] = random_below(2) == 1 ? 16'hffff : 16'h0000;
        2: picture[number][p / 64][p % 64] = 16'hffff - 16'(random_below(4));
        default: picture[number][p / 64][p % 64] = 16'(random_next());
      endcase
    end

    if (test_name == "random") begin
      case (random_below(10))
        0: count = 0;
        1, 2: count = 1 + random_below(3);
        3, 4, 5, 6: count = 4 + random_below(100);
        default: count = 100 + random_below(300);
      endcase
      coordinate_style = random_below(4);
    end else if (test_name == "latency") begin
      count = clusters;
      coordinate_style = 0;
    end else begin
      count = clusters;
      coordinate_style = 0;
    end
    end_on_last = count > 0 && (test_name != "random" || random_below(2) == 1);
    centre_x = random_below(2048);
    centre_y = random_below(2048);
    image_clusters[k] = count;
    hold_end[k] = test_name == "random" && random_below(2) == 1;

    for (int i = 0; i < count; i++) begin
      item.sample = 1'b1;
      item.ends   = end_on_last && i == count - 1;
      item.image  = k;
      if (test_name == "conflict_free") begin
        // Single-bank coordinates, the bank turning with i, so that the two
        // entries offered in a cycle and the two before them differ.
        item.x = 256 * random_below(8) + 128 * (i % 2) + 32 * random_below(3) + random_below(32);
        item.y = 128 * random_below(16) + 64 * ((i / 2) % 2) + random_below(32);
      end else if (coordinate_style == 3) begin
        item.x = coordinate(random_below(3), centre_x);
        item.y = coordinate(random_below(3), centre_y);
      end else begin
        item.x = coordinate(coordinate_style, centre_x);
        item.y = coordinate(coordinate_style, centre_y);
      end
      item.value = intensity(number, item.x, item.y);
      item.alloc_edge = 0;
      item_queue.push_back(item);
    end
    if (!end_on_last) begin
      item.sample = 1'b0;
      item.ends   = 1'b1;
      item.image  = k;
      item.x      = 0;
      item.y      = 0;
      item.value  = 0;
      item_queue.push_back(item);
    end
  endfunction

  // STATISTICS
  int     errors;
  longint edge_count;
  longint last_progress;
  int     retired_count;
  int     sample_count;
  int     latency_min;
  int     latency_max;
  int     images_released;
  bit     release_pending;
  int     release_image;
  longint read_count;
  longint write_count;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at edge %0d: %s", edge_count, message);
    end
  endtask

  // RESULT CHECKS
  task automatic check_release();
    int h;

    if (status_image_done !== half_release) begin
      fail("status_image_done differs from half_release");
    end
    if (half_release !== release_pending) begin
      fail($sformatf("half_release is %0b, expected %0b", half_release, release_pending));
    end
    if (half_release && release_pending) begin
      h = release_image % 2;
      if (half_release_image != 2'(release_image)) begin
        fail($sformatf("half_release_image %0d, expected %0d", half_release_image, release_image % 4));
      end
      if (half_state[h] != LOADED || half_image[h] != release_image) begin
        fail("released half does not hold the image");
      end
      half_state[h] = FREE;
      images_released++;
    end
    release_pending = 1'b0;
  endtask

  task automatic check_retire();
    item_t item;
    int    latency;

    if (retire_valid[1] && !retire_valid[0]) begin
      fail("retire slot 1 valid without slot 0");
    end
    for (int s = 0; s < 2; s++) begin
      if (retire_ready && retire_valid[s]) begin
        if (expect_queue.size() == 0) begin
          fail("retirement with no entry outstanding");
        end else begin
          item = expect_queue.pop_front();
          if (retire_sample[s] != item.sample || retire_end[s] != item.ends) begin
            fail($sformatf("image %0d: sample/end %0b/%0b, expected %0b/%0b", item.image,
                           retire_sample[s], retire_end[s], item.sample, item.ends));
          end
          if (item.sample && retire_value[16*s +: 16] != 16'(item.value)) begin
            fail($sformatf("image %0d (%0d, %0d): intensity %0d, expected %0d", item.image,
                           item.x, item.y, retire_value[16*s +: 16], item.value));
          end
          latency = int'(edge_count - item.alloc_edge);
          if (item.sample) begin
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            sample_count++;
          end
          retired_count++;
          if (item.ends) begin
            if (release_pending) begin
              fail("two image ends retire in one cycle");
            end
            release_pending = 1'b1;
            release_image = item.image;
            end_retire[item.image] = edge_count;
            image_ended[item.image] = 1'b1;
          end
          last_progress = edge_count;
        end
      end
    end
  endtask

  task automatic check_alloc();
    for (int s = 0; s < 2; s++) begin
      if (alloc_valid[s] && window_ready) begin
        offer[s].alloc_edge = edge_count;
        if (!image_started[offer[s].image]) begin
          image_started[offer[s].image] = 1'b1;
          first_alloc[offer[s].image] = edge_count;
        end
        expect_queue.push_back(offer[s]);
        offer_valid[s] = 1'b0;
        last_progress = edge_count;
      end
    end
  endtask

  // BANK PORT CHECKS
  task automatic check_banks();
    int h;

    for (int b = 0; b < 4; b++) begin
      if (bank_enable[b]) begin
        h = int'(bank_address[8*b + 7]);
        if (bank_write[b]) begin
          write_count++;
          if (!(load_write && load_write_bank == 2'(b))) begin
            fail($sformatf("bank %0d written without a loader write", b));
          end
          if (half_state[h] != LOADING) begin
            fail($sformatf("bank %0d written in half %0d, which is not being loaded", b, h));
          end
        end else begin
          read_count++;
          if (half_state[h] != LOADED) begin
            fail($sformatf("bank %0d read in half %0d, which is not loaded", b, h));
          end
        end
      end
    end
    if (load_write) begin
      if (!bank_enable[load_write_bank] || !bank_write[load_write_bank]
          || bank_address[8*load_write_bank +: 8] != load_write_address
          || bank_write_data != load_write_data) begin
        fail("loader write does not reach its bank unchanged");
      end
      for (int l = 0; l < LANES; l++) begin
        if (dut.grant[4*l + int'(load_write_bank)]) begin
          fail($sformatf("lane %0d granted bank %0d in its write cycle", l, load_write_bank));
        end
      end
    end
  endtask

  // ARBITRATION CHECK
  // Each bank goes to the requesting lane whose entry is oldest in window
  // order, unless the loader writes it in this cycle.
  task automatic check_grants();
    int oldest;
    int oldest_age;
    int age;

    for (int b = 0; b < 4; b++) begin
      oldest = -1;
      oldest_age = 99;
      for (int l = 0; l < LANES; l++) begin
        if (dut.request[4*l + b]) begin
          age = int'(5'(dut.entry_index[5*l +: 5] - dut.head_index));
          if (age < oldest_age) begin
            oldest = l;
            oldest_age = age;
          end
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (dut.grant[4*l + b] != (l == oldest && !(load_write && load_write_bank == 2'(b)))) begin
          fail($sformatf("bank %0d: grant to lane %0d is %0b, oldest requester is lane %0d",
                         b, l, dut.grant[4*l + b], oldest));
        end
      end
    end
  endtask

  // LOADER
  // The template part writes no bank. The pixel part takes one beat a
  // cycle, and on odd rows each beat completes a 2x4 block, so two banks
  // are written on alternate cycles.
  int          load_next;
  int          load_phase;   // 0 idle, 1 template, 2 pixels
  int          load_count;
  int          load_beat;
  int          load_half;
  int          stall_percent;
  bit          write_last;
  int          write_half;
  bit          announced_last;
  int          announced_half;
  logic [7:0]  announced_address;
  logic [127:0] announced_data;

  task automatic step_loader();
    bit           announce;
    logic [1:0]   bank;
    logic [7:0]   address;
    logic [127:0] data;
    int           y;
    int           bx;
    int           by;

    if (load_write && write_last) begin
      half_state[write_half] = LOADED;
    end
    load_write         <= load_announce;
    load_write_bank    <= load_announce_bank;
    load_write_address <= announced_address;
    load_write_data    <= announced_data;
    write_last         <= announced_last;
    write_half         <= announced_half;

    announce = 1'b0;
    bank     = 2'd0;
    address  = 8'd0;
    data     = '0;
    case (load_phase)
      0: begin
        if (load_next < images && half_state[load_next % 2] == FREE
            && (!loader_waits || load_next == 0 || image_ended[load_next - 1])) begin
          make_image(load_next);
          load_half = load_next % 2;
          half_state[load_half] = LOADING;
          half_image[load_half] = load_next;
          load_phase = 1;
          load_count = template_cycles;
        end
      end
      1: begin
        if (load_count == 0) begin
          load_phase = 2;
          load_beat = 0;
        end else begin
          load_count--;
        end
      end
      default: begin
        if (random_below(100) >= stall_percent) begin
          y  = load_beat / 16;
          bx = load_beat % 16;
          if (y % 2 == 1) begin
            by = y / 2;
            announce = 1'b1;
            bank     = 2'(2 * (by % 2) + bx % 2);
            address  = 8'((load_half << 7) | ((by >> 1) << 3) | (bx >> 1));
            for (int r = 0; r < 2; r++) begin
              for (int i = 0; i < 4; i++) begin
                data[16 * (4 * r + i) +: 16] = picture[load_next % 4][2 * by + r][4 * bx + i];
              end
            end
          end
          load_beat++;
          if (load_beat == 1024) begin
            load_phase = 0;
            load_next++;
          end
          last_progress = edge_count;
        end
      end
    endcase
    load_announce      <= announce;
    load_announce_bank <= bank;
    announced_address  <= address;
    announced_data     <= data;
    announced_last     <= announce && load_beat == 1024;
    announced_half     <= load_half;
  endtask

  // COORDINATE SOURCE
  int gap_count;

  function automatic bit image_open(int k);
    return half_state[k % 2] == LOADED && half_image[k % 2] == k
           && (!sequential || k == 0 || image_ended[k - 1]);
  endfunction

  // Holding an end back until the next image is loaded puts the ends of
  // two images next to each other in the window.
  function automatic bit item_open(item_t item);
    return image_open(item.image)
           && !(item.ends && hold_end[item.image] && item.image + 1 < images && !image_open(item.image + 1));
  endfunction

  task automatic step_source();
    int want;

    if (offer_valid == 2'b00) begin
      if (test_name == "random") begin
        want = random_below(4);
        if (want == 3) want = 2;
      end else if (test_name == "latency") begin
        want = 0;
        if (expect_queue.size() == 0) begin
          if (gap_count == 0) begin
            want = 1;
            gap_count = 1 + random_below(4);
          end else begin
            gap_count--;
          end
        end
      end else begin
        want = 2;
      end
      if (want > 0 && item_queue.size() > 0 && item_open(item_queue[0])) begin
        offer[0] = item_queue.pop_front();
        offer_valid[0] = 1'b1;
        if (want > 1 && item_queue.size() > 0 && item_open(item_queue[0])
            && (!offer[0].ends || (test_name == "random" && random_below(3) == 0))) begin
          offer[1] = item_queue.pop_front();
          offer_valid[1] = 1'b1;
        end
      end
    end
    alloc_valid  <= offer_valid;
    alloc_sample <= {offer_valid[1] & offer[1].sample, offer_valid[0] & offer[0].sample};
    alloc_end    <= {offer_valid[1] & offer[1].ends, offer_valid[0] & offer[0].ends};
    alloc_image  <= {2'(offer[1].image), 2'(offer[0].image)};
    alloc_x      <= {11'(offer[1].x), 11'(offer[0].x)};
    alloc_y      <= {11'(offer[1].y), 11'(offer[0].y)};
  endtask

  // RESULT SINK
  int ready_percent;

  task automatic step_sink();
    if (test_name == "random") begin
      if (edge_count % 200 == 0) begin
        case (random_below(4))
          0: ready_percent = 100;
          1: ready_percent = 70;
          2: ready_percent = 30;
          default: ready_percent = 5;
        endcase
      end
      retire_ready <= random_below(100) < ready_percent;
    end else begin
      retire_ready <= 1'b1;
    end
  endtask

  // MAIN LOOP
  bit finished;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("images=%d", images)) begin
      images = test_name == "latency" ? 1 : (test_name == "random" ? 24 : 12);
    end
    if (!$value$plusargs("clusters=%d", clusters)) begin
      clusters = test_name == "latency" ? 400 : 2048;
    end
    if (images > MAX_IMAGES) images = MAX_IMAGES;
    sequential      = test_name == "throughput" || test_name == "conflict_free";
    loader_waits    = test_name == "conflict_free";
    template_cycles = test_name == "random" ? 40 : 256;
    stall_percent   = test_name == "random" ? 20 : 0;
    ready_percent   = 100;
    random_state    = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    void'(random_next());
    latency_min     = 1 << 30;
    latency_max     = 0;
    half_state[0]   = FREE;
    half_state[1]   = FREE;
    half_image[0]   = -1;
    half_image[1]   = -1;
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
  end

  always @(posedge clk) begin
    edge_count++;
    if (rst_n && !finished) begin
      check_release();
      check_retire();
      check_alloc();
      check_banks();
      check_grants();
      step_loader();
      step_source();
      step_sink();
      if (edge_count - last_progress > 20000) begin
        fail("no progress for 20,000 cycles");
        finished = 1'b1;
      end
      if (load_next == images && item_queue.size() == 0 && offer_valid == 2'b00
          && expect_queue.size() == 0 && images_released == images && !release_pending) begin
        finished = 1'b1;
      end
      if (finished) begin
        report();
        if (errors != 0) begin
          $fatal(1, "cie_sampling_tb failed");
        end
        $finish;
      end
    end
  end

  // REPORT
  task automatic report();
    longint total;
    longint worst;
    int     counted;

    $display("test %s, LANES %0d, seed %0d: %0d entries (%0d intensities) in %0d images, %0d cycles",
             test_name, LANES, seed, retired_count, sample_count, images, edge_count);
    $display("latency from window capture to result capture: %0d to %0d cycles", latency_min, latency_max);
    $display("bank reads %0d, bank writes %0d", read_count, write_count);
    if (test_name == "throughput" || test_name == "conflict_free") begin
      total = 0;
      worst = 0;
      counted = 0;
      for (int k = 0; k < images; k++) begin
        if (image_clusters[k] == clusters) begin
          $display("image %0d: S = %0d cycles", k, end_retire[k] - first_alloc[k]);
          total += end_retire[k] - first_alloc[k];
          if (end_retire[k] - first_alloc[k] > worst) worst = end_retire[k] - first_alloc[k];
          counted++;
        end
      end
      if (counted > 0) begin
        $display("S over %0d images of %0d clusters: mean %0d, worst %0d cycles",
                 counted, clusters, total / longint'(counted), worst);
      end
    end
    if (test_name == "latency" && latency_max > 9) begin
      fail($sformatf("isolated entries took up to %0d cycles, limit 9", latency_max));
    end
    if (retired_count == 0) begin
      fail("no entry retired");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
  endtask

  final begin
    if (!finished) begin
      $display("FAIL: simulation ended before the test finished");
    end
  end

endmodule
