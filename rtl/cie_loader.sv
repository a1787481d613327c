// Image bus loader: template writes, pixel bank writes and patch tap.
module cie_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         img_valid,
  output logic         img_ready,
  input  logic [5:0]   img_ctrl,
  input  logic [63:0]  img_data,
  input  logic         cfg_ready,
  output logic         status_bus_error,
  output logic         image_start,
  output logic [1:0]   image_start_image,
  output logic         image_abandon,
  output logic [1:0]   image_abandon_image,
  output logic         load_done,
  output logic [1:0]   load_done_image,
  input  logic [1:0]   half_free,
  output logic         template_write,
  output logic         template_select,
  output logic [7:0]   template_address,
  output logic [31:0]  template_data,
  input  logic [1:0]   template_free,
  output logic         patch_valid,
  input  logic         patch_ready,
  output logic [63:0]  patch_data,
  output logic [3:0]   patch_row,
  output logic [1:0]   patch_beat,
  output logic [1:0]   patch_image,
  output logic         load_announce,
  output logic [1:0]   load_announce_bank,
  output logic         load_write,
  output logic [1:0]   load_write_bank,
  output logic [7:0]   load_write_address,
  output logic [127:0] load_write_data
);

  localparam logic [1:0] MODE_IDLE     = 2'd0;
  localparam logic [1:0] MODE_TEMPLATE = 2'd1;
  localparam logic [1:0] MODE_PIXEL    = 2'd2;
  localparam logic [1:0] MODE_DISCARD  = 2'd3;

  // INPUT SKID BUFFER
  // img_ready is decided a cycle ahead, so a spare entry catches the beat
  // that arrives while the head waits for a half, a template buffer or the
  // patch handshake.
  logic        head_valid;
  logic [4:0]  head_ctrl;
  logic [63:0] head_data;
  logic        spare_valid;
  logic [4:0]  spare_ctrl;
  logic [63:0] spare_data;
  logic        transfer;
  logic        consume;
  logic        head_free;
  logic        spare_next;

  assign transfer   = img_valid && img_ready;
  assign head_free  = !head_valid || consume;
  assign spare_next = !head_free && (spare_valid || transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid || transfer;
      end
      spare_valid <= spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_ctrl <= spare_valid ? spare_ctrl : img_ctrl[4:0];
      head_data <= spare_valid ? spare_data : img_data;
    end
    if (!spare_valid) begin
      spare_ctrl <= img_ctrl[4:0];
      spare_data <= img_data;
    end
  end

  // A template beat takes two cycles, so ready drops for the cycle after it.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      img_ready <= 1'b0;
    end else begin
      img_ready <= cfg_ready && !spare_next && !(transfer && !img_ctrl[0]);
    end
  end

  // BEAT SEQUENCE
  logic [1:0]  mode;
  logic [1:0]  image;
  logic [9:0]  beat;
  logic        word;
  logic        head_pixel;
  logic        head_first;
  logic        head_last;
  logic [1:0]  head_image;
  logic        head_start;
  logic        template_match;
  logic        pixel_match;
  logic [5:0]  row;
  logic [3:0]  column;
  logic        patch_hit;
  logic        half_ok;
  logic        patch_ok;

  assign head_pixel = head_ctrl[0];
  assign head_first = head_ctrl[1];
  assign head_last  = head_ctrl[2];
  assign head_image = head_ctrl[4:3];
  assign head_start = !head_pixel && head_first;
  assign row        = beat[9:4];
  assign column     = beat[3:0];

  assign template_match = !head_pixel && !head_first && head_last == (beat[6:0] == 7'd127) && head_image == image;
  assign pixel_match    = head_pixel && head_first == (beat == 10'd0) && head_last == (beat == 10'd1023) && head_image == image;

  // Row 0 only fills the row buffer, so the half is first needed by beat 16.
  // Once granted, it stays with this image until load_done.
  assign patch_hit = row >= 6'd24 && row <= 6'd39 && column >= 4'd6 && column <= 4'd9;
  assign half_ok   = beat != 10'd16 || half_free[image[0]];
  assign patch_ok  = !patch_hit || !patch_valid || patch_ready;

  logic       begin_image;
  logic       template_go;
  logic       pixel_go;
  logic       error;
  logic       abandon;
  logic [1:0] mode_next;

  always_comb begin
    consume     = 1'b0;
    begin_image = 1'b0;
    template_go = 1'b0;
    pixel_go    = 1'b0;
    error       = 1'b0;
    abandon     = 1'b0;
    mode_next   = mode;

    case (mode)
      // The template buffer is checked for the first beat only, because the
      // registration unit marks it busy as soon as the image starts.
      MODE_IDLE,
      MODE_DISCARD: begin
        if (head_valid && head_start) begin
          begin_image = template_free[head_image[0]];
          template_go = begin_image;
        end else if (head_valid) begin
          consume   = 1'b1;
          error     = mode == MODE_IDLE;
          mode_next = MODE_DISCARD;
        end
      end

      // A template beat with first set in the middle of an image abandons the
      // image on a cycle of its own and then starts the new one from idle.
      MODE_TEMPLATE: begin
        if (word) begin
          template_go = 1'b1;
          consume     = 1'b1;
        end else if (head_valid && head_start) begin
          error     = 1'b1;
          abandon   = 1'b1;
          mode_next = MODE_IDLE;
        end else if (head_valid && template_match) begin
          template_go = 1'b1;
        end else if (head_valid) begin
          consume   = 1'b1;
          error     = 1'b1;
          abandon   = 1'b1;
          mode_next = MODE_DISCARD;
        end
      end

      default: begin  // pixel part
        if (head_valid && head_start) begin
          error     = 1'b1;
          abandon   = 1'b1;
          mode_next = MODE_IDLE;
        end else if (head_valid && pixel_match) begin
          pixel_go = half_ok && patch_ok;
          consume  = pixel_go;
        end else if (head_valid) begin
          consume   = 1'b1;
          error     = 1'b1;
          abandon   = 1'b1;
          mode_next = MODE_DISCARD;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode  <= MODE_IDLE;
      image <= 2'd0;
      beat  <= 10'd0;
      word  <= 1'b0;
    end else if (begin_image) begin
      mode  <= MODE_TEMPLATE;
      image <= head_image;
      beat  <= 10'd0;
      word  <= 1'b1;
    end else if (mode == MODE_TEMPLATE && word) begin
      word <= 1'b0;
      beat <= beat[6:0] == 7'd127 ? 10'd0 : beat + 10'd1;
      mode <= beat[6:0] == 7'd127 ? MODE_PIXEL : MODE_TEMPLATE;
    end else if (template_go) begin
      word <= 1'b1;
    end else if (pixel_go) begin
      beat <= beat + 10'd1;
      mode <= beat == 10'd1023 ? MODE_IDLE : MODE_PIXEL;
    end else begin
      mode <= mode_next;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_start      <= 1'b0;
      image_abandon    <= 1'b0;
      status_bus_error <= 1'b0;
    end else begin
      image_start      <= begin_image;
      image_abandon    <= abandon;
      status_bus_error <= error;
    end
  end

  always_ff @(posedge clk) begin
    image_start_image   <= head_image;
    image_abandon_image <= image;
  end

  // TEMPLATE WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      template_write <= 1'b0;
    end else begin
      template_write <= template_go;
    end
  end

  // The write registers load every cycle and matter only with template_write.
  always_ff @(posedge clk) begin
    template_select  <= begin_image ? head_image[0] : image[0];
    template_address <= begin_image ? 8'd0 : {beat[6:0], word};
    template_data    <= word ? head_data[63:32] : head_data[31:0];
  end

  // PATCH TAP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch_valid <= 1'b0;
    end else if (pixel_go && patch_hit) begin
      patch_valid <= 1'b1;
    end else if (patch_ready) begin
      patch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!patch_valid || patch_ready) begin
      patch_data  <= head_data;
      patch_row   <= row[3:0] - 4'd8;
      patch_beat  <= column[1:0] - 2'd2;
      patch_image <= image;
    end
  end

  // PIXEL STAGE
  // The beat is needed only in the cycle after it is taken, when the row
  // buffer or the write register captures it, so the stage loads every cycle.
  logic        pixel_valid;
  logic [63:0] pixel_data;
  logic [9:0]  pixel_beat;
  logic [1:0]  pixel_image;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= pixel_go;
    end
  end

  always_ff @(posedge clk) begin
    pixel_data  <= head_data;
    pixel_beat  <= beat;
    pixel_image <= image;
  end

  // ROW BUFFER
  // One clock gate per 64-bit entry, opened by the even-row write of that
  // column, so the entries need no load multiplexers.
  logic              row_write;
  logic [15:0][63:0] row_word;

  assign row_write = pixel_valid && !pixel_beat[4];

  for (genvar entry = 0; entry < 16; entry++) begin : g_row
    logic        gated_clk;
    logic [63:0] stored;

    cie_clock_gate u_gate (
      .clk      (clk),
      .enable   (row_write && pixel_beat[3:0] == entry),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= pixel_data;
    end

    assign row_word[entry] = stored;
  end

  // BANK WRITES
  logic       write_last;
  logic [1:0] write_image;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_announce <= 1'b0;
      load_write    <= 1'b0;
      load_done     <= 1'b0;
    end else begin
      load_announce <= pixel_go && beat[4];
      load_write    <= load_announce;
      load_done     <= load_write && write_last;
    end
  end

  always_ff @(posedge clk) begin
    load_announce_bank <= {beat[5], beat[0]};
    load_write_bank    <= load_announce_bank;
    load_write_address <= {pixel_image[0], pixel_beat[9:6], pixel_beat[3:1]};
    load_write_data    <= {pixel_data, row_word[pixel_beat[3:0]]};
    write_last         <= pixel_beat == 10'd1023;
    write_image        <= pixel_image;
    load_done_image    <= write_image;
  end

endmodule
