module cie_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  // SEED
  // The plusarg seed is mixed with the instance path, so every instance
  // draws its own sequence.
  logic [31:0] state;
  int unsigned seed;
  int unsigned changes;
  int unsigned held;

  function automatic logic [31:0] next_state(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    string path;
    if (!$value$plusargs("sync_skew_seed=%d", seed)) seed = 1;
    path = $sformatf("%m");
    state = 32'h811C_9DC5;
    for (int i = 0; i < path.len(); i++) state = (state ^ 32'(path[i])) * 32'h0100_0193;
    for (int i = 0; i < 4; i++) state = (state ^ (32'(seed >> (8 * i)) & 32'hFF)) * 32'h0100_0193;
    state = (state ^ (state >> 16)) * 32'h85EB_CA6B;
    state = (state ^ (state >> 13)) * 32'hC2B2_AE35;
    state = state ^ (state >> 16);
    if (state == 32'd0) state = 32'h0000_0001;
    changes = 0;
    held = 0;
    $display("sync skew seed %0d in %m", seed);
  end

  // FLOPS
  // The first flop may resolve a change since the last edge to the old
  // value, as after metastability. The next edge takes the input as it then
  // is, so a change is never more than one cycle late and never overtakes a
  // later one.
  logic sampled;
  logic stage1;
  logic stage2;
  logic late;

  always @(posedge clk) begin
    late = 1'b0;
    if (data_in !== sampled) begin
      state = next_state(state);
      late = state[31];
      changes = changes + 1;
      if (late) held = held + 1;
    end
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= late ? sampled : data_in;
      stage2 <= stage1;
    end
    sampled <= data_in;
  end

  assign data_out = stage2;

  final begin
    $display("sync skew in %m: %0d input changes, %0d of them one cycle late", changes, held);
  end

endmodule
