// Turns 16 frames of bit-reversed samples into natural order in place.
module cie_registration_reorder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        finished
);

  // Each access reads the entry of the previous frame and writes the new
  // sample into the same entry. Odd frames use bit-reversed addresses, so
  // the output comes in natural order exactly one frame later.

  // SEQUENCE
  logic [8:0] count;  // samples written, then 16 drain steps
  logic       draining;
  logic       step;
  logic [3:0] address;

  assign draining = count[8] & ~count[4];
  assign finished = count[8] & count[4];
  assign step     = in_valid | draining;
  assign address  = count[4] ? {count[0], count[1], count[2], count[3]} : count[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= 9'd0;
    end else if (step) begin
      count <= count + 9'd1;
    end
  end

  assign out_valid = step & (count[8:4] != 5'd0);

  // ENTRIES
  logic [31:0] entries [16];

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic entry_clk;

    cie_clock_gate u_gate (
      .clk      (clk),
      .enable   (in_valid & (address == 4'(i))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [31:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= in_data;
    end

    assign entries[i] = entry;
  end

  assign out_data = entries[address];

endmodule
