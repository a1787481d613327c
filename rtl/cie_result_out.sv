// Result packer with a three-beat output queue.
module cie_result_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic [1:0]  retire_valid,
  input  logic [1:0]  retire_sample,
  input  logic [1:0]  retire_end,
  input  logic [31:0] retire_value,
  output logic        retire_ready,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_last,
  output logic [3:0]  res_keep,
  output logic [63:0] res_data
);

  // STATE
  logic [1:0]        open_count;    // intensities in the open beat
  logic [63:0]       open_data;
  logic              open_aged;     // oldest intensity has waited one cycle
  logic              queue_valid0;  // drives res_valid
  logic [2:1]        queue_valid;
  logic [2:0]        queue_last;
  logic [2:0][3:0]   queue_keep;
  logic [2:0][63:0]  queue_data;

  // PACKING
  // Up to two beats can close in one cycle, when the open beat fills, ends or
  // is due and the second slot starts a beat that ends at once. The outcome
  // is built with and without the retiring entries, and retire_ready picks
  // one at the end, so its fanout stays off the packing logic.
  logic [2:0]            pack_count;
  logic [63:0]           pack_data;
  logic                  pack_carried;
  logic [1:0]            pack_closed;
  logic                  due;
  logic [1:0][1:0]       case_closed;
  logic [1:0][1:0]       case_last;
  logic [1:0][1:0][3:0]  case_keep;
  logic [1:0][1:0][63:0] case_data;
  logic [1:0][1:0]       case_count;
  logic [1:0][63:0]      case_open_data;
  logic [1:0]            case_aged;
  logic [1:0]            close_count;
  logic [1:0]            close_last;
  logic [1:0][3:0]       close_keep;
  logic [1:0][63:0]      close_data;
  logic [1:0]            open_next_count;
  logic [63:0]           open_next_data;
  logic                  open_next_aged;

  always_comb begin
    for (int accepted = 0; accepted < 2; accepted++) begin
      pack_count   = {1'b0, open_count};
      pack_data    = open_data;
      pack_carried = open_count != 2'd0;
      pack_closed  = 2'd0;
      case_last[accepted] = 2'b00;
      case_keep[accepted] = '0;
      case_data[accepted] = '0;

      for (int slot = 0; slot < 2; slot++) begin
        if (accepted == 1 && retire_valid[slot]) begin
          if (retire_sample[slot]) begin
            for (int position = 0; position < 4; position++) begin
              if (pack_count[1:0] == position) begin
                pack_data[16 * position +: 16] = retire_value[16 * slot +: 16];
              end
            end
            pack_count = pack_count + 3'd1;
          end
          if (retire_end[slot] || pack_count == 3'd4) begin
            for (int beat = 0; beat < 2; beat++) begin
              if (pack_closed[0] == beat) begin
                case_last[accepted][beat] = retire_end[slot];
                case_keep[accepted][beat] = 4'b1111 >> (3'd4 - pack_count);
                case_data[accepted][beat] = pack_data;
              end
            end
            pack_closed  = pack_closed + 2'd1;
            pack_count   = 3'd0;
            pack_data    = '0;
            pack_carried = 1'b0;
          end
        end
      end

      due = pack_carried && open_aged && !queue_valid[2];
      if (due) begin
        for (int beat = 0; beat < 2; beat++) begin
          if (pack_closed[0] == beat) begin
            case_last[accepted][beat] = 1'b0;
            case_keep[accepted][beat] = 4'b1111 >> (3'd4 - pack_count);
            case_data[accepted][beat] = pack_data;
          end
        end
        pack_closed = pack_closed + 2'd1;
        pack_count  = 3'd0;
        pack_data   = '0;
      end

      case_closed[accepted]    = pack_closed;
      case_count[accepted]     = pack_count[1:0];
      case_open_data[accepted] = pack_data;
      case_aged[accepted]      = pack_carried && !due;
    end
  end

  assign close_count     = case_closed[retire_ready];
  assign close_last      = case_last[retire_ready];
  assign close_keep      = case_keep[retire_ready];
  assign close_data      = case_data[retire_ready];
  assign open_next_count = case_count[retire_ready];
  assign open_next_data  = case_open_data[retire_ready];
  assign open_next_aged  = case_aged[retire_ready];

  // The open data is cleared too, so that lanes a beat does not keep leave as
  // zeros from the first beat after reset on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= 2'd0;
      open_aged  <= 1'b0;
      open_data  <= 64'd0;
    end else begin
      open_count <= open_next_count;
      open_aged  <= open_next_aged;
      open_data  <= open_next_data;
    end
  end

  // OUTPUT QUEUE
  // Closed beats join behind the entries left after this cycle's transfer.
  // The queue never overflows because retire_ready promises two free entries.
  // Both outcomes of the transfer are built ahead, so res_ready only selects.
  logic                  pop;
  logic [2:0]            shift_valid;
  logic [2:0]            shift_last;
  logic [2:0][3:0]       shift_keep;
  logic [2:0][63:0]      shift_data;
  logic [1:0]            free_index;
  logic [1:0][2:0]       next_valid;
  logic [1:0][2:0]       next_last;
  logic [1:0][2:0][3:0]  next_keep;
  logic [1:0][2:0][63:0] next_data;
  logic [2:0]            fill_valid;
  logic [2:0]            fill_last;
  logic [2:0][3:0]       fill_keep;
  logic [2:0][63:0]      fill_data;

  always_comb begin
    for (int shifted = 0; shifted < 2; shifted++) begin
      if (shifted == 1) begin
        shift_valid = {1'b0, queue_valid};
        shift_last  = {1'b0, queue_last[2:1]};
        shift_keep  = {4'b0000, queue_keep[2:1]};
        shift_data  = {64'd0, queue_data[2:1]};
      end else begin
        shift_valid = {queue_valid, queue_valid0};
        shift_last  = queue_last;
        shift_keep  = queue_keep;
        shift_data  = queue_data;
      end

      free_index = shift_valid[1] ? 2'd2 : {1'b0, shift_valid[0]};
      for (int beat = 0; beat < 2; beat++) begin
        if (beat < close_count && free_index != 2'd3) begin
          for (int entry = 0; entry < 3; entry++) begin
            if (free_index == entry) begin
              shift_valid[entry] = 1'b1;
              shift_last[entry]  = close_last[beat];
              shift_keep[entry]  = close_keep[beat];
              shift_data[entry]  = close_data[beat];
            end
          end
          free_index = free_index + 2'd1;
        end
      end

      next_valid[shifted] = shift_valid;
      next_last[shifted]  = shift_last;
      next_keep[shifted]  = shift_keep;
      next_data[shifted]  = shift_data;
    end
  end

  assign pop        = queue_valid0 && res_ready;
  assign fill_valid = next_valid[pop];
  assign fill_last  = next_last[pop];
  assign fill_keep  = next_keep[pop];
  assign fill_data  = next_data[pop];

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      queue_valid0 <= 1'b0;
    end else begin
      queue_valid0 <= fill_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid  <= 2'b00;
      retire_ready <= 1'b0;
    end else begin
      queue_valid  <= fill_valid[2:1];
      retire_ready <= !fill_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    queue_last <= fill_last;
    queue_keep <= fill_keep;
    queue_data <= fill_data;
  end

  assign res_valid = queue_valid0;
  assign res_last  = queue_last[0];
  assign res_keep  = queue_keep[0];
  assign res_data  = queue_data[0];

endmodule
