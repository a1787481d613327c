// Registration unit against the reference model's offsets.
module cie_registration_tb;

  localparam int MAX_CASES = 256;

  // DUT
  logic        clk;
  logic        rst_n;
  logic        template_write;
  logic        template_select;
  logic [7:0]  template_address;
  logic [31:0] template_data;
  logic        image_start;
  logic [1:0]  image_start_image;
  logic        image_abandon;
  logic [1:0]  image_abandon_image;
  logic [1:0]  template_free;
  logic        patch_valid;
  logic        patch_ready;
  logic [63:0] patch_data;
  logic [3:0]  patch_row;
  logic [1:0]  patch_beat;
  logic [1:0]  patch_image;
  logic        cfg_register_enable;
  logic [8:0]  cfg_override_x;
  logic [8:0]  cfg_override_y;
  logic        offset_valid;
  logic [1:0]  offset_image;
  logic [8:0]  offset_x;
  logic [8:0]  offset_y;
  logic [8:0]  measured_x;
  logic [8:0]  measured_y;

  cie_registration dut (.*, .scan_en(1'b0));

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // VECTORS
  logic [31:0] templates [256*MAX_CASES];
  logic [15:0] patches   [256*MAX_CASES];
  logic [18:0] configs   [MAX_CASES];
  logic [35:0] expected  [MAX_CASES];
  logic [31:0] count_word [1];
  string       vectors;
  int          cases;

  // MONITOR
  int          cycle;
  int          outstanding [$];   // cases started and not abandoned
  int          last_beat_cycle [4];
  int          checked;
  int          errors;
  int          case_failures;
  int          latency_min;
  int          latency_max;
  int          held;              // cycles with a beat held off
  logic        computing;         // a whole patch is in, no offset yet
  logic [1:0]  computing_image;
  logic        free_expected [2];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // An offset and the first beat of the next patch can share a cycle, so
  // the offset is taken first.
  always @(posedge clk) begin
    if (rst_n) begin
      if (template_free[0] != free_expected[0] || template_free[1] != free_expected[1]) begin
        $display("FAIL: cycle %0d, template_free %b, expected %b%b",
                 cycle, template_free, free_expected[1], free_expected[0]);
        errors++;
      end
      if (offset_valid) begin
        check_offset();
      end
      if (patch_valid && !patch_ready) begin
        held++;
      end
      if (patch_valid && patch_ready) begin
        if (patch_row == 4'd0 && patch_beat == 2'd0 && computing) begin
          $display("FAIL: cycle %0d, patch of image %0d accepted while image %0d is computed",
                   cycle, patch_image, computing_image);
          errors++;
        end
        if (patch_row == 4'd15 && patch_beat == 2'd3) begin
          last_beat_cycle[patch_image] = cycle;
          computing       = 1'b1;
          computing_image = patch_image;
        end
      end
      if (image_abandon && computing && image_abandon_image == computing_image) begin
        computing = 1'b0;
      end
      if (image_start) begin
        free_expected[image_start_image[0]] = 1'b0;
      end
      if (image_abandon) begin
        free_expected[image_abandon_image[0]] = 1'b1;
      end
    end
  end

  task automatic check_offset();
    int         index;
    int         latency;
    logic [35:0] got;
    if (outstanding.size() == 0) begin
      $display("FAIL: cycle %0d, offset of image %0d with none outstanding", cycle, offset_image);
      errors++;
      return;
    end
    index   = outstanding.pop_front();
    latency = cycle - last_beat_cycle[offset_image];
    got     = {measured_y, measured_x, offset_y, offset_x};
    free_expected[offset_image[0]] = 1'b1;
    computing = 1'b0;
    checked++;
    if (offset_image != 2'(index) || got != expected[index]) begin
      $display("FAIL: case %0d image %0d: offset (%0d, %0d) measured (%0d, %0d), expected image %0d offset (%0d, %0d) measured (%0d, %0d)",
               index, offset_image, $signed(offset_x), $signed(offset_y), $signed(measured_x), $signed(measured_y),
               index % 4, $signed(expected[index][8:0]), $signed(expected[index][17:9]),
               $signed(expected[index][26:18]), $signed(expected[index][35:27]));
      case_failures++;
      errors++;
    end
    $display("case %0d image %0d: offset (%0d, %0d) measured (%0d, %0d), %0d cycles after the last patch beat",
             index, offset_image, $signed(offset_x), $signed(offset_y), $signed(measured_x), $signed(measured_y), latency);
    if (latency < latency_min) begin
      latency_min = latency;
    end
    if (latency > latency_max) begin
      latency_max = latency;
    end
  endtask

  // STIMULUS
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic start_image(input int number, input int index);
    while (!template_free[number % 2]) begin
      @(negedge clk);
    end
    cfg_register_enable = configs[index][18];
    cfg_override_y      = configs[index][17:9];
    cfg_override_x      = configs[index][8:0];
    image_start         = 1'b1;
    image_start_image   = 2'(number);
    @(negedge clk);
    image_start         = 1'b0;
    cfg_register_enable = 1'($urandom);
    cfg_override_x      = 9'($urandom);
    cfg_override_y      = 9'($urandom);
  endtask

  task automatic write_template(input int number, input int index, input int gap_percent);
    for (int k = 0; k < 256; k++) begin
      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
      end
      template_write   = 1'b1;
      template_select  = 1'(number);
      template_address = 8'(k);
      template_data    = templates[256*index + k];
      @(negedge clk);
      template_write   = 1'b0;
      template_address = 8'($urandom);
    end
  endtask

  // Sends beats first..last-1 of the patch; full rate puts twelve idle
  // cycles between rows, as on the image bus.
  task automatic send_patch(input int number, input int index, input int first, input int last,
                            input int gap_percent, input bit compressed);
    for (int beat = first; beat < last; beat++) begin
      if (beat % 4 == 0 && beat != first && !compressed) begin
        idle(12);
      end
      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
      end
      patch_valid = 1'b1;
      patch_image = 2'(number);
      patch_row   = 4'(beat / 4);
      patch_beat  = 2'(beat % 4);
      for (int i = 0; i < 4; i++) begin
        patch_data[16*i +: 16] = patches[256*index + 4*beat + i];
      end
      while (!patch_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      patch_valid = 1'b0;
      patch_data  = {$urandom, $urandom};
    end
  endtask

  task automatic abandon(input int number);
    image_abandon       = 1'b1;
    image_abandon_image = 2'(number);
    @(negedge clk);
    image_abandon       = 1'b0;
  endtask

  int number;
  int mode;
  int gap;
  int abandoned;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "missing +vectors=DIR");
    end
    $readmemh({vectors, "/registration_count.hex"}, count_word);
    cases = int'(count_word[0]);
    if (cases == 0 || cases > MAX_CASES) begin
      $fatal(1, "bad case count %0d", cases);
    end
    $readmemh({vectors, "/registration_template.hex"}, templates);
    $readmemh({vectors, "/registration_patch.hex"}, patches);
    $readmemh({vectors, "/registration_config.hex"}, configs);
    $readmemh({vectors, "/registration_expected.hex"}, expected);

    cycle               = 0;
    checked             = 0;
    errors              = 0;
    case_failures       = 0;
    abandoned           = 0;
    latency_min         = 1 << 30;
    latency_max         = 0;
    held                = 0;
    computing           = 1'b0;
    free_expected[0]    = 1'b1;
    free_expected[1]    = 1'b1;
    rst_n               = 1'b0;
    template_write      = 1'b0;
    template_select     = 1'b0;
    template_address    = 8'd0;
    template_data       = 32'd0;
    image_start         = 1'b0;
    image_start_image   = 2'd0;
    image_abandon       = 1'b0;
    image_abandon_image = 2'd0;
    patch_valid         = 1'b0;
    patch_data          = 64'd0;
    patch_row           = 4'd0;
    patch_beat          = 2'd0;
    patch_image         = 2'd0;
    cfg_register_enable = 1'b1;
    cfg_override_x      = 9'd0;
    cfg_override_y      = 9'd0;
    idle(4);
    rst_n = 1'b1;
    idle(2);

    // Image numbers follow the case index, so case i is image i mod 4 and
    // an abandoned image takes the number of the case after it.
    number = 0;
    for (int index = 0; index < cases; index++) begin
      mode = index % 4;
      gap  = (mode == 1 || mode == 3) ? 25 : 0;

      if (index % 6 == 5) begin
        // Abandoned image in place of this case, then the case itself.
        start_image(index, index);
        write_template(index, index, gap);
        if (index % 12 == 5) begin
          send_patch(index, index, 0, 1 + int'($urandom_range(62)), gap, mode >= 2);
        end else begin
          send_patch(index, index, 0, 64, gap, mode >= 2);
          idle($urandom_range(600));
        end
        abandon(index);
        abandoned++;
        idle(3);
      end

      start_image(index, index);
      outstanding.push_back(index);
      write_template(index, index, gap);
      if (mode < 2) begin
        idle(384 + 6);
      end
      send_patch(index, index, 0, 64, gap, mode >= 2);
      if (mode < 2) begin
        idle(6 + 384);
      end
    end

    for (int i = 0; i < 5000 && outstanding.size() != 0; i++) begin
      @(negedge clk);
    end
    idle(50);

    if (outstanding.size() != 0) begin
      $display("FAIL: %0d cases without an offset", outstanding.size());
      errors += outstanding.size();
    end
    if (held == 0) begin
      $display("FAIL: no patch beat was ever held off");
      errors++;
    end
    $display("cie_registration: %0d cases checked, %0d abandoned images, %0d cycles of held beats, latency from last patch beat %0d to %0d cycles",
             checked, abandoned, held, latency_min, latency_max);
    $display("%0d passed, %0d failed", checked - case_failures, errors);
    if (errors != 0) begin
      $fatal(1, "cie_registration check failed");
    end
    $finish;
  end

endmodule
