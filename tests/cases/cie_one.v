// One cie copy as its Liberty view, every pin on a top port of the same name.
module cie_one (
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
  input         img_valid,
  output        img_ready,
  input  [5:0]  img_ctrl,
  input  [63:0] img_data,
  output        res_valid,
  input         res_ready,
  output        res_last,
  output [3:0]  res_keep,
  output [63:0] res_data,
  input         scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out
);

  cie u_cie (
    .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
    .coord_w_valid(coord_w_valid), .coord_w_ready(coord_w_ready), .coord_w_data(coord_w_data),
    .coord_e_valid(coord_e_valid), .coord_e_ready(coord_e_ready), .coord_e_data(coord_e_data),
    .ring_w_valid(ring_w_valid), .ring_w_data(ring_w_data),
    .ring_e_valid(ring_e_valid), .ring_e_data(ring_e_data),
    .img_valid(img_valid), .img_ready(img_ready), .img_ctrl(img_ctrl), .img_data(img_data),
    .res_valid(res_valid), .res_ready(res_ready), .res_last(res_last),
    .res_keep(res_keep), .res_data(res_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

endmodule
