// One sampling lane, from corner decode to the weighted sum.
module cie_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        dispatch_valid,
  input  logic [10:0] dispatch_x,
  input  logic [10:0] dispatch_y,
  input  logic        dispatch_half,
  input  logic [4:0]  dispatch_index,

  output logic [3:0]  request,
  output logic [31:0] request_address,   // bank b in bits 8b+7:8b
  output logic [4:0]  entry_index,
  output logic        next_valid,
  output logic [4:0]  next_index,
  input  logic [3:0]  grant,

  output logic [3:0]  capture,
  output logic [7:0]  capture_bank,      // corner c in bits 2c+1:2c
  output logic [11:0] capture_position,  // corner c in bits 3c+2:3c
  input  logic [63:0] pixels,            // corner c in bits 16c+15:16c

  output logic        result_valid,
  output logic [4:0]  result_index,
  output logic [15:0] result_value
);

  // NEXT ENTRY
  logic        next_clk;
  logic [10:0] next_x;
  logic [10:0] next_y;
  logic        next_half;

  cie_clock_gate u_next_gate (
    .clk      (clk),
    .enable   (dispatch_valid),
    .scan_en  (scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_x     <= dispatch_x;
    next_y     <= dispatch_y;
    next_half  <= dispatch_half;
    next_index <= dispatch_index;
  end

  // REFILL SOURCE
  // An entry dispatched to a lane whose mask empties in the same cycle goes
  // straight to the current registers and requests in the next cycle.
  logic        refill_valid;
  logic [10:0] source_x;
  logic [10:0] source_y;
  logic        source_half;
  logic [4:0]  source_index;

  assign refill_valid = next_valid | dispatch_valid;
  assign source_x     = next_valid ? next_x : dispatch_x;
  assign source_y     = next_valid ? next_y : dispatch_y;
  assign source_half  = next_valid ? next_half : dispatch_half;
  assign source_index = next_valid ? next_index : dispatch_index;

  // CORNER DECODE
  logic [5:0]  column;
  logic [5:0]  row;
  logic [5:0]  column_next;
  logic [5:0]  row_next;
  logic [11:0] corner_column;   // bits 2:0 of corner c in bits 3c+2:3c
  logic [7:0]  corner_row;      // bits 1:0 of corner c in bits 2c+1:2c
  logic [7:0]  refill_bank;
  logic [11:0] refill_position;
  logic [3:0]  refill_mask;
  logic [31:0] refill_address;

  assign column      = source_x[10:5];
  assign row         = source_y[10:5];
  assign column_next = (column == 6'd63) ? column : column + 6'd1;
  assign row_next    = (row == 6'd63) ? row : row + 6'd1;

  assign corner_column = {column_next[2:0], column[2:0], column_next[2:0], column[2:0]};
  assign corner_row    = {row_next[1:0], row_next[1:0], row[1:0], row[1:0]};

  for (genvar c = 0; c < 4; c++) begin : g_corner
    logic [2:0] x;
    logic [1:0] y;

    assign x = corner_column[3*c +: 3];
    assign y = corner_row[2*c +: 2];
    assign refill_bank[2*c +: 2]     = {y[1], x[2]};
    assign refill_position[3*c +: 3] = {y[0], x[1:0]};
  end

  // A neighbourhood touches at most one block in each bank. Bank b holds
  // the blocks whose column is b mod 2 and whose row is b div 2, modulo 2.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam bit BANK_COLUMN = (b % 2) == 1;
    localparam bit BANK_ROW    = (b / 2) == 1;
    logic [3:0] block_column;
    logic [4:0] block_row;

    assign block_column = (column[2] == BANK_COLUMN) ? column[5:2] : column_next[5:2];
    assign block_row    = (row[1] == BANK_ROW) ? row[5:1] : row_next[5:1];
    assign refill_mask[b] = (block_column[0] == BANK_COLUMN) && (block_row[0] == BANK_ROW);
    assign refill_address[8*b +: 8] = {source_half, block_row[4:1], block_column[3:1]};
  end

  // GRANT LOOP
  // The request is the mask, straight from its flops. The grant only
  // reaches the mask, the capture flags and two gate enables.
  logic [3:0] remaining;
  logic       empty;
  logic       advance;
  logic       finish;

  assign remaining = request & ~grant;
  assign empty     = ~|remaining;
  assign advance   = empty & refill_valid;
  assign finish    = (|request) & empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request    <= 4'b0000;
      next_valid <= 1'b0;
    end else begin
      request    <= empty ? (refill_mask & {4{refill_valid}}) : remaining;
      next_valid <= ~empty & refill_valid;
    end
  end

  // CURRENT ENTRY
  logic        current_clk;
  logic [7:0]  current_bank;
  logic [11:0] current_position;
  logic [4:0]  current_fx;
  logic [4:0]  current_fy;

  cie_clock_gate u_current_gate (
    .clk      (clk),
    .enable   (advance),
    .scan_en  (scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    request_address  <= refill_address;
    current_bank     <= refill_bank;
    current_position <= refill_position;
    current_fx       <= source_x[4:0];
    current_fy       <= source_y[4:0];
    entry_index      <= source_index;
  end

  // CORNER CAPTURE
  logic [3:0] capture_next;

  for (genvar c = 0; c < 4; c++) begin : g_capture
    assign capture_next[c] = grant[current_bank[2*c +: 2]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 4'b0000;
    end else begin
      capture <= capture_next;
    end
  end

  always_ff @(posedge clk) begin
    capture_bank     <= current_bank;
    capture_position <= current_position;
  end

  // READ STAGE
  logic       read_valid;
  logic       read_clk;
  logic [4:0] read_index;
  logic [4:0] read_fx;
  logic [4:0] read_fy;

  cie_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (finish),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_index <= entry_index;
    read_fx    <= current_fx;
    read_fy    <= current_fy;
  end

  // WEIGHT STAGE
  logic       multiply_valid;
  logic       multiply_clk;
  logic [4:0] multiply_index;
  logic [4:0] multiply_fx;
  logic [4:0] multiply_fy;

  cie_clock_gate u_multiply_gate (
    .clk      (clk),
    .enable   (read_valid),
    .scan_en  (scan_en),
    .gated_clk(multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    multiply_index <= read_index;
    multiply_fx    <= read_fx;
    multiply_fy    <= read_fy;
  end

  // CARRY-SAVE ADDITION
  function automatic logic [51:0] compress(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    logic [25:0] sum;
    logic [24:0] carry;

    sum   = a ^ b ^ c;
    carry = (a[24:0] & b[24:0]) | (a[24:0] & c[24:0]) | (b[24:0] & c[24:0]);
    return {carry, 1'b0, sum};
  endfunction

  // HORIZONTAL SUMS
  // (32 - fx) P0 + fx P1 is P0 plus, for each bit k of fx, 2^k times P1
  // where the bit is set and P0 where it is clear. Row sums stay below 2^21.
  logic [51:0] row_reduced [2];

  for (genvar r = 0; r < 2; r++) begin : g_row
    logic [15:0] left;
    logic [15:0] right;
    logic [25:0] term [6];
    logic [51:0] level_a;
    logic [51:0] level_b;
    logic [51:0] level_c;

    assign left    = pixels[32*r +: 16];
    assign right   = pixels[32*r + 16 +: 16];
    assign term[0] = 26'(left);
    for (genvar k = 0; k < 5; k++) begin : g_term
      assign term[k + 1] = 26'(multiply_fx[k] ? right : left) << k;
    end

    assign level_a        = compress(term[0], term[1], term[2]);
    assign level_b        = compress(term[3], term[4], term[5]);
    assign level_c        = compress(level_a[25:0], level_a[51:26], level_b[25:0]);
    assign row_reduced[r] = compress(level_c[25:0], level_c[51:26], level_b[51:26]);
  end

  logic        row_valid;
  logic        row_clk;
  logic [4:0]  row_index;
  logic [4:0]  row_fy;
  logic [20:0] row_top;
  logic [20:0] row_bottom;

  cie_clock_gate u_row_gate (
    .clk      (clk),
    .enable   (multiply_valid),
    .scan_en  (scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_index  <= multiply_index;
    row_fy     <= multiply_fy;
    row_top    <= row_reduced[0][20:0] + row_reduced[0][46:26];
    row_bottom <= row_reduced[1][20:0] + row_reduced[1][46:26];
  end

  // VERTICAL SUM
  // The same form along y, with 512 for the rounding, stays below 2^26. It
  // is kept as a sum and a carry until the write-back.
  logic [25:0] column_term [7];
  logic [51:0] column_a;
  logic [51:0] column_b;
  logic [51:0] column_c;
  logic [51:0] column_d;
  logic [51:0] column_reduced;

  assign column_term[0] = 26'(row_top);
  assign column_term[1] = 26'd512;
  for (genvar k = 0; k < 5; k++) begin : g_column_term
    assign column_term[k + 2] = 26'(row_fy[k] ? row_bottom : row_top) << k;
  end

  assign column_a       = compress(column_term[0], column_term[1], column_term[2]);
  assign column_b       = compress(column_term[3], column_term[4], column_term[5]);
  assign column_c       = compress(column_a[25:0], column_a[51:26], column_b[25:0]);
  assign column_d       = compress(column_c[25:0], column_c[51:26], column_b[51:26]);
  assign column_reduced = compress(column_d[25:0], column_d[51:26], column_term[6]);

  logic        column_valid;
  logic        column_clk;
  logic [25:0] column_sum;
  logic [25:0] column_carry;

  cie_clock_gate u_column_gate (
    .clk      (clk),
    .enable   (row_valid),
    .scan_en  (scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    result_index <= row_index;
    column_sum   <= column_reduced[25:0];
    column_carry <= column_reduced[51:26];
  end

  // ROUNDING
  // The last addition feeds the window entry directly.
  logic [25:0] total;

  assign total        = column_sum + column_carry;
  assign result_valid = column_valid;
  assign result_value = total[25:10];

  // PIPELINE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid     <= 1'b0;
      multiply_valid <= 1'b0;
      row_valid      <= 1'b0;
      column_valid   <= 1'b0;
    end else begin
      read_valid     <= finish;
      multiply_valid <= read_valid;
      row_valid      <= multiply_valid;
      column_valid   <= row_valid;
    end
  end

endmodule
