package cie_tb_pkg;

  // SIZES
  localparam int TEMPLATE_BEATS = 128;
  localparam int PIXEL_BEATS    = 1024;
  localparam int IMAGE_BEATS    = TEMPLATE_BEATS + PIXEL_BEATS;
  localparam int COORD_MAX      = 2047;
  localparam int OFFSET_LIMIT   = 255;

  // RING REGISTERS
  localparam logic [6:0]  ADDRESS_ID          = 7'h00;
  localparam logic [6:0]  ADDRESS_CONTROL     = 7'h01;
  localparam logic [6:0]  ADDRESS_OVERRIDE    = 7'h02;
  localparam logic [6:0]  ADDRESS_SCRATCH     = 7'h03;
  localparam logic [6:0]  ADDRESS_STATUS      = 7'h10;
  localparam logic [6:0]  ADDRESS_LAST_OFFSET = 7'h11;
  localparam logic [31:0] IDENTIFICATION      = 32'h4349_4501;
  localparam logic [31:0] SCRATCH_RESET       = 32'h0000_005A;

  // IMAGE BUS FAULTS
  localparam int FAULT_NONE   = 0;
  localparam int FAULT_NUMBER = 1;  // one beat carries the next image number
  localparam int FAULT_KIND   = 2;  // one beat carries the other kind
  localparam int FAULT_FIRST  = 3;  // first flag on a middle beat
  localparam int FAULT_CUT    = 4;  // image ends early, the next one starts at once

  typedef struct packed {
    logic [31:0] tag;          // position in the run's image sequence
    logic [31:0] image;        // entry of the image table
    logic [1:0]  number;
    logic [3:0]  fault;
    logic [15:0] fault_beat;
  } image_job_t;

  typedef struct packed {
    logic [63:0] data;
    logic [31:0] tag;          // image sequence position the beat was built for
    logic [31:0] group;        // beat group, for the packing checks
    logic [15:0] delay;        // idle cycles before the beat is offered
  } coord_beat_t;

  typedef struct packed {
    logic        is_end;
    logic        strict;       // res_last must come with the last intensity
    logic [15:0] value;
    logic [31:0] tag;
    logic [31:0] taken;        // cycle of the west transfer
    logic [31:0] group;
  } result_item_t;

  typedef struct packed {
    logic [31:0] id;
    logic [3:0]  length;
    logic [63:0] bytes;        // byte k in bits 8k+7:8k
    logic [15:0] gap;          // idle ring cycles before the frame
  } ring_frame_t;

  typedef struct packed {
    logic [31:0] id;
    logic [31:0] drive_edge;   // ring cycle at which byte 0 was driven
    logic [3:0]  length;
    logic [63:0] bytes;
    logic [7:0]  flexible;     // byte may carry read data instead
    logic [63:0] alternative;
    logic        compare_data; // data bytes are known
    logic        may_drop;
    logic        may_cut;
  } ring_expect_t;

  // RANDOM NUMBERS
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] s;
    s = state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  // OFFSETS
  function automatic int signed9(input logic [8:0] value);
    return value[8] ? int'(value) - 512 : int'(value);
  endfunction

  function automatic int clamp_offset(input int value);
    if (value > OFFSET_LIMIT) return OFFSET_LIMIT;
    if (value < -OFFSET_LIMIT) return -OFFSET_LIMIT;
    return value;
  endfunction

  function automatic int clamp_coordinate(input int value);
    if (value < 0) return 0;
    if (value > COORD_MAX) return COORD_MAX;
    return value;
  endfunction

  // COORDINATE WORDS
  function automatic logic [31:0] coordinate_word(input int x, input int y, input logic [1:0] number,
                                                  input logic last, input logic valid,
                                                  input logic [5:0] sequence_bits);
    return {sequence_bits, valid, last, number, y[10:0], x[10:0]};
  endfunction

  function automatic logic [63:0] coordinate_beat(input logic [31:0] word0, input logic [31:0] word1);
    return {word1, word0};
  endfunction

  // BILINEAR SAMPLE
  function automatic logic [15:0] bilinear(input int fx, input int fy, input logic [15:0] p00,
                                           input logic [15:0] p10, input logic [15:0] p01,
                                           input logic [15:0] p11);
    longint total;
    total = longint'((32 - fx) * (32 - fy)) * p00 + longint'(fx * (32 - fy)) * p10
          + longint'((32 - fx) * fy) * p01 + longint'(fx * fy) * p11 + 512;
    return 16'(total >> 10);
  endfunction

  // RESULT KEEP
  function automatic int keep_count(input logic [3:0] keep);
    case (keep)
      4'b0000: return 0;
      4'b0001: return 1;
      4'b0011: return 2;
      4'b0111: return 3;
      4'b1111: return 4;
      default: return -1;
    endcase
  endfunction

endpackage
