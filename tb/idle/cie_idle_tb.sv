module cie_idle_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real RING_PERIOD = 10.0;
  localparam real RESET_LENGTH = 200.0;
  localparam int  RESET_GAP_RING_CYCLES = 50;   // quiet ring after the resets, before the first frame
  localparam int  FRAME_RETURN_LIMIT = 40;      // ring cycles for a frame to come out at the east
  localparam int  STATUS_READS = 40;
  localparam int  SETTLE_CYCLES = 500;          // core cycles between the last frame and the window
  localparam int  MIN_WINDOW_CYCLES = 2000;
  localparam int  CONFIG_ENTRIES = 32;

  localparam logic [6:0]  ADDRESS_ID = 7'h00;
  localparam logic [6:0]  ADDRESS_STATUS = 7'h10;
  localparam logic [31:0] IDENTIFICATION = 32'h4349_4501;
  localparam int          STATUS_CONFIGURED = 4;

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

  // RUN SETTINGS
  real   core_period;
  int    window_cycles;
  string config_file;
  string vcd_file;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.88888;
    if (!$value$plusargs("window_cycles=%d", window_cycles)) window_cycles = 4500;
    if (!$value$plusargs("config=%s", config_file)) config_file = "tests/cases/idle_config.hex";
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "idle_window.vcd";
  end

  // CLOCKS
  initial begin
    forever #(core_period / 2.0) clk = ~clk;
  end

  // The ring clock starts off the core clock's grid, since the two are asynchronous.
  initial begin
    #3.217;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // FAILURES
  int unknown_valid = 0;

  task automatic stop_failed(input string message);
    $display("IDLE FAIL at %0.3f ns: %s", $realtime, message);
    $finish;
  endtask

  // RING RECEIVER
  // Bytes at the east are sampled in the low phase of the ring clock.
  logic [7:0] east_bytes [0:7];
  int         east_count = 0;
  int         east_length = 0;
  int         east_frames = 0;

  always @(negedge ring_clk) begin
    if (ring_e_valid === 1'b1) begin
      if (east_count < 8) east_bytes[east_count] = ring_e_data;
      east_count++;
    end else begin
      if (ring_e_valid !== 1'b0 && ring_rst_n === 1'b1) unknown_valid++;
      if (east_count > 0) begin
        east_length = east_count;
        east_frames++;
      end
      east_count = 0;
    end
  end

  // RING FRAMES
  // A six-byte frame with valid low after it. This node has executed it if
  // it comes out with the done flag set and the hop count unchanged.
  task automatic ring_frame(input logic [7:0] hop, input logic [7:0] command, input logic [31:0] data,
                            output logic [31:0] value, output bit executed);
    logic [7:0] bytes [0:5];
    int frames_before, waited;
    bytes = '{hop, command, data[7:0], data[15:8], data[23:16], data[31:24]};
    frames_before = east_frames;
    foreach (bytes[k]) begin
      @(negedge ring_clk);
      ring_w_valid = 1'b1;
      ring_w_data = bytes[k];
    end
    @(negedge ring_clk);
    ring_w_valid = 1'b0;
    ring_w_data = '0;
    waited = 0;
    while (east_frames == frames_before && waited < FRAME_RETURN_LIMIT) begin
      @(negedge ring_clk);
      waited++;
    end
    value = {east_bytes[5], east_bytes[4], east_bytes[3], east_bytes[2]};
    executed = east_frames != frames_before && east_length == 6 && east_bytes[0] === {1'b1, hop[6:0]}
               && east_bytes[1] === command;
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic register_read(input logic [6:0] address, output logic [31:0] value);
    bit executed;
    ring_frame(8'h00, {1'b0, address}, 32'd0, value, executed);
    if (!executed) stop_failed($sformatf("the read of register %h came back unexecuted", address));
  endtask

  // CONFIGURATION
  // Each entry is a hop byte, a command byte and the data, in 12 hex digits.
  logic [47:0] config_entries [0:CONFIG_ENTRIES-1];

  task automatic load_configuration();
    int count;
    foreach (config_entries[i]) config_entries[i] = 'x;
    $readmemh(config_file, config_entries);
    count = 0;
    while (count < CONFIG_ENTRIES && !$isunknown(config_entries[count])) count++;
    if (count == 0) stop_failed({"no configuration entries in ", config_file});

    for (int i = 0; i < count; i++) begin
      logic [7:0] hop, command;
      logic [31:0] data, value;
      bit executed;
      {hop, command, data} = config_entries[i];
      ring_frame(hop, command, data, value, executed);
      if (!executed) stop_failed($sformatf("entry %0d (command %h) was not executed by the node", i, command));
      $display("IDLE CONFIG command %h data %h", command, data);
    end

    // Read-back of every register written
    for (int i = 0; i < count; i++) begin
      logic [31:0] value;
      if (config_entries[i][39]) begin
        register_read(config_entries[i][38:32], value);
        if (value !== config_entries[i][31:0]) begin
          stop_failed($sformatf("register %h reads %h after writing %h", config_entries[i][38:32], value,
                                config_entries[i][31:0]));
        end
      end
    end
  endtask

  // The core has taken the configuration once STATUS shows it configured
  // and the loader offers img_ready.
  task automatic wait_configured();
    logic [31:0] value;
    int reads;
    reads = 0;
    do begin
      register_read(ADDRESS_STATUS, value);
      reads++;
    end while (!(value[STATUS_CONFIGURED] === 1'b1 && img_ready === 1'b1) && reads < STATUS_READS);
    if (value[STATUS_CONFIGURED] !== 1'b1 || img_ready !== 1'b1) begin
      stop_failed($sformatf("the configuration did not take effect: STATUS %h, img_ready %b after %0d reads",
                            value, img_ready, reads));
    end
    if (value[3:0] !== 4'd0) stop_failed($sformatf("STATUS %h shows an error", value));
    $display("IDLE STATUS %h after %0d reads", value, reads);
  endtask

  // WINDOW MONITOR
  // Nothing may move at the ports while activity is recorded.
  bit in_window = 1'b0;
  bit window_started = 1'b0;
  int window_faults = 0;

  always @(negedge clk) begin
    if (in_window) begin
      if (img_ready !== 1'b1 || res_valid !== 1'b0 || coord_e_valid !== 1'b0 || ring_e_valid !== 1'b0) begin
        if (window_faults == 0) begin
          $display("IDLE NOTE at %0.3f ns: img_ready %b res_valid %b coord_e_valid %b ring_e_valid %b", $realtime,
                   img_ready, res_valid, coord_e_valid, ring_e_valid);
        end
        window_faults++;
      end
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] value;
    real start_ns;
    #(RESET_LENGTH);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_GAP_RING_CYCLES) @(negedge ring_clk);

    register_read(ADDRESS_ID, value);
    if (value !== IDENTIFICATION) stop_failed($sformatf("ID reads %h", value));
    load_configuration();
    wait_configured();
    if (unknown_valid != 0) stop_failed($sformatf("ring_e_valid was unknown %0d times", unknown_valid));

    if (window_cycles < MIN_WINDOW_CYCLES) stop_failed($sformatf("a window of %0d cycles is too short", window_cycles));
    repeat (SETTLE_CYCLES) @(negedge clk);
    @(posedge clk);
    start_ns = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(1, dut);
    in_window = 1'b1;
    window_started = 1'b1;
    repeat (window_cycles) @(posedge clk);
    in_window = 1'b0;
    $dumpflush;
    $display("IDLE WINDOW %0.3f %0.3f %0d", start_ns, $realtime, window_cycles);
    if (window_faults != 0) stop_failed($sformatf("the ports moved in %0d cycles of the window", window_faults));
    $display("IDLE PASS");
    $finish;
  end

  initial begin
    #(RESET_LENGTH + 50000.0);
    if (!window_started) stop_failed("watchdog: the window never started");
  end

endmodule
