// Cluster registration and intensity extractor, one dye channel.
module cie #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  input  logic        coord_w_valid,
  output logic        coord_w_ready,
  input  logic [63:0] coord_w_data,
  output logic        coord_e_valid,
  input  logic        coord_e_ready,
  output logic [63:0] coord_e_data,

  input  logic        ring_w_valid,
  input  logic [7:0]  ring_w_data,
  output logic        ring_e_valid,
  output logic [7:0]  ring_e_data,

  input  logic        img_valid,
  output logic        img_ready,
  input  logic [5:0]  img_ctrl,
  input  logic [63:0] img_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_last,
  output logic [3:0]  res_keep,
  output logic [63:0] res_data,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic core_port_rst_n;
  logic ring_domain_rst_n;
  logic ring_port_rst_n;

  cie_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst_n     (core_rst_n),
    .port_rst_n(core_port_rst_n)
  );

  cie_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .rst_n     (ring_domain_rst_n),
    .port_rst_n(ring_port_rst_n)
  );

  // CONFIGURATION AND STATUS
  logic       cfg_register_enable;
  logic [8:0] cfg_override_x;
  logic [8:0] cfg_override_y;
  logic       cfg_ready;
  logic       status_truncated;
  logic       status_incomplete;
  logic       status_skipped;
  logic       status_bus_error;
  logic       status_image_done;

  // LOADER SIGNALS
  logic         load_announce;
  logic [1:0]   load_announce_bank;
  logic         load_write;
  logic [1:0]   load_write_bank;
  logic [7:0]   load_write_address;
  logic [127:0] load_write_data;
  logic [1:0]   half_free;
  logic         load_done;
  logic [1:0]   load_done_image;
  logic         image_start;
  logic [1:0]   image_start_image;
  logic         image_abandon;
  logic [1:0]   image_abandon_image;
  logic         template_write;
  logic         template_select;
  logic [7:0]   template_address;
  logic [31:0]  template_data;
  logic [1:0]   template_free;
  logic         patch_valid;
  logic         patch_ready;
  logic [63:0]  patch_data;
  logic [3:0]   patch_row;
  logic [1:0]   patch_beat;
  logic [1:0]   patch_image;

  // REGISTRATION SIGNALS
  logic       offset_valid;
  logic [1:0] offset_image;
  logic [8:0] offset_x;
  logic [8:0] offset_y;
  logic [8:0] measured_x;
  logic [8:0] measured_y;

  // WINDOW SIGNALS
  logic [1:0]  alloc_valid;
  logic [1:0]  alloc_sample;
  logic [1:0]  alloc_end;
  logic [3:0]  alloc_image;
  logic [21:0] alloc_x;
  logic [21:0] alloc_y;
  logic        window_ready;
  logic        half_release;
  logic [1:0]  half_release_image;
  logic [1:0]  retire_valid;
  logic [1:0]  retire_sample;
  logic [1:0]  retire_end;
  logic [31:0] retire_value;
  logic        retire_ready;

  // BANK SIGNALS
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [31:0]  bank_address;
  logic [127:0] bank_write_data;
  logic [511:0] bank_read_data;

  // DOMAIN CROSSING
  logic        config_toggle;
  logic [18:0] config_data;
  logic        config_ack_toggle;
  logic        status_toggle;
  logic [33:0] status_data;
  logic        status_ack_toggle;
  logic        ring_in_reset;
  logic        core_in_reset;
  logic        ring_reset_seen;
  logic        core_reset_seen;

  // RING NODE AND CORE CONFIGURATION
  cie_ring_node u_ring_node (
    .clk                (ring_clk),
    .rst_n              (ring_domain_rst_n),
    .port_rst_n         (ring_port_rst_n),
    .ring_w_valid       (ring_w_valid),
    .ring_w_data        (ring_w_data),
    .ring_e_valid       (ring_e_valid),
    .ring_e_data        (ring_e_data),
    .config_toggle      (config_toggle),
    .config_data        (config_data),
    .config_ack_toggle  (config_ack_toggle),
    .status_toggle      (status_toggle),
    .status_data        (status_data),
    .status_ack_toggle  (status_ack_toggle),
    .ring_in_reset      (ring_in_reset),
    .core_in_reset      (core_in_reset),
    .ring_reset_seen    (ring_reset_seen),
    .core_reset_seen    (core_reset_seen)
  );

  cie_core_config u_core_config (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .config_toggle       (config_toggle),
    .config_data         (config_data),
    .config_ack_toggle   (config_ack_toggle),
    .status_toggle       (status_toggle),
    .status_data         (status_data),
    .status_ack_toggle   (status_ack_toggle),
    .ring_in_reset       (ring_in_reset),
    .core_in_reset       (core_in_reset),
    .ring_reset_seen     (ring_reset_seen),
    .core_reset_seen     (core_reset_seen),
    .offset_valid        (offset_valid),
    .offset_image        (offset_image),
    .measured_x          (measured_x),
    .measured_y          (measured_y),
    .status_truncated    (status_truncated),
    .status_incomplete   (status_incomplete),
    .status_skipped      (status_skipped),
    .status_bus_error    (status_bus_error),
    .status_image_done   (status_image_done),
    .cfg_register_enable (cfg_register_enable),
    .cfg_override_x      (cfg_override_x),
    .cfg_override_y      (cfg_override_y),
    .cfg_ready           (cfg_ready)
  );

  // LOADER
  cie_loader u_loader (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .port_rst_n          (core_port_rst_n),
    .scan_en             (scan_en),
    .img_valid           (img_valid),
    .img_ready           (img_ready),
    .img_ctrl            (img_ctrl),
    .img_data            (img_data),
    .cfg_ready           (cfg_ready),
    .half_free           (half_free),
    .load_announce       (load_announce),
    .load_announce_bank  (load_announce_bank),
    .load_write          (load_write),
    .load_write_bank     (load_write_bank),
    .load_write_address  (load_write_address),
    .load_write_data     (load_write_data),
    .load_done           (load_done),
    .load_done_image     (load_done_image),
    .image_start         (image_start),
    .image_start_image   (image_start_image),
    .image_abandon       (image_abandon),
    .image_abandon_image (image_abandon_image),
    .status_bus_error    (status_bus_error),
    .template_write      (template_write),
    .template_select     (template_select),
    .template_address    (template_address),
    .template_data       (template_data),
    .template_free       (template_free),
    .patch_valid         (patch_valid),
    .patch_ready         (patch_ready),
    .patch_data          (patch_data),
    .patch_row           (patch_row),
    .patch_beat          (patch_beat),
    .patch_image         (patch_image)
  );

  // REGISTRATION
  cie_registration u_registration (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .template_write      (template_write),
    .template_select     (template_select),
    .template_address    (template_address),
    .template_data       (template_data),
    .image_start         (image_start),
    .image_start_image   (image_start_image),
    .image_abandon       (image_abandon),
    .image_abandon_image (image_abandon_image),
    .template_free       (template_free),
    .patch_valid         (patch_valid),
    .patch_ready         (patch_ready),
    .patch_data          (patch_data),
    .patch_row           (patch_row),
    .patch_beat          (patch_beat),
    .patch_image         (patch_image),
    .cfg_register_enable (cfg_register_enable),
    .cfg_override_x      (cfg_override_x),
    .cfg_override_y      (cfg_override_y),
    .offset_valid        (offset_valid),
    .offset_image        (offset_image),
    .offset_x            (offset_x),
    .offset_y            (offset_y),
    .measured_x          (measured_x),
    .measured_y          (measured_y)
  );

  // COORDINATE INPUT
  cie_coord_in u_coord_in (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .port_rst_n          (core_port_rst_n),
    .coord_w_valid       (coord_w_valid),
    .coord_w_ready       (coord_w_ready),
    .coord_w_data        (coord_w_data),
    .coord_e_valid       (coord_e_valid),
    .coord_e_ready       (coord_e_ready),
    .coord_e_data        (coord_e_data),
    .load_done           (load_done),
    .load_done_image     (load_done_image),
    .image_start         (image_start),
    .image_start_image   (image_start_image),
    .image_abandon       (image_abandon),
    .image_abandon_image (image_abandon_image),
    .half_free           (half_free),
    .offset_valid        (offset_valid),
    .offset_image        (offset_image),
    .offset_x            (offset_x),
    .offset_y            (offset_y),
    .alloc_valid         (alloc_valid),
    .alloc_sample        (alloc_sample),
    .alloc_end           (alloc_end),
    .alloc_image         (alloc_image),
    .alloc_x             (alloc_x),
    .alloc_y             (alloc_y),
    .window_ready        (window_ready),
    .half_release        (half_release),
    .half_release_image  (half_release_image),
    .status_truncated    (status_truncated),
    .status_incomplete   (status_incomplete),
    .status_skipped      (status_skipped)
  );

  // SAMPLING ENGINE
  cie_sampling #(
    .LANES(LANES)
  ) u_sampling (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid),
    .alloc_sample       (alloc_sample),
    .alloc_end          (alloc_end),
    .alloc_image        (alloc_image),
    .alloc_x            (alloc_x),
    .alloc_y            (alloc_y),
    .window_ready       (window_ready),
    .half_release       (half_release),
    .half_release_image (half_release_image),
    .load_announce      (load_announce),
    .load_announce_bank (load_announce_bank),
    .load_write         (load_write),
    .load_write_bank    (load_write_bank),
    .load_write_address (load_write_address),
    .load_write_data    (load_write_data),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (bank_read_data),
    .retire_valid       (retire_valid),
    .retire_sample      (retire_sample),
    .retire_end         (retire_end),
    .retire_value       (retire_value),
    .retire_ready       (retire_ready),
    .status_image_done  (status_image_done)
  );

  // PIXEL BANKS
  cie_sram_256x128 u_bank0 (
    .clk       (clk),
    .enable    (bank_enable[0]),
    .write     (bank_write[0]),
    .address   (bank_address[7:0]),
    .write_data(bank_write_data),
    .read_data (bank_read_data[127:0])
  );

  cie_sram_256x128 u_bank1 (
    .clk       (clk),
    .enable    (bank_enable[1]),
    .write     (bank_write[1]),
    .address   (bank_address[15:8]),
    .write_data(bank_write_data),
    .read_data (bank_read_data[255:128])
  );

  cie_sram_256x128 u_bank2 (
    .clk       (clk),
    .enable    (bank_enable[2]),
    .write     (bank_write[2]),
    .address   (bank_address[23:16]),
    .write_data(bank_write_data),
    .read_data (bank_read_data[383:256])
  );

  cie_sram_256x128 u_bank3 (
    .clk       (clk),
    .enable    (bank_enable[3]),
    .write     (bank_write[3]),
    .address   (bank_address[31:24]),
    .write_data(bank_write_data),
    .read_data (bank_read_data[511:384])
  );

  // RESULT OUTPUT
  cie_result_out u_result_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (core_port_rst_n),
    .retire_valid (retire_valid),
    .retire_sample(retire_sample),
    .retire_end   (retire_end),
    .retire_value (retire_value),
    .retire_ready (retire_ready),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_last     (res_last),
    .res_keep     (res_keep),
    .res_data     (res_data)
  );

  // SCAN
  // Chains are stitched in the layout; until then the outputs are held low.
  assign scan_out = '0;

endmodule
