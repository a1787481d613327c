// One radix-2 single-path delay-feedback stage of the 16-point FFT.
module cie_fft_stage #(
  parameter int SPAN   = 8,  // butterfly half-span
  parameter int OFFSET = 1   // engine count minus frame position at data_in
) (
  input  logic        clk,
  input  logic        datapath_clk,
  input  logic [3:0]  count,
  input  logic [3:0]  count_next,
  input  logic [31:0] data_in,   // {im, re}
  output logic [31:0] data_out   // {im, re}
);

  localparam int HALF_BIT   = $clog2(SPAN);
  localparam int TWIDDLE_LSB = 3 - HALF_BIT;

  // ROUNDING
  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] != value[15]) begin
      saturate = value[16] ? 16'h8000 : 16'h7fff;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // Round half to even of value / 2: add one half, then clear bit 0 on a tie.
  function automatic logic [15:0] halve(input logic [16:0] value);
    logic [17:0] biased;
    logic [16:0] rounded;
    biased     = {value[16], value} + 18'd1;
    rounded    = biased[17:1];
    rounded[0] = rounded[0] & ~value[0];
    halve      = saturate(rounded);
  endfunction

  // The input already holds value + 2^14, so a tie leaves bits 14:0 clear.
  function automatic logic [15:0] round_q15(input logic [31:0] biased);
    logic [16:0] rounded;
    rounded = biased[31:15];
    if (biased[14:0] == 15'd0) begin
      rounded[0] = 1'b0;
    end
    round_q15 = saturate(rounded);
  endfunction

  function automatic logic [31:0] rotate_quarter(input logic [31:0] value);
    logic [15:0] negated;
    negated = (value[15:0] == 16'h8000) ? 16'h7fff : 16'(-value[15:0]);
    rotate_quarter = {negated, value[31:16]};
  endfunction

  // FRAME POSITION
  logic [3:0] position;
  logic [3:0] index_in_half;
  logic       first_half;
  logic [2:0] twiddle;

  assign position      = count - 4'(OFFSET);
  assign index_in_half = position & 4'(SPAN - 1);
  assign first_half    = ~position[HALF_BIT];
  assign twiddle       = 3'(index_in_half << TWIDDLE_LSB);

  // DELAY LINE
  logic [31:0] delay_line [SPAN];
  logic [31:0] delayed;
  logic [31:0] sum;
  logic [31:0] difference;

  assign delayed = delay_line[SPAN-1];

  always_ff @(posedge datapath_clk) begin
    delay_line[0] <= first_half ? data_in : difference;
    for (int i = 1; i < SPAN; i++) begin
      delay_line[i] <= delay_line[i-1];
    end
  end

  // BUTTERFLY
  assign sum[15:0]         = halve({delayed[15], delayed[15:0]} + {data_in[15], data_in[15:0]});
  assign sum[31:16]        = halve({delayed[31], delayed[31:16]} + {data_in[31], data_in[31:16]});
  assign difference[15:0]  = halve({delayed[15], delayed[15:0]} - {data_in[15], data_in[15:0]});
  assign difference[31:16] = halve({delayed[31], delayed[31:16]} - {data_in[31], data_in[31:16]});

  // TWIDDLE ROTATION
  // Every twiddle of a rotating stage uses the magnitudes 30,274, 23,170
  // and 12,540 alone, so the products come from constant multipliers.
  function automatic logic signed [31:0] scale(input logic signed [15:0] value, input logic [1:0] magnitude);
    case (magnitude)
      2'd0:    scale = value * 32'sd30274;
      2'd1:    scale = value * 32'sd23170;
      default: scale = value * 32'sd12540;
    endcase
  endfunction

  if (SPAN >= 4) begin : g_multiply
    // The magnitudes are chosen from the next count, a cycle ahead, so the
    // multipliers start from registers.
    logic        [3:0]  position_next;
    logic        [2:0]  twiddle_next;
    logic        [1:0]  cosine_magnitude;
    logic        [1:0]  sine_magnitude;
    logic               cosine_negative;
    logic signed [15:0] delayed_re;
    logic signed [15:0] delayed_im;
    logic signed [31:0] re_cosine;  // products with the cosine magnitude
    logic signed [31:0] im_sine;
    logic signed [31:0] im_cosine;
    logic signed [31:0] re_sine;
    logic               negate;
    logic signed [31:0] sum_re;     // biased by 2^14
    logic signed [31:0] sum_im;     // biased by 2^14
    logic        [31:0] bypass;
    logic               rotate;

    assign position_next = count_next - 4'(OFFSET);
    assign twiddle_next  = 3'((position_next & 4'(SPAN - 1)) << TWIDDLE_LSB);

    always_ff @(posedge clk) begin
      case (twiddle_next)
        3'd1, 3'd7: begin
          cosine_magnitude <= 2'd0;
          sine_magnitude   <= 2'd2;
        end
        3'd3, 3'd5: begin
          cosine_magnitude <= 2'd2;
          sine_magnitude   <= 2'd0;
        end
        default: begin
          cosine_magnitude <= 2'd1;
          sine_magnitude   <= 2'd1;
        end
      endcase
      cosine_negative <= twiddle_next[2];
    end

    assign delayed_re = delayed[15:0];
    assign delayed_im = delayed[31:16];

    always_ff @(posedge datapath_clk) begin
      re_cosine <= scale(delayed_re, cosine_magnitude);
      im_sine   <= scale(delayed_im, sine_magnitude);
      im_cosine <= scale(delayed_im, cosine_magnitude);
      re_sine   <= scale(delayed_re, sine_magnitude);
      negate    <= cosine_negative;
      rotate    <= first_half & (twiddle[1:0] != 2'd0);
      if (!first_half) begin
        bypass <= sum;
      end else if (twiddle[2]) begin
        bypass <= rotate_quarter(delayed);
      end else begin
        bypass <= delayed;
      end
    end

    assign sum_re = (negate ? -re_cosine : re_cosine) + im_sine + 32'sd16384;
    assign sum_im = (negate ? -im_cosine : im_cosine) - re_sine + 32'sd16384;

    always_ff @(posedge datapath_clk) begin
      if (rotate) begin
        data_out <= {round_q15(sum_im), round_q15(sum_re)};
      end else begin
        data_out <= bypass;
      end
    end
  end else begin : g_direct
    always_ff @(posedge datapath_clk) begin
      if (!first_half) begin
        data_out <= sum;
      end else if (twiddle[2]) begin
        data_out <= rotate_quarter(delayed);
      end else begin
        data_out <= delayed;
      end
    end
  end

endmodule
