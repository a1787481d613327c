// Restoring divider for the five-bit quotient of the subpixel fit.
module cie_registration_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [19:0] dividend,
  input  logic [16:0] divisor,   // dividend must stay below 32 times divisor
  output logic        done,
  output logic [4:0]  quotient
);

  // SEQUENCE
  logic [2:0] steps_left;
  logic       busy;

  assign busy = steps_left != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps_left <= 3'd0;
      done       <= 1'b0;
    end else begin
      done <= steps_left == 3'd1;
      if (start) begin
        steps_left <= 3'd5;
      end else if (busy) begin
        steps_left <= steps_left - 3'd1;
      end
    end
  end

  // DATAPATH
  logic        datapath_clk;
  logic [19:0] remainder;
  logic [20:0] aligned_divisor;
  logic [21:0] trial;

  cie_clock_gate u_gate (
    .clk      (clk),
    .enable   (start | busy),
    .scan_en  (scan_en),
    .gated_clk(datapath_clk)
  );

  assign trial = {2'b00, remainder} - {1'b0, aligned_divisor};

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      remainder       <= dividend;
      aligned_divisor <= {divisor, 4'd0};
      quotient        <= 5'd0;
    end else begin
      if (!trial[21]) begin
        remainder <= trial[19:0];
      end
      aligned_divisor <= {1'b0, aligned_divisor[20:1]};
      quotient        <= {quotient[3:0], ~trial[21]};
    end
  end

endmodule
