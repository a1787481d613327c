// Streaming 16-point FFT taking natural order and giving bit-reversed bins.
module cie_fft16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,      // restart the frame count
  input  logic        enable,     // take in_data and advance one sample
  input  logic        in_valid,
  input  logic [31:0] in_data,    // {im, re}
  output logic        out_valid,
  output logic [31:0] out_data    // {im, re}, bin bitrev4(position)
);

  // Enabled cycles from a sample at in_data to its result at out_data.
  localparam int LATENCY = 22;

  // FRAME COUNT AND VALID TAGS
  logic [3:0]         count;
  logic [3:0]         count_next;
  logic [LATENCY-1:0] tags;
  logic               advanced;

  always_comb begin
    if (!rst_n || clear) begin
      count_next = 4'd0;
    end else if (enable) begin
      count_next = count + 4'd1;
    end else begin
      count_next = count;
    end
  end

  always_ff @(posedge clk) begin
    count <= count_next;
    if (!rst_n || clear) begin
      tags <= '0;
    end else if (enable) begin
      tags <= {tags[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advanced <= 1'b0;
    end else begin
      advanced <= enable & ~clear;
    end
  end

  assign out_valid = tags[LATENCY-1] & advanced;

  // DATAPATH CLOCK
  logic datapath_clk;

  cie_clock_gate u_datapath_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(datapath_clk)
  );

  // INPUT REGISTER
  logic [31:0] sample;

  always_ff @(posedge datapath_clk) begin
    sample <= in_data;
  end

  // STAGES
  logic [31:0] stage0_out;
  logic [31:0] stage1_out;
  logic [31:0] stage2_out;

  cie_fft_stage #(
    .SPAN  (8),
    .OFFSET(1)
  ) u_stage0 (
    .clk         (clk),
    .datapath_clk(datapath_clk),
    .count       (count),
    .count_next  (count_next),
    .data_in     (sample),
    .data_out    (stage0_out)
  );

  cie_fft_stage #(
    .SPAN  (4),
    .OFFSET(11)
  ) u_stage1 (
    .clk         (clk),
    .datapath_clk(datapath_clk),
    .count       (count),
    .count_next  (count_next),
    .data_in     (stage0_out),
    .data_out    (stage1_out)
  );

  cie_fft_stage #(
    .SPAN  (2),
    .OFFSET(17)
  ) u_stage2 (
    .clk         (clk),
    .datapath_clk(datapath_clk),
    .count       (count),
    .count_next  (count_next),
    .data_in     (stage1_out),
    .data_out    (stage2_out)
  );

  cie_fft_stage #(
    .SPAN  (1),
    .OFFSET(20)
  ) u_stage3 (
    .clk         (clk),
    .datapath_clk(datapath_clk),
    .count       (count),
    .count_next  (count_next),
    .data_in     (stage2_out),
    .data_out    (out_data)
  );

endmodule
