// Register ring node with the master configuration and the status shadow.
module cie_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic        ring_w_valid,
  input  logic [7:0]  ring_w_data,
  output logic        ring_e_valid,
  output logic [7:0]  ring_e_data,

  output logic        config_toggle,
  output logic [18:0] config_data,
  input  logic        config_ack_toggle,
  input  logic        status_toggle,
  input  logic [33:0] status_data,
  output logic        status_ack_toggle,

  output logic        ring_in_reset,
  input  logic        core_in_reset,
  input  logic        ring_reset_seen,
  output logic        core_reset_seen
);

  // REGISTER ADDRESSES
  localparam logic [6:0] ADDRESS_ID          = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL     = 7'h01;
  localparam logic [6:0] ADDRESS_OVERRIDE    = 7'h02;
  localparam logic [6:0] ADDRESS_SCRATCH     = 7'h03;
  localparam logic [6:0] ADDRESS_STATUS      = 7'h10;
  localparam logic [6:0] ADDRESS_LAST_OFFSET = 7'h11;
  localparam logic [31:0] IDENTIFICATION     = 32'h4349_4501;

  // FLAGS ACROSS THE DOMAINS
  // The flag and acknowledge synchronizers have no reset, so that a domain
  // in reset still sees the other side's flag and can clear its handshake.
  logic core_in_reset_sync;
  logic ring_reset_seen_sync;
  logic config_ack_sync;
  logic status_toggle_sync;

  cie_sync u_core_flag_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (core_in_reset),
    .data_out(core_in_reset_sync)
  );

  cie_sync u_seen_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (ring_reset_seen),
    .data_out(ring_reset_seen_sync)
  );

  cie_sync u_config_ack_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (config_ack_toggle),
    .data_out(config_ack_sync)
  );

  cie_sync u_status_toggle_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (status_toggle),
    .data_out(status_toggle_sync)
  );

  always_ff @(posedge clk) begin
    ring_in_reset   <= ~rst_n;
    core_reset_seen <= core_in_reset_sync;
  end

  // The handshake flops are cleared only once the core has seen this
  // domain's reset flag, or is in reset itself, so the core never sees a
  // toggle move before the flag.
  logic handshake_clear;
  logic handshake_idle;

  assign handshake_clear = ~rst_n & (ring_reset_seen_sync | core_in_reset_sync);
  assign handshake_idle  = ~rst_n | ring_in_reset | core_in_reset_sync;

  // RING INPUT REGISTER
  logic       in_valid;
  logic [7:0] in_data;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_w_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_w_data;
  end

  // FRAME TRACKING
  // After reset the node waits for a gap, so it never starts in mid-frame.
  // The input register is held low by the port reset for a cycle after the
  // rest of the node, so only a low seen after that counts as a gap.
  logic       input_live;
  logic       armed;
  logic       frame_active;
  logic [2:0] byte_count;
  logic       frame_start;
  logic       frame_end;

  assign frame_start = armed & in_valid & ~frame_active;
  assign frame_end   = armed & ~in_valid & frame_active;

  always_ff @(posedge clk) begin
    input_live <= port_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      frame_active <= 1'b0;
      byte_count   <= 3'd0;
    end else begin
      if (input_live && !in_valid) begin
        armed <= 1'b1;
      end
      if (armed) begin
        frame_active <= in_valid;
      end
      if (!in_valid) begin
        byte_count <= 3'd0;
      end else if (armed && byte_count != 3'd7) begin
        byte_count <= byte_count + 3'd1;
      end
    end
  end

  // HOP FIELD AND COMMAND
  logic       hop_done;
  logic [6:0] hop_count;
  logic       target;
  logic       command_write;
  logic [6:0] command_address;

  assign hop_done  = in_data[7];
  assign hop_count = in_data[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target          <= 1'b0;
      command_write   <= 1'b0;
      command_address <= 7'd0;
    end else begin
      if (frame_start) begin
        target <= ~hop_done & (hop_count == 7'd0);
      end
      if (armed && in_valid && byte_count == 3'd1) begin
        command_write   <= in_data[7];
        command_address <= in_data[6:0];
      end
    end
  end

  // WRITE DATA
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_data <= 32'd0;
    end else if (armed && in_valid && byte_count >= 3'd2 && byte_count <= 3'd5) begin
      write_data <= {in_data, write_data[31:8]};
    end
  end

  // MASTER CONFIGURATION
  logic        control_enable;
  logic [8:0]  override_x;
  logic [8:0]  override_y;
  logic [31:0] scratch;
  logic        write_strobe;

  assign write_strobe = frame_end & target & command_write & (byte_count == 3'd6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_enable <= 1'b1;
      override_x     <= 9'd0;
      override_y     <= 9'd0;
      scratch        <= 32'h0000_005A;
    end else if (write_strobe) begin
      case (command_address)
        ADDRESS_CONTROL: begin
          control_enable <= write_data[0];
        end
        ADDRESS_OVERRIDE: begin
          override_x <= write_data[8:0];
          override_y <= write_data[24:16];
        end
        ADDRESS_SCRATCH: begin
          scratch <= write_data;
        end
        default: begin
        end
      endcase
    end
  end

  // STATUS SHADOW
  // The shadow reads zero while the core is in reset.
  logic        status_seen;
  logic [33:0] status_shadow;

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      status_seen <= 1'b0;
    end else if (core_in_reset_sync) begin
      status_seen <= 1'b0;
    end else if (!handshake_idle && status_toggle_sync != status_seen) begin
      status_seen <= status_toggle_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || core_in_reset_sync) begin
      status_shadow <= 34'd0;
    end else if (!handshake_idle && status_toggle_sync != status_seen) begin
      status_shadow <= status_data;
    end
  end

  assign status_ack_toggle = status_seen;

  // REGISTER READ
  logic [31:0] read_value;
  logic [31:0] status_word;
  logic [31:0] last_offset_word;

  assign status_word      = {16'd0, status_shadow[12:5], 3'd0, status_shadow[4:0]};
  assign last_offset_word = {status_shadow[33], 1'b0, status_shadow[32:31], 3'd0,
                             status_shadow[30:22], 7'd0, status_shadow[21:13]};

  always_comb begin
    case (command_address)
      ADDRESS_ID:          read_value = IDENTIFICATION;
      ADDRESS_CONTROL:     read_value = {31'd0, control_enable};
      ADDRESS_OVERRIDE:    read_value = {7'd0, override_y, 7'd0, override_x};
      ADDRESS_SCRATCH:     read_value = scratch;
      ADDRESS_STATUS:      read_value = status_word;
      ADDRESS_LAST_OFFSET: read_value = last_offset_word;
      default:             read_value = 32'd0;
    endcase
  end

  // RING OUTPUT REGISTER
  logic [7:0] out_byte;
  logic [7:0] read_byte;

  always_comb begin
    case (byte_count)
      3'd2:    read_byte = read_value[7:0];
      3'd3:    read_byte = read_value[15:8];
      3'd4:    read_byte = read_value[23:16];
      default: read_byte = read_value[31:24];
    endcase
  end

  always_comb begin
    out_byte = in_data;
    if (frame_start && !hop_done) begin
      if (hop_count == 7'd0) begin
        out_byte = 8'h80;
      end else begin
        out_byte = {1'b0, hop_count - 7'd1};
      end
    end else if (target && !command_write && byte_count >= 3'd2 && byte_count <= 3'd5) begin
      out_byte = read_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ring_e_valid <= 1'b0;
    end else begin
      ring_e_valid <= armed & in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_e_data <= out_byte;
  end

  // CONFIGURATION SEND
  // Every write to the configuration, and every exit from either reset,
  // sends the whole set again.
  logic send_pending;
  logic core_in_reset_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_in_reset_last <= 1'b1;
    end else begin
      core_in_reset_last <= core_in_reset_sync;
    end
  end

  logic send_now;

  assign send_now = send_pending & ~handshake_idle & (config_ack_sync == config_toggle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_pending <= 1'b1;
    end else if (write_strobe && (command_address == ADDRESS_CONTROL || command_address == ADDRESS_OVERRIDE)) begin
      send_pending <= 1'b1;
    end else if (core_in_reset_last && !core_in_reset_sync) begin
      send_pending <= 1'b1;
    end else if (send_now) begin
      send_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      config_toggle <= 1'b0;
      config_data   <= 19'd0;
    end else if (core_in_reset_sync) begin
      config_toggle <= 1'b0;
    end else if (send_now) begin
      config_toggle <= ~config_toggle;
      config_data   <= {override_y, override_x, control_enable};
    end
  end

endmodule
