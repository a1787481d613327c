// Bit-exact check of the FFT engine against the reference model.
module cie_fft16_tb;

  localparam int MAX_FRAMES = 4096;

  logic        clk;
  logic        rst_n;
  logic        clear;
  logic        enable;
  logic        in_valid;
  logic [31:0] in_data;
  logic        out_valid;
  logic [31:0] out_data;

  cie_fft16 dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .clear    (clear),
    .enable   (enable),
    .in_valid (in_valid),
    .in_data  (in_data),
    .out_valid(out_valid),
    .out_data (out_data)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic [31:0] inputs   [16*MAX_FRAMES];
  logic [31:0] expected [16*MAX_FRAMES];
  logic [31:0] count_word [1];
  string       vectors;
  int          samples;
  int          received;
  int          errors;
  int          gap_percent;

  // OUTPUT CHECK
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (received >= samples) begin
        $display("FAIL: output %0d beyond the %0d expected", received, samples);
        errors++;
      end else if (out_data !== expected[received]) begin
        if (errors < 40) begin
          $display("FAIL: frame %0d position %0d got %08x expected %08x",
                   received / 16, received % 16, out_data, expected[received]);
        end
        errors++;
      end
      received++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "missing +vectors=DIR");
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 30;
    end
    $readmemh({vectors, "/fft_count.hex"}, count_word);
    samples = 16 * int'(count_word[0]);
    if (samples == 0 || samples > 16 * MAX_FRAMES) begin
      $fatal(1, "bad frame count %0d", samples / 16);
    end
    $readmemh({vectors, "/fft_input.hex"}, inputs);
    $readmemh({vectors, "/fft_expected.hex"}, expected);

    received = 0;
    errors   = 0;
    rst_n    = 1'b0;
    clear    = 1'b0;
    enable   = 1'b0;
    in_valid = 1'b0;
    in_data  = 32'd0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;

    // Random idle cycles between samples freeze the engine.
    for (int i = 0; i < samples; i++) begin
      while ($urandom_range(99) < gap_percent) begin
        enable   = 1'b0;
        in_valid = 1'b0;
        in_data  = $urandom;
        @(negedge clk);
      end
      enable   = 1'b1;
      in_valid = 1'b1;
      in_data  = inputs[i];
      @(negedge clk);
    end

    // Flush with dummy samples.
    for (int i = 0; i < 200 && received < samples; i++) begin
      enable   = ($urandom_range(99) >= gap_percent);
      in_valid = 1'b0;
      in_data  = $urandom;
      @(negedge clk);
    end
    enable = 1'b0;
    repeat (5) @(negedge clk);

    if (received != samples) begin
      $display("FAIL: %0d outputs, expected %0d", received, samples);
      errors++;
    end
    $display("cie_fft16: %0d frames, %0d samples compared, %0d mismatches", samples / 16, received, errors);
    if (errors != 0) begin
      $fatal(1, "cie_fft16 check failed");
    end
    $display("PASS cie_fft16");
    $finish;
  end

endmodule
