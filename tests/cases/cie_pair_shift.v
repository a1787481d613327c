// Two abutted cie copies as their Liberty views, west to east, their scan chains in series.
module cie_pair_shift (
  input         clk,
  input         ring_clk,
  input         rst_n,
  input         ring_rst_n,
  input         coord_w_valid,
  output        coord_w_ready,
  input  [63:0] coord_w_data,
  output        coord_e_valid,
  input         coord_e_ready,
  output [63:0] coord_e_data,
  input         ring_w_valid,
  input  [7:0]  ring_w_data,
  output        ring_e_valid,
  output [7:0]  ring_e_data,
  input         west_img_valid,
  output        west_img_ready,
  input  [5:0]  west_img_ctrl,
  input  [63:0] west_img_data,
  output        west_res_valid,
  input         west_res_ready,
  output        west_res_last,
  output [3:0]  west_res_keep,
  output [63:0] west_res_data,
  input         east_img_valid,
  output        east_img_ready,
  input  [5:0]  east_img_ctrl,
  input  [63:0] east_img_data,
  output        east_res_valid,
  input         east_res_ready,
  output        east_res_last,
  output [3:0]  east_res_keep,
  output [63:0] east_res_data,
  input         scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out
);

  // Coordinate and ring pass-through, west copy to east copy
  wire        coord_valid;
  wire        coord_ready;
  wire [63:0] coord_data;
  wire        ring_valid;
  wire [7:0]  ring_data;

  // Scan chains, scan_out[i] of the west copy to scan_in[i] of the east copy
  wire [15:0] scan_chain;

  cie u_west (
    .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
    .coord_w_valid(coord_w_valid), .coord_w_ready(coord_w_ready), .coord_w_data(coord_w_data),
    .coord_e_valid(coord_valid), .coord_e_ready(coord_ready), .coord_e_data(coord_data),
    .ring_w_valid(ring_w_valid), .ring_w_data(ring_w_data),
    .ring_e_valid(ring_valid), .ring_e_data(ring_data),
    .img_valid(west_img_valid), .img_ready(west_img_ready), .img_ctrl(west_img_ctrl),
    .img_data(west_img_data),
    .res_valid(west_res_valid), .res_ready(west_res_ready), .res_last(west_res_last),
    .res_keep(west_res_keep), .res_data(west_res_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_chain)
  );

  cie u_east (
    .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
    .coord_w_valid(coord_valid), .coord_w_ready(coord_ready), .coord_w_data(coord_data),
    .coord_e_valid(coord_e_valid), .coord_e_ready(coord_e_ready), .coord_e_data(coord_e_data),
    .ring_w_valid(ring_valid), .ring_w_data(ring_data),
    .ring_e_valid(ring_e_valid), .ring_e_data(ring_e_data),
    .img_valid(east_img_valid), .img_ready(east_img_ready), .img_ctrl(east_img_ctrl),
    .img_data(east_img_data),
    .res_valid(east_res_valid), .res_ready(east_res_ready), .res_last(east_res_last),
    .res_keep(east_res_keep), .res_data(east_res_data),
    .scan_en(scan_en), .scan_in(scan_chain), .scan_out(scan_out)
  );

endmodule
