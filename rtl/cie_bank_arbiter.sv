// Pixel bank arbiter, oldest lane first, with the loader's write slot.
module cie_bank_arbiter #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [4*LANES-1:0]  request,           // lane l, bank b in bit 4l+b
  input  logic [32*LANES-1:0] request_address,   // lane l, bank b in bits 32l+8b+7:32l+8b
  input  logic [5*LANES-1:0]  entry_index,
  input  logic [LANES-1:0]    next_valid,
  input  logic [5*LANES-1:0]  next_index,
  input  logic [LANES-1:0]    dispatch_valid,
  input  logic [4:0]          head_index,
  output logic [4*LANES-1:0]  grant,

  input  logic                load_announce,
  input  logic [1:0]          load_announce_bank,
  input  logic                load_write,
  input  logic [1:0]          load_write_bank,
  input  logic [7:0]          load_write_address,
  input  logic [127:0]        load_write_data,

  output logic [3:0]          bank_enable,
  output logic [3:0]          bank_write,
  output logic [31:0]         bank_address,
  output logic [127:0]        bank_write_data
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  function automatic int pair(input int first, input int second);
    return first * LANES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // LOADER SLOT
  logic [3:0] write_blocked;   // announced last cycle, written in this one
  logic [3:0] write_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_blocked <= 4'b0000;
    end else begin
      write_blocked <= {4{load_announce}} & (4'b0001 << load_announce_bank);
    end
  end

  assign write_now = {4{load_write}} & (4'b0001 << load_write_bank);

  // ARBITRATION
  // Bit pair(i, j) of older is set when lane i holds the older entry of
  // lanes i < j. A lane wins a bank when no older lane asks for it.
  logic [PAIRS-1:0] older;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [LANES-1:0] beaten;

      for (genvar j = 0; j < LANES; j++) begin : g_rival
        if (j < l) begin : g_lower
          assign beaten[j] = request[4*j + b] & older[pair(j, l)];
        end else if (j > l) begin : g_higher
          assign beaten[j] = request[4*j + b] & ~older[pair(l, j)];
        end else begin : g_self
          assign beaten[j] = 1'b0;
        end
      end

      assign grant[4*l + b] = request[4*l + b] & ~write_blocked[b] & ~|beaten;
    end
  end

  // BANK PINS
  // Grants are one-hot per bank, so the address mux is an AND-OR.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b]         = write_now[b];
      bank_address[8*b +: 8] = {8{write_now[b]}} & load_write_address;
      for (int l = 0; l < LANES; l++) begin
        bank_enable[b]         = bank_enable[b] | grant[4*l + b];
        bank_address[8*b +: 8] = bank_address[8*b +: 8] | ({8{grant[4*l + b]}} & request_address[32*l + 8*b +: 8]);
      end
    end
  end

  assign bank_write      = write_now;
  assign bank_write_data = load_write_data;

  // AGE ORDER
  // The four orders a pair can take next cycle are compared from registered
  // indices, and the grant only picks one. An entry straight from dispatch
  // is younger than all entries in the lanes, and the lower lane gets the
  // older of two, so it needs no comparison. The head only passes retired
  // entries, so the order of entries in the lanes holds as it moves.
  logic [LANES-1:0] advance;
  logic [LANES-1:0] promote;
  logic [LANES-1:0] fresh;
  logic [4:0]       current_age [LANES];
  logic [4:0]       next_age [LANES];
  logic [PAIRS-1:0] older_next;

  for (genvar l = 0; l < LANES; l++) begin : g_age
    assign advance[l]     = ~|(request[4*l +: 4] & ~grant[4*l +: 4]);
    assign promote[l]     = advance[l] & next_valid[l];
    assign fresh[l]       = advance[l] & ~next_valid[l] & dispatch_valid[l];
    assign current_age[l] = entry_index[5*l +: 5] - head_index;
    assign next_age[l]    = next_index[5*l +: 5] - head_index;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_first
    for (genvar j = i + 1; j < LANES; j++) begin : g_second
      logic [3:0] order;   // {next i, current i} x {next j, current j}
      logic       kept;

      assign order[0] = current_age[i] < current_age[j];
      assign order[1] = next_age[i] < current_age[j];
      assign order[2] = current_age[i] < next_age[j];
      assign order[3] = next_age[i] < next_age[j];
      assign kept     = order[{promote[j], promote[i]}];

      always_comb begin
        case ({fresh[j], fresh[i]})
          2'b01:   older_next[pair(i, j)] = 1'b0;
          2'b10:   older_next[pair(i, j)] = 1'b1;
          2'b11:   older_next[pair(i, j)] = 1'b1;
          default: older_next[pair(i, j)] = kept;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      older <= older_next;
    end
  end

endmodule
