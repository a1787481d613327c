// Sampling window of 32 entries, kept in coordinate order.
module cie_window #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [1:0]          alloc_valid,
  input  logic [1:0]          alloc_sample,
  input  logic [1:0]          alloc_end,
  input  logic [3:0]          alloc_image,
  input  logic [21:0]         alloc_x,
  input  logic [21:0]         alloc_y,
  output logic                window_ready,
  output logic                half_release,
  output logic [1:0]          half_release_image,

  output logic [1:0]          retire_valid,
  output logic [1:0]          retire_sample,
  output logic [1:0]          retire_end,
  output logic [31:0]         retire_value,
  input  logic                retire_ready,

  input  logic [LANES-1:0]    lane_free,
  output logic [LANES-1:0]    dispatch_valid,
  output logic [11*LANES-1:0] dispatch_x,
  output logic [11*LANES-1:0] dispatch_y,
  output logic [LANES-1:0]    dispatch_half,
  output logic [5*LANES-1:0]  dispatch_index,

  input  logic [LANES-1:0]    result_valid,
  input  logic [5*LANES-1:0]  result_index,
  input  logic [16*LANES-1:0] result_value,
  output logic [4:0]          head_index
);

  // POINTERS
  // Head, tail and dispatch point are kept one-hot for the entry muxes, and
  // the head and dispatch point also in binary for the entry indices.
  logic [31:0] head_select;
  logic [31:0] tail_select;
  logic [31:0] dispatch_select;   // oldest entry not yet dispatched
  logic [4:0]  head;
  logic [4:0]  dispatch_point;
  logic [5:0]  used;
  logic [5:0]  pending;           // entries from the dispatch point to the tail

  function automatic logic [31:0] rotate(input logic [31:0] select, input logic [1:0] count);
    case (count)
      2'd1:    return {select[30:0], select[31]};
      2'd2:    return {select[29:0], select[31:30]};
      default: return select;
    endcase
  endfunction

  // ENTRY STORAGE
  // The payload holds {y, x} until the entry is dispatched and its result
  // once it is done, since the coordinate is not read after dispatch.
  logic [21:0] payload [32];
  logic [1:0]  image [32];
  logic [31:0] sample;
  logic [31:0] ends;
  logic [31:0] done;

  // ALLOCATION
  logic [1:0]  alloc_take;
  logic [1:0]  alloc_count;
  logic [31:0] write_first;
  logic [31:0] write_second;

  assign alloc_take   = alloc_valid & {2{window_ready}};
  assign alloc_count  = {1'b0, alloc_take[0]} + {1'b0, alloc_take[1]};
  assign write_first  = {32{alloc_take[0]}} & tail_select;
  assign write_second = {32{alloc_take[1]}} & rotate(tail_select, {1'b0, alloc_take[0]});

  // WRITE-BACK
  logic [31:0] writeback_hit;
  logic [15:0] writeback_value [32];

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      writeback_hit[e]   = 1'b0;
      writeback_value[e] = 16'd0;
      for (int l = 0; l < LANES; l++) begin
        if (result_valid[l] && result_index[5*l +: 5] == 5'(e)) begin
          writeback_hit[e]   = 1'b1;
          writeback_value[e] = writeback_value[e] | result_value[16*l +: 16];
        end
      end
    end
  end

  // ENTRIES
  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic        entry_clk;
    logic [21:0] stored_payload;
    logic [1:0]  stored_image;
    logic        stored_sample;
    logic        stored_end;

    cie_clock_gate u_gate (
      .clk      (clk),
      .enable   (write_first[e] | write_second[e] | writeback_hit[e]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_first[e]) begin
        stored_payload <= {alloc_y[10:0], alloc_x[10:0]};
        stored_image   <= alloc_image[1:0];
        stored_sample  <= alloc_sample[0];
        stored_end     <= alloc_end[0];
      end else if (write_second[e]) begin
        stored_payload <= {alloc_y[21:11], alloc_x[21:11]};
        stored_image   <= alloc_image[3:2];
        stored_sample  <= alloc_sample[1];
        stored_end     <= alloc_end[1];
      end else begin
        stored_payload <= {6'd0, writeback_value[e]};
      end
    end

    assign payload[e] = stored_payload;
    assign image[e]   = stored_image;
    assign sample[e]  = stored_sample;
    assign ends[e]    = stored_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      for (int e = 0; e < 32; e++) begin
        if (write_first[e]) begin
          done[e] <= ~alloc_sample[0];
        end else if (write_second[e]) begin
          done[e] <= ~alloc_sample[1];
        end else if (writeback_hit[e]) begin
          done[e] <= 1'b1;
        end
      end
    end
  end

  // DISPATCH
  // Entries leave in order, up to two a cycle. A marker needs no lane and
  // is passed over; a coordinate waits for a lane with an empty next-entry
  // register, lowest lane first.
  logic [31:0]      candidate_select [2];
  logic [4:0]       candidate_index [2];
  logic [21:0]      candidate_payload [2];
  logic [1:0]       candidate_half;
  logic [1:0]       candidate_valid;
  logic [1:0]       candidate_sample;
  logic [LANES-1:0] first_free;
  logic [LANES-1:0] rest_free;
  logic [LANES-1:0] second_free;
  logic [LANES-1:0] second_lane;
  logic [1:0]       take;
  logic [1:0]       go;
  logic [1:0]       go_count;

  assign candidate_select[0] = dispatch_select;
  assign candidate_select[1] = rotate(dispatch_select, 2'd1);
  assign candidate_index[0]  = dispatch_point;
  assign candidate_index[1]  = dispatch_point + 5'd1;
  assign candidate_valid[0]  = pending != 6'd0;
  assign candidate_valid[1]  = pending[5:1] != 5'd0;

  for (genvar k = 0; k < 2; k++) begin : g_candidate
    always_comb begin
      candidate_payload[k] = 22'd0;
      candidate_half[k]    = 1'b0;
      for (int e = 0; e < 32; e++) begin
        candidate_payload[k] = candidate_payload[k] | ({22{candidate_select[k][e]}} & payload[e]);
        candidate_half[k]    = candidate_half[k] | (candidate_select[k][e] & image[e][0]);
      end
    end

    assign candidate_sample[k] = |(candidate_select[k] & sample);
  end

  assign first_free  = lane_free & (~lane_free + 1'b1);
  assign rest_free   = lane_free & ~first_free;
  assign second_free = rest_free & (~rest_free + 1'b1);
  assign second_lane = take[0] ? second_free : first_free;

  assign take[0]  = candidate_valid[0] & candidate_sample[0] & (|first_free);
  assign go[0]    = take[0] | (candidate_valid[0] & ~candidate_sample[0]);
  assign take[1]  = go[0] & candidate_valid[1] & candidate_sample[1] & (|second_lane);
  assign go[1]    = take[1] | (go[0] & candidate_valid[1] & ~candidate_sample[1]);
  assign go_count = {1'b0, go[0]} + {1'b0, go[1]};

  assign dispatch_valid = ({LANES{take[0]}} & first_free) | ({LANES{take[1]}} & second_lane);

  for (genvar l = 0; l < LANES; l++) begin : g_dispatch
    logic use_second;

    assign use_second = take[1] & second_lane[l];
    assign dispatch_x[11*l +: 11]   = candidate_payload[use_second][10:0];
    assign dispatch_y[11*l +: 11]   = candidate_payload[use_second][21:11];
    assign dispatch_half[l]         = candidate_half[use_second];
    assign dispatch_index[5*l +: 5] = candidate_index[use_second];
  end

  // RETIREMENT
  // An entry that ends an image retires alone or second, so that at most
  // one half is released in a cycle.
  logic [31:0] head_second_select;
  logic [15:0] head_value [2];
  logic [1:0]  head_image [2];
  logic [1:0]  head_sample;
  logic [1:0]  head_end;
  logic [1:0]  head_done;
  logic [1:0]  retire_take;
  logic [1:0]  retire_count;

  assign head_second_select = rotate(head_select, 2'd1);

  for (genvar k = 0; k < 2; k++) begin : g_head
    logic [31:0] select;

    assign select = k == 0 ? head_select : head_second_select;

    always_comb begin
      head_value[k] = 16'd0;
      head_image[k] = 2'd0;
      for (int e = 0; e < 32; e++) begin
        head_value[k] = head_value[k] | ({16{select[e]}} & payload[e][15:0]);
        head_image[k] = head_image[k] | ({2{select[e]}} & image[e]);
      end
    end

    assign head_sample[k] = |(select & sample);
    assign head_end[k]    = |(select & ends);
    assign head_done[k]   = |(select & done);
  end

  assign retire_valid[0] = (used != 6'd0) & head_done[0];
  assign retire_valid[1] = retire_valid[0] & ~head_end[0] & (used[5:1] != 5'd0) & head_done[1];
  assign retire_sample   = head_sample;
  assign retire_end      = head_end;
  assign retire_value    = {head_value[1], head_value[0]};

  assign retire_take  = retire_valid & {2{retire_ready}};
  assign retire_count = {1'b0, retire_take[0]} + {1'b0, retire_take[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_release       <= 1'b0;
      half_release_image <= 2'd0;
    end else begin
      half_release       <= |(retire_take & head_end);
      half_release_image <= head_end[0] ? head_image[0] : head_image[1];
    end
  end

  assign head_index = head;

  // POINTER UPDATE
  // Room for the next cycle is compared on the present count for each
  // possible change, so the offered slots only pick a result.
  logic [5:0] used_next;
  logic [4:0] room;   // room[d]: used + d - 2 leaves two entries free
  logic [2:0] change;

  assign used_next = used + {4'd0, alloc_count} - {4'd0, retire_count};
  assign change    = 3'd2 + {1'b0, alloc_count} - {1'b0, retire_count};

  for (genvar d = 0; d < 5; d++) begin : g_room
    assign room[d] = {1'b0, used} + 7'(d) <= 7'd32;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select     <= 32'd1;
      tail_select     <= 32'd1;
      dispatch_select <= 32'd1;
      head            <= 5'd0;
      dispatch_point  <= 5'd0;
      used            <= 6'd0;
      pending         <= 6'd0;
      window_ready    <= 1'b0;
    end else begin
      head_select     <= rotate(head_select, retire_count);
      tail_select     <= rotate(tail_select, alloc_count);
      dispatch_select <= rotate(dispatch_select, go_count);
      head            <= head + {3'd0, retire_count};
      dispatch_point  <= dispatch_point + {3'd0, go_count};
      used            <= used_next;
      pending         <= pending + {4'd0, alloc_count} - {4'd0, go_count};
      window_ready    <= room[change];
    end
  end

endmodule
