module cie_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MARGIN = 8;
  localparam real HALF_PERIOD = 5.0;

  // PORTS
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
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
  logic        scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  cie dut (.*);

  // Both clocks run at the shift speed and in phase.
  always #(HALF_PERIOD) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  // CHAIN TABLE
  // One line a chain: index, length in flops, and 1 where the chain
  // inverts an odd number of times from scan_in to scan_out.
  int length [CHAINS];
  bit invert [CHAINS];

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int flops;
    int odd;
    int lines;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    lines = 0;
    while ($fscanf(file, "%d %d %d\n", chain, flops, odd) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1) $fatal(1, "bad line in %s: %0d %0d %0d", path, chain, flops, odd);
      length[chain] = flops;
      invert[chain] = odd[0];
      lines++;
    end
    $fclose(file);
    if (lines != CHAINS) $fatal(1, "%s lists %0d chains, not %0d", path, lines, CHAINS);
  endtask

  // PATTERN
  // Zeros until the chain is flushed, a walking one, zeros for one more
  // chain length, alternating bits for one chain length, then zeros.
  function automatic bit pattern(int chain, int cycle);
    int span = length[chain] + MARGIN;
    if (cycle < span) return 1'b0;
    if (cycle == span) return 1'b1;
    if (cycle <= 2 * span) return 1'b0;
    if (cycle <= 3 * span) return cycle[0];
    return 1'b0;
  endfunction

  function automatic int last_cycle(int chain);
    return 4 * (length[chain] + MARGIN) + length[chain];
  endfunction

  // SHIFT AND COMPARE
  // scan_in takes bit k of the pattern after rising edge k, and scan_out
  // shows bit k - length after edge k. Both are handled at the falling edge.
  int mismatches [CHAINS];
  int compared [CHAINS];
  int arrival [CHAINS];

  initial begin
    int cycles;
    int failed;
    int source;
    bit seen;
    read_chains();
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
      arrival[chain] = -1;
      if (last_cycle(chain) > cycles) cycles = last_cycle(chain);
      scan_in[chain] = pattern(chain, 0);
    end

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = edge_count - length[chain];
        seen = scan_out[chain] ^ invert[chain];
        if (source >= 0 && edge_count <= last_cycle(chain)) begin
          compared[chain]++;
          if (seen != pattern(chain, source)) mismatches[chain]++;
        end
        if (seen && arrival[chain] < 0 && edge_count >= length[chain] + MARGIN) begin
          arrival[chain] = edge_count - (length[chain] + MARGIN);
        end
        scan_in[chain] = pattern(chain, edge_count);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d inverted %0d arrival %0d compared %0d mismatches %0d", chain,
               length[chain], invert[chain], arrival[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || arrival[chain] != length[chain]) failed++;
    end
    if (failed != 0) $display("SCAN FAIL %0d chains", failed);
    else $display("SCAN PASS");
    $finish;
  end

  initial begin
    #(2.0 * HALF_PERIOD * 10000);
    $fatal(1, "watchdog: the shift did not end");
  end

endmodule
