module cie_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.88888;
  localparam real RING_PERIOD = 10.0;
  localparam real RESET_LENGTH = 100.0;
  localparam real IDLE_TIME = 300.0;
  localparam int  TEMPLATE_BEATS = 128;
  localparam int  PIXEL_BEATS = 1024;
  localparam int  COORD_BEATS = 8;
  localparam int  TRAFFIC_CYCLES = 6000;

  // PORTS
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        coord_w_valid = 1'b0;
  logic        coord_w_ready;
  logic [63:0] coord_w_data = '0;
  logic        coord_e_valid;
  logic        coord_e_ready = 1'b1;
  logic [63:0] coord_e_data;
  logic        ring_w_valid = 1'b0;
  logic [7:0]  ring_w_data = '0;
  logic        ring_e_valid;
  logic [7:0]  ring_e_data;
  logic        img_valid = 1'b0;
  logic        img_ready;
  logic [5:0]  img_ctrl = '0;
  logic [63:0] img_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic        res_last;
  logic [3:0]  res_keep;
  logic [63:0] res_data;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  cie dut (.*);

  // The ring clock starts out of phase with the core clock, as the two are asynchronous.
  always #(CORE_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PERIOD / 3.0);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // CONTROL OUTPUTS
  // From the end of the first reset on, every control output is sampled
  // at each falling edge of the core clock. Each signal's first unknown
  // value is reported once in each phase.
  string phase = "power-up reset";
  bit    checking = 1'b0;
  int    unknown_count = 0;
  int    result_cycles = 0;
  string reported [string];

  task automatic expect_known(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (!reported.exists({phase, name})) begin
        reported[{phase, name}] = name;
        $error("%0.3f ns, %s: %s is %b", $realtime, phase, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      expect_known("coord_w_ready", 16'(coord_w_ready));
      expect_known("coord_e_valid", 16'(coord_e_valid));
      expect_known("img_ready", 16'(img_ready));
      expect_known("res_valid", 16'(res_valid));
      expect_known("ring_e_valid", 16'(ring_e_valid));
      expect_known("scan_out", scan_out);
      if (res_valid === 1'b1) begin
        expect_known("res_last", 16'(res_last));
        expect_known("res_keep", 16'(res_keep));
        result_cycles++;
      end
    end
  end

  // TRAFFIC
  // One image of known data, and a few coordinate beats for it, so that
  // the image table, the pairing and the result path leave their reset
  // state. The data is not checked. Ready is sampled in the low phase of
  // the clock, before the edge that makes the transfer.
  task automatic send_image();
    bit taken;
    @(negedge clk);
    for (int beat = 0; beat < TEMPLATE_BEATS + PIXEL_BEATS; beat++) begin
      bit pixel_part = beat >= TEMPLATE_BEATS;
      int position = pixel_part ? beat - TEMPLATE_BEATS : beat;
      int last = pixel_part ? PIXEL_BEATS - 1 : TEMPLATE_BEATS - 1;
      img_valid = 1'b1;
      img_ctrl = {1'b0, 2'd0, position == last, position == 0, pixel_part};
      img_data = {$urandom(), $urandom()};
      do begin
        #(CORE_PERIOD / 4.0);
        taken = img_ready === 1'b1;
        @(negedge clk);
      end while (!taken);
    end
    img_valid = 1'b0;
    img_ctrl = '0;
    img_data = '0;
  endtask

  function automatic logic [31:0] coordinate(int x, int y, bit last, logic [5:0] sequence_part);
    return {sequence_part, 1'b1, last, 2'd0, 11'(y), 11'(x)};
  endfunction

  task automatic send_coordinates();
    bit taken;
    @(negedge clk);
    for (int beat = 0; beat < COORD_BEATS; beat++) begin
      bit last = beat == COORD_BEATS - 1;
      coord_w_valid = 1'b1;
      coord_w_data = {coordinate($urandom_range(2047), $urandom_range(2047), last, 6'(beat >> 6)),
                      coordinate($urandom_range(2047), $urandom_range(2047), last, 6'(beat))};
      do begin
        #(CORE_PERIOD / 4.0);
        taken = coord_w_ready === 1'b1;
        @(negedge clk);
      end while (!taken);
    end
    coord_w_valid = 1'b0;
    coord_w_data = '0;
  endtask

  // SEQUENCE
  initial begin
    // Power-up: both resets low from the start, with unknown state inside.
    #(RESET_LENGTH);
    checking = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    phase = "after both resets";
    #(IDLE_TIME);

    phase = "traffic after both resets";
    fork
      send_image();
      send_coordinates();
    join
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    $display("traffic: res_valid was high in %0d cycles", result_cycles);

    phase = "core reset";
    @(negedge clk);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    phase = "after the core reset";
    #(IDLE_TIME);

    phase = "ring reset";
    #(RING_PERIOD / 7.0);
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    ring_rst_n = 1'b1;
    phase = "after the ring reset";
    #(IDLE_TIME);

    if (unknown_count != 0) $error("%0d unknown control output samples", unknown_count);
    else $display("RESET PASS");
    $finish;
  end

  initial begin
    #(20000.0);
    $fatal(1, "watchdog: %s did not end", phase);
  end

endmodule
