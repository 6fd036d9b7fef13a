// Backlight spread

module backlight
  import tcon_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        pix_rst_n,
  input  logic        test_cg,

  // Pixel stream and line control from frame_ctrl
  input  logic        px_valid,
  input  logic [1:0]  px_colour,
  input  logic        px_in_grid,
  input  logic [3:0]  px_zc,
  input  logic [6:0]  px_ux,
  input  logic        px_line_first,
  input  logic        field_start,
  input  logic        line_end,
  input  logic [2:0]  next_line_zr,
  input  logic [6:0]  next_line_uy,
  input  logic [6:0]  zone_h,
  input  logic        field_valid_cur,
  input  logic [15:0] default_bl,

  // Backlight value, four cycles after px_valid
  output logic        bl_valid,
  output logic [15:0] bl_value,

  // Field RAM port of led_link
  input  logic        lk_req,
  input  logic [8:0]  lk_addr,
  output logic        lk_gnt,
  output logic        lk_rvalid,
  output logic [15:0] lk_rdata,

  // Field RAM port of the solver
  input  logic        fb_req,
  input  logic [8:0]  fb_addr,
  input  logic [15:0] fb_data,
  output logic        fb_gnt,

  // Host table bus
  input  logic        host_req,
  input  logic [2:0]  host_table,
  input  logic        host_we,
  input  logic [9:0]  host_index,
  input  logic [63:0] host_wdata,
  output logic        host_ack,
  output logic [63:0] host_rdata,

  // MBIST: [0] field, [1] spread
  input  bist_ctl_t   bist,
  output logic [1:0]  bist_err
);

  logic [15:0] column_active [16];
  logic [15:0] column_shadow [16];

  logic [2:0]  target_zr;
  logic [6:0]  target_uy;
  logic [2:0]  following_zr;
  logic [6:0]  following_uy;
  logic [2:0]  resync_zr;
  logic [6:0]  resync_uy;
  logic        resync;

  logic        fetch_req;
  logic        fetch_go;
  logic [1:0]  fetch_pipe;
  logic [59:0] weight_next;
  logic        weight_next_valid;
  logic [59:0] weight_run;

  logic        can_run;
  logic        run_start;
  logic        run_active;
  logic [2:0]  run_zr;
  logic [3:0]  run_zc;
  logic [2:0]  run_tap;
  logic [3:0]  run_row;
  logic        run_row_ok;
  logic        run_last;
  logic        set_ready;
  logic        swap;

  logic [2:0]  mac_valid;
  logic [1:0]  mac_row_ok;
  logic [2:0]  mac_tap [3];
  logic [3:0]  mac_zc [3];
  logic [2:0]  mac_last;
  logic [11:0] mac_weight;
  logic [27:0] mac_product;
  logic [30:0] mac_acc;
  logic [30:0] mac_acc_next;

  logic        pixel_read;
  logic [2:0]  pixel_valid;
  logic [3:0]  pixel_zc;
  logic [15:0] taps [5];
  logic [27:0] products [5];
  logic [30:0] spread_sum;

  logic        field_bl_read;
  logic [8:0]  field_addr;
  logic [15:0] field_dout;
  logic [1:0]  lk_pipe;

  logic        spread_men;
  logic        spread_wen;
  logic [8:0]  spread_addr;
  logic [63:0] spread_dout;
  logic        host_go;
  logic        host_busy;
  logic [2:0]  host_stage;

  // Step the line coordinates by one line
  always_comb begin
    if ({1'b0, target_uy} + 8'd1 >= {1'b0, zone_h}) begin
      following_zr = target_zr + 3'd1;
      following_uy = '0;
    end else begin
      following_zr = target_zr;
      following_uy = target_uy + 7'd1;
    end
    if ({1'b0, next_line_uy} + 8'd1 >= {1'b0, zone_h}) begin
      resync_zr = next_line_zr + 3'd1;
      resync_uy = '0;
    end else begin
      resync_zr = next_line_zr;
      resync_uy = next_line_uy + 7'd1;
    end
  end

  // Retarget when a line end disagrees with the running count
  assign resync = line_end && !field_start && (resync_zr != target_zr || resync_uy != target_uy);

  // Fetch the vertical weights of the target line when the pixels leave the spread RAM free
  assign pixel_read = px_valid && px_in_grid;
  assign fetch_go = fetch_req && !pixel_read;
  assign run_start = can_run && weight_next_valid && !field_start;

  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      target_zr <= '0;
      target_uy <= '0;
      fetch_req <= 1'b0;
      fetch_pipe <= '0;
      weight_next_valid <= 1'b0;
    end else begin
      if (field_start) begin
        target_zr <= next_line_zr;
        target_uy <= next_line_uy;
        fetch_req <= 1'b1;
        fetch_pipe <= '0;
        weight_next_valid <= 1'b0;
      end else if (resync) begin
        target_zr <= resync_zr;
        target_uy <= resync_uy;
        fetch_req <= 1'b1;
        fetch_pipe <= '0;
        weight_next_valid <= 1'b0;
      end else begin
        fetch_pipe <= {fetch_pipe[0], fetch_go};
        if (run_start) begin
          target_zr <= following_zr;
          target_uy <= following_uy;
          fetch_req <= 1'b1;
        end else if (fetch_go) begin
          fetch_req <= 1'b0;
        end
        if (fetch_pipe[1]) begin
          weight_next_valid <= 1'b1;
        end else if (run_start) begin
          weight_next_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pipe[1]) begin
      weight_next <= spread_dout[59:0];
    end
    if (run_start) begin
      weight_run <= weight_next;
      run_zr <= target_zr;
    end
  end

  // Walk 16 columns by 5 rows of the field RAM
  assign run_row = {1'b0, run_zr} + {1'b0, run_tap} - 4'd2;
  assign run_row_ok = !run_row[3];
  assign run_last = run_zc == 4'd15 && run_tap == 3'd4;
  assign swap = px_valid && px_line_first && set_ready;

  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      can_run <= 1'b0;
      run_active <= 1'b0;
      run_zc <= '0;
      run_tap <= '0;
    end else begin
      if (field_start) begin
        can_run <= 1'b1;
        run_active <= 1'b0;
      end else if (run_start) begin
        can_run <= 1'b0;
        run_active <= 1'b1;
        run_zc <= '0;
        run_tap <= '0;
      end else begin
        if (swap) begin
          can_run <= 1'b1;
        end
        if (run_active) begin
          run_active <= !run_last;
          if (run_tap == 3'd4) begin
            run_tap <= '0;
            run_zc <= run_zc + 4'd1;
          end else begin
            run_tap <= run_tap + 3'd1;
          end
        end
      end
    end
  end

  // Multiply and accumulate each column, then saturate into the shadow set
  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      mac_valid <= '0;
      mac_last <= '0;
      set_ready <= 1'b0;
    end else begin
      if (field_start) begin
        mac_valid <= '0;
        mac_last <= '0;
        set_ready <= 1'b0;
      end else begin
        mac_valid <= {mac_valid[1:0], run_active};
        mac_last <= {mac_last[1:0], run_active && run_last};
        if (mac_valid[2] && mac_last[2]) begin
          set_ready <= 1'b1;
        end else if (swap) begin
          set_ready <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    mac_row_ok <= {mac_row_ok[0], run_row_ok};
    mac_tap[0] <= run_tap;
    mac_tap[1] <= mac_tap[0];
    mac_tap[2] <= mac_tap[1];
    mac_zc[0] <= run_zc;
    mac_zc[1] <= mac_zc[0];
    mac_zc[2] <= mac_zc[1];
  end

  always_comb begin
    case (mac_tap[1])
      3'd0:    mac_weight = weight_run[11:0];
      3'd1:    mac_weight = weight_run[23:12];
      3'd2:    mac_weight = weight_run[35:24];
      3'd3:    mac_weight = weight_run[47:36];
      default: mac_weight = weight_run[59:48];
    endcase
  end

  always_ff @(posedge clk) begin
    mac_product <= mac_row_ok[1] ? mac_weight * field_dout : 28'd0;
  end

  assign mac_acc_next = (mac_tap[2] == 3'd0 ? 31'd0 : mac_acc) + 31'(mac_product);

  always_ff @(posedge clk) begin
    if (mac_valid[2]) begin
      mac_acc <= mac_acc_next;
      if (mac_tap[2] == 3'd4) begin
        column_shadow[mac_zc[2]] <= (mac_acc_next[30:28] != 3'd0) ? 16'hFFFF : mac_acc_next[27:12];
      end
    end
    if (swap) begin
      column_active <= column_shadow;
    end
  end

  // Serve the field RAM: backlight, then led_link, then the solver
  assign field_bl_read = run_active && run_row_ok;
  assign lk_gnt = lk_req && !field_bl_read;
  assign fb_gnt = fb_req && !field_bl_read && !lk_req;
  assign field_addr = field_bl_read ? {px_colour, run_row[2:0], run_zc}
                    : lk_req ? lk_addr : fb_addr;

  sram_1p #(.WORDS(512), .BITS(16)) u_field_ram (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .test_cg (test_cg),
    .men     (field_bl_read || lk_gnt || fb_gnt),
    .wen     (fb_gnt),
    .ren     (field_bl_read || lk_gnt),
    .addr    (field_addr),
    .din     (fb_data),
    .dout    (field_dout),
    .bist    (bist),
    .bist_err(bist_err[0])
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lk_pipe <= '0;
    end else begin
      lk_pipe <= {lk_pipe[0], lk_gnt};
    end
  end

  assign lk_rvalid = lk_pipe[1];
  assign lk_rdata = field_dout;

  // Serve the spread RAM: pixels, then the vertical fetch, then the host
  assign host_go = host_req && host_table == TABLE_SPREAD && !host_busy && !pixel_read && !fetch_req;
  assign spread_men = pixel_read || fetch_go || host_go;
  assign spread_wen = host_go && host_we;
  assign spread_addr = pixel_read ? {2'b00, px_ux}
                     : fetch_req ? {2'b10, target_uy}
                     : host_index[8:0];

  sram_1p #(.WORDS(512), .BITS(64)) u_spread_ram (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .test_cg (test_cg),
    .men     (spread_men),
    .wen     (spread_wen),
    .ren     (spread_men && !spread_wen),
    .addr    (spread_addr),
    .din     (host_wdata),
    .dout    (spread_dout),
    .bist    (bist),
    .bist_err(bist_err[1])
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_busy <= 1'b0;
      host_stage <= '0;
    end else begin
      host_stage <= {host_stage[1:0], host_go};
      if (host_go) begin
        host_busy <= 1'b1;
      end else if (host_stage[2]) begin
        host_busy <= 1'b0;
      end
    end
  end

  assign host_ack = host_stage[1];
  assign host_rdata = host_stage[1] ? spread_dout : '0;

  // Select the five columns around the pixel's zone
  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pixel_valid <= '0;
      bl_valid <= 1'b0;
    end else begin
      pixel_valid <= {pixel_valid[1:0], px_valid};
      bl_valid <= pixel_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    pixel_zc <= px_zc;
  end

  for (genvar k = 0; k < 5; k++) begin : g_tap
    logic [4:0] column;

    assign column = {1'b0, pixel_zc} + 5'(k) - 5'd2;

    always_ff @(posedge clk) begin
      taps[k] <= column[4] ? 16'd0 : column_active[column[3:0]];
      products[k] <= spread_dout[12*k +: 12] * taps[k];
    end
  end

  // Sum the five taps and saturate
  assign spread_sum = 31'(products[0]) + 31'(products[1]) + 31'(products[2])
                    + 31'(products[3]) + 31'(products[4]);

  always_ff @(posedge clk) begin
    if (!field_valid_cur) begin
      bl_value <= default_bl;
    end else if (spread_sum[30:28] != 3'd0) begin
      bl_value <= 16'hFFFF;
    end else begin
      bl_value <= spread_sum[27:12];
    end
  end

endmodule
