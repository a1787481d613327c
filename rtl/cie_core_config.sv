// Core side of the configuration and status handshakes.
module cie_core_config (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        config_toggle,
  input  logic [18:0] config_data,
  output logic        config_ack_toggle,
  output logic        status_toggle,
  output logic [33:0] status_data,
  input  logic        status_ack_toggle,

  input  logic        ring_in_reset,
  output logic        core_in_reset,
  output logic        ring_reset_seen,
  input  logic        core_reset_seen,

  input  logic        offset_valid,
  input  logic [1:0]  offset_image,
  input  logic [8:0]  measured_x,
  input  logic [8:0]  measured_y,
  input  logic        status_truncated,
  input  logic        status_incomplete,
  input  logic        status_skipped,
  input  logic        status_bus_error,
  input  logic        status_image_done,

  output logic        cfg_register_enable,
  output logic [8:0]  cfg_override_x,
  output logic [8:0]  cfg_override_y,
  output logic        cfg_ready
);

  // FLAGS ACROSS THE DOMAINS
  // These synchronizers have no reset, so that a domain in reset still sees
  // the other side's flag and can clear its handshake.
  logic ring_in_reset_sync;
  logic core_reset_seen_sync;
  logic config_toggle_sync;
  logic status_ack_sync;

  cie_sync u_ring_flag_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (ring_in_reset),
    .data_out(ring_in_reset_sync)
  );

  cie_sync u_seen_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (core_reset_seen),
    .data_out(core_reset_seen_sync)
  );

  cie_sync u_config_toggle_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (config_toggle),
    .data_out(config_toggle_sync)
  );

  cie_sync u_status_ack_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (status_ack_toggle),
    .data_out(status_ack_sync)
  );

  always_ff @(posedge clk) begin
    core_in_reset   <= ~rst_n;
    ring_reset_seen <= ring_in_reset_sync;
  end

  // The handshake flops are cleared only once the ring has seen this
  // domain's reset flag, or is in reset itself.
  logic handshake_clear;
  logic handshake_idle;

  assign handshake_clear = ~rst_n & (core_reset_seen_sync | ring_in_reset_sync);
  assign handshake_idle  = ~rst_n | core_in_reset | ring_in_reset_sync;

  // CONFIGURATION RECEIVE
  // A set is taken whole in one cycle; the registration unit samples it when
  // an image starts.
  logic config_seen;
  logic config_take;

  assign config_take = ~handshake_idle & (config_toggle_sync != config_seen);

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      config_seen <= 1'b0;
    end else if (ring_in_reset_sync) begin
      config_seen <= 1'b0;
    end else if (config_take) begin
      config_seen <= config_toggle_sync;
    end
  end

  assign config_ack_toggle = config_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_register_enable <= 1'b1;
      cfg_override_x      <= 9'd0;
      cfg_override_y      <= 9'd0;
      cfg_ready           <= 1'b0;
    end else if (config_take) begin
      cfg_register_enable <= config_data[0];
      cfg_override_x      <= config_data[9:1];
      cfg_override_y      <= config_data[18:10];
      cfg_ready           <= 1'b1;
    end
  end

  // STATUS REGISTERS
  logic       truncated;
  logic       incomplete;
  logic       skipped;
  logic       bus_error;
  logic [7:0] images_done;
  logic [8:0] last_x;
  logic [8:0] last_y;
  logic [1:0] last_image;
  logic       last_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      truncated   <= 1'b0;
      incomplete  <= 1'b0;
      skipped     <= 1'b0;
      bus_error   <= 1'b0;
      images_done <= 8'd0;
      last_x      <= 9'd0;
      last_y      <= 9'd0;
      last_image  <= 2'd0;
      last_valid  <= 1'b0;
    end else begin
      if (status_truncated) begin
        truncated <= 1'b1;
      end
      if (status_incomplete) begin
        incomplete <= 1'b1;
      end
      if (status_skipped) begin
        skipped <= 1'b1;
      end
      if (status_bus_error) begin
        bus_error <= 1'b1;
      end
      if (status_image_done) begin
        images_done <= images_done + 8'd1;
      end
      if (offset_valid) begin
        last_x     <= measured_x;
        last_y     <= measured_y;
        last_image <= offset_image;
        last_valid <= 1'b1;
      end
    end
  end

  // STATUS SEND
  // Snapshots go out back to back, so a read in the ring sees one that is
  // at most a few ring cycles old.
  logic status_send;

  assign status_send = ~handshake_idle & (status_ack_sync == status_toggle);

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      status_toggle <= 1'b0;
      status_data   <= 34'd0;
    end else if (ring_in_reset_sync) begin
      status_toggle <= 1'b0;
    end else if (status_send) begin
      status_toggle <= ~status_toggle;
      status_data   <= {last_valid, last_image, last_y, last_x, images_done,
                        cfg_ready, bus_error, skipped, incomplete, truncated};
    end
  end

endmodule
