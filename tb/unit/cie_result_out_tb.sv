module cie_result_out_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        port_rst_n;
  logic [1:0]  retire_valid;
  logic [1:0]  retire_sample;
  logic [1:0]  retire_end;
  logic [31:0] retire_value;
  logic        retire_ready;
  logic        res_valid;
  logic        res_ready;
  logic        res_last;
  logic [3:0]  res_keep;
  logic [63:0] res_data;

  cie_result_out dut (.*);

  always #5 clk = ~clk;

  // STIMULUS
  typedef struct {
    bit        sample;
    bit        last;
    bit [15:0] value;
  } entry_t;

  typedef struct {
    bit        is_end;
    bit [15:0] value;
    int        edge_taken;
  } token_t;

  typedef struct {
    bit [3:0]  keep;
    bit        last;
    bit [63:0] data;
    int        closed;   // edge at which the beat closed
    bit        by_age;
  } beat_t;

  entry_t pending[$];
  token_t tokens[$];
  beat_t  expected[$];
  int     errors;
  int     cycle;
  int     offer_mode;    // 0 random, 1 two a cycle
  int     ready_mode;    // 0 always, 1 random
  bit     model_on;
  int     offered;
  int     beats_seen;
  int     intensities_seen;
  int     partial_beats;
  int     empty_last_beats;
  int     worst_closed_latency;
  int     worst_wait_latency;
  int     ready_low_cycles;
  bit     hold_off;
  bit     port_reset_seen;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic add_image(input int clusters, input bit marker);
    entry_t item;
    for (int index = 0; index < clusters; index++) begin
      item.sample = 1'b1;
      item.last   = index == clusters - 1 && !marker;
      item.value  = 16'($urandom);
      pending.push_back(item);
    end
    if (marker || clusters == 0) begin
      item.sample = 1'b0;
      item.last   = 1'b1;
      item.value  = 16'd0;
      pending.push_back(item);
    end
  endtask

  // DRIVER
  // Inputs change on the falling edge and are held until retire_ready takes them.
  always @(negedge clk) begin
    int count;
    if (hold_off) begin
      offered = 0;
    end else if (offered == 0) begin
      count = offer_mode == 1 ? 2 : $urandom_range(0, 2);
      if (count > pending.size()) begin
        count = pending.size();
      end
      offered = count;
    end
    retire_valid  = 2'b00;
    retire_sample = 2'b00;
    retire_end    = 2'b00;
    retire_value  = 32'd0;
    for (int slot = 0; slot < offered; slot++) begin
      retire_valid[slot]           = 1'b1;
      retire_sample[slot]          = pending[slot].sample;
      retire_end[slot]             = pending[slot].last;
      retire_value[16 * slot +: 16] = pending[slot].value;
    end
    res_ready = ready_mode == 0 ? 1'b1 : ($urandom_range(0, 9) < 7);
  end

  // REFERENCE PACKING
  // The beat closes when full or ended; otherwise it leaves once its oldest
  // intensity has waited two cycles.
  bit [63:0] model_data;
  int        model_count;
  int        model_oldest;

  task automatic model_close(input bit last, input bit by_age);
    beat_t beat;
    beat.keep   = 4'(16'hf >> (4 - model_count));
    beat.last   = last;
    beat.data   = model_data;
    beat.closed = cycle;
    beat.by_age = by_age;
    expected.push_back(beat);
    model_count = 0;
    model_data  = 64'd0;
  endtask

  task automatic model_step(input int taken);
    for (int slot = 0; slot < taken; slot++) begin
      if (retire_sample[slot]) begin
        if (model_count == 0) begin
          model_oldest = cycle;
        end
        model_data[16 * model_count +: 16] = retire_value[16 * slot +: 16];
        model_count++;
      end
      if (retire_end[slot]) begin
        model_close(1'b1, 1'b0);
      end else if (model_count == 4) begin
        model_close(1'b0, 1'b0);
      end
    end
    if (model_count > 0 && cycle - model_oldest >= 2) begin
      model_close(1'b0, 1'b1);
    end
  endtask

  // MONITOR
  always @(posedge clk) begin
    int taken;
    cycle++;
    if (rst_n && port_rst_n) begin
      taken = 0;
      if (retire_ready) begin
        taken = offered;
      end
      for (int slot = 0; slot < taken; slot++) begin
        token_t token;
        if (retire_sample[slot]) begin
          token.is_end     = 1'b0;
          token.value      = retire_value[16 * slot +: 16];
          token.edge_taken = cycle;
          tokens.push_back(token);
        end
        if (retire_end[slot]) begin
          token.is_end     = 1'b1;
          token.value      = 16'd0;
          token.edge_taken = cycle;
          tokens.push_back(token);
        end
      end
      if (model_on) begin
        model_step(taken);
      end
      if (offered > 0 && !retire_ready && res_ready) begin
        ready_low_cycles++;
      end
      for (int slot = 0; slot < taken; slot++) begin
        void'(pending.pop_front());
      end
      if (taken > 0) begin
        offered = 0;
      end
      if (res_valid && res_ready) begin
        check_beat();
      end
    end else if (port_reset_seen && res_valid) begin
      fail("res_valid high in reset");
    end
    port_reset_seen = !port_rst_n;
  end

  task automatic check_beat();
    int count;
    int newest;
    int oldest;
    beat_t beat;
    count  = 0;
    newest = 0;
    oldest = cycle;
    beats_seen++;
    if (!(res_keep inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
      fail($sformatf("keep %b not filled from 0", res_keep));
    end
    if (res_keep == 4'b0000 && !res_last) begin
      fail("empty beat without last");
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (res_keep[lane]) begin
        token_t token;
        count++;
        if (tokens.size() == 0 || tokens[0].is_end) begin
          fail("intensity out of order or across an image end");
          return;
        end
        token = tokens.pop_front();
        if (token.value != res_data[16 * lane +: 16]) begin
          fail($sformatf("lane %0d value %h expected %h", lane, res_data[16 * lane +: 16], token.value));
        end
        newest = token.edge_taken > newest ? token.edge_taken : newest;
        oldest = token.edge_taken < oldest ? token.edge_taken : oldest;
        if (ready_mode == 0 && cycle - token.edge_taken > worst_wait_latency) begin
          worst_wait_latency = cycle - token.edge_taken;
        end
        if (ready_mode == 0 && cycle > token.edge_taken + 4) begin
          fail($sformatf("intensity taken at %0d left at %0d", token.edge_taken, cycle));
        end
      end
    end
    intensities_seen += count;
    if (res_last) begin
      if (tokens.size() == 0 || !tokens[0].is_end) begin
        fail("last beat before the image end was taken");
      end else begin
        newest = tokens[0].edge_taken > newest ? tokens[0].edge_taken : newest;
        void'(tokens.pop_front());
      end
    end
    if (res_keep == 4'b0000) begin
      empty_last_beats++;
    end else if (!res_last && res_keep != 4'b1111) begin
      partial_beats++;
      if (ready_mode == 0 && cycle < oldest + 3) begin
        fail($sformatf("partial beat left at %0d, oldest taken at %0d", cycle, oldest));
      end
    end
    if (ready_mode == 0 && (res_last || res_keep == 4'b1111)) begin
      if (cycle - newest > worst_closed_latency) begin
        worst_closed_latency = cycle - newest;
      end
    end
    if (model_on) begin
      if (expected.size() == 0) begin
        fail("beat not expected by the reference");
        return;
      end
      beat = expected.pop_front();
      if (beat.keep != res_keep || beat.last != res_last || beat.data != res_data) begin
        fail($sformatf("beat keep %b last %b, reference keep %b last %b", res_keep, res_last, beat.keep, beat.last));
      end
      if (!beat.by_age && cycle > beat.closed + 2) begin
        fail($sformatf("full or last beat closed at %0d left at %0d", beat.closed, cycle));
      end
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((pending.size() > 0 || tokens.size() > 0 || offered > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (6) @(posedge clk);
    if (pending.size() > 0 || tokens.size() > 0) begin
      fail($sformatf("%0d entries and %0d tokens left undelivered", pending.size(), tokens.size()));
    end
  endtask

  task automatic apply_reset();
    port_rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    port_rst_n = 1'b1;
  endtask

  // WATCHDOG
  initial begin
    #5_000_000;
    $display("FAIL cie_result_out: time-out with %0d entries and %0d tokens outstanding", pending.size(), tokens.size());
    $fatal(1);
  end

  // SEQUENCE
  initial begin
    int seed;
    int start_cycle;
    int full_beats;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rst_n        = 1'b0;
    port_rst_n   = 1'b0;
    offer_mode   = 0;
    ready_mode   = 0;
    model_on     = 1'b1;
    offered      = 0;
    retire_valid = 2'b00;
    res_ready    = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    port_rst_n = 1'b1;

    // Random images, result stream always ready
    for (int image = 0; image < 400; image++) begin
      add_image($urandom_range(0, 11), $urandom_range(0, 3) == 0);
    end
    wait_drained(20000);
    if (expected.size() != 0) begin
      fail($sformatf("%0d reference beats never seen", expected.size()));
    end
    $display("ready stream: %0d beats, %0d intensities, %0d partial, %0d empty last",
             beats_seen, intensities_seen, partial_beats, empty_last_beats);
    $display("ready stream: worst latency %0d cycles for full or last beats, %0d for any intensity",
             worst_closed_latency, worst_wait_latency);
    if (worst_closed_latency > 2 || worst_wait_latency > 4) begin
      fail("latency budget exceeded");
    end

    // Two entries offered every cycle
    offer_mode = 1;
    for (int image = 0; image < 400; image++) begin
      add_image($urandom_range(0, 11), $urandom_range(0, 3) == 0);
    end
    wait_drained(20000);

    // Random stalls on the result stream
    model_on   = 1'b0;
    ready_mode = 1;
    offer_mode = 0;
    for (int image = 0; image < 400; image++) begin
      add_image($urandom_range(0, 11), $urandom_range(0, 3) == 0);
    end
    wait_drained(40000);
    offer_mode = 1;
    for (int image = 0; image < 400; image++) begin
      add_image($urandom_range(0, 11), $urandom_range(0, 3) == 0);
    end
    wait_drained(40000);

    // Throughput: one long image at two entries a cycle
    ready_mode       = 0;
    model_on         = 1'b1;
    model_count      = 0;
    model_data       = 64'd0;
    expected.delete();
    ready_low_cycles = 0;
    beats_seen       = 0;
    partial_beats    = 0;
    repeat (4) @(posedge clk);
    start_cycle = cycle;
    add_image(2000, 1'b0);
    wait_drained(5000);
    $display("throughput: 2000 intensities in %0d beats, %0d cycles with retire_ready low, %0d partial beats",
             beats_seen, ready_low_cycles, partial_beats);
    if (beats_seen != 500 || ready_low_cycles != 0 || partial_beats != 0) begin
      fail("two entries a cycle not sustained in full beats");
    end

    // Reset with entries in flight
    offer_mode = 0;
    for (int image = 0; image < 20; image++) begin
      add_image($urandom_range(1, 11), 1'b0);
    end
    repeat (15) @(posedge clk);
    @(negedge clk);
    hold_off = 1'b1;
    apply_reset();
    pending.delete();
    tokens.delete();
    expected.delete();
    model_count = 0;
    model_data  = 64'd0;
    repeat (5) @(posedge clk);
    hold_off = 1'b0;
    if (res_valid) begin
      fail("res_valid after reset");
    end
    for (int image = 0; image < 50; image++) begin
      add_image($urandom_range(0, 11), $urandom_range(0, 3) == 0);
    end
    wait_drained(5000);

    if (errors == 0) begin
      $display("PASS cie_result_out seed %0d", seed);
    end else begin
      $display("FAIL cie_result_out seed %0d: %0d errors", seed, errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
