// Corner pixel selects from the bank read words, registered per corner.
module cie_pixel_select #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [511:0]        bank_read_data,     // bank b in bits 128b+127:128b
  input  logic [4*LANES-1:0]  capture,            // lane l, corner c in bit 4l+c
  input  logic [8*LANES-1:0]  capture_bank,       // lane l, corner c in bits 8l+2c+1:8l+2c
  input  logic [12*LANES-1:0] capture_position,   // lane l, corner c in bits 12l+3c+2:12l+3c
  output logic [64*LANES-1:0] pixels              // lane l, corner c in bits 64l+16c+15:64l+16c
);

  // POSITION PER BANK AND CORNER
  // A bank is read for one lane at most, so corner c of a bank's word is
  // picked once for all lanes, and each lane then picks its corner's bank.
  logic [15:0] bank_pixel [4][4];   // [bank][corner]

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar c = 0; c < 4; c++) begin : g_corner
      logic [7:0]  position_select;
      logic [15:0] selected;

      always_comb begin
        position_select = 8'd0;
        for (int l = 0; l < LANES; l++) begin
          if (capture[4*l + c] && capture_bank[8*l + 2*c +: 2] == 2'(b)) begin
            position_select = position_select | (8'd1 << capture_position[12*l + 3*c +: 3]);
          end
        end
      end

      always_comb begin
        selected = 16'd0;
        for (int p = 0; p < 8; p++) begin
          selected = selected | ({16{position_select[p]}} & bank_read_data[128*b + 16*p +: 16]);
        end
      end

      assign bank_pixel[b][c] = selected;
    end
  end

  // CORNER REGISTERS
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar c = 0; c < 4; c++) begin : g_corner
      logic        corner_clk;
      logic [1:0]  bank;
      logic [15:0] chosen;
      logic [15:0] corner_pixel;

      assign bank = capture_bank[8*l + 2*c +: 2];

      always_comb begin
        chosen = 16'd0;
        for (int b = 0; b < 4; b++) begin
          chosen = chosen | ({16{bank == 2'(b)}} & bank_pixel[b][c]);
        end
      end

      cie_clock_gate u_gate (
        .clk      (clk),
        .enable   (capture[4*l + c]),
        .scan_en  (scan_en),
        .gated_clk(corner_clk)
      );

      always_ff @(posedge corner_clk) begin
        corner_pixel <= chosen;
      end

      assign pixels[64*l + 16*c +: 16] = corner_pixel;
    end
  end

endmodule
