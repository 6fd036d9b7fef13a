// Field, line and zone control

module frame_ctrl (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        pix_rst_n,
  input  logic        solver_rst_n,

  // Words from the pixel FIFO
  input  logic        word_valid,
  input  logic [26:0] word,

  // Configuration
  input  logic [6:0]  zone_w_cfg,
  input  logic [6:0]  zone_h_cfg,
  input  logic [9:0]  latch_line,
  input  logic [15:0] vsync_timeout,
  input  logic        field_resync,
  input  logic        pix_reset,
  input  logic        mbist_start_pulse,

  // Pixel stream
  output logic        px_valid,
  output logic [7:0]  px_code,
  output logic [1:0]  px_colour,
  output logic        px_parity,
  output logic        px_in_grid,
  output logic [3:0]  px_zc,
  output logic [6:0]  px_ux,
  output logic [2:0]  px_zr,
  output logic [6:0]  px_uy,
  output logic        px_line_first,
  output logic        px_line_last,
  output logic        px_zone_last,
  output logic        px_row_last,
  output logic        field_start,
  output logic        line_end,
  output logic [2:0]  next_line_zr,
  output logic [6:0]  next_line_uy,
  output logic        next_line_in_grid,
  output logic [6:0]  zone_h,
  output logic        field_valid_cur,

  // Statistics completion
  input  logic        stats_done,
  input  logic        stats_done_ram,
  input  logic [1:0]  stats_done_colour,

  // Solver
  output logic        solve_req,
  output logic [1:0]  solve_colour,
  output logic        solve_stats_ram,
  input  logic        solve_done,
  input  logic [1:0]  done_colour,

  // LED link
  output logic        led_send,
  output logic [1:0]  led_send_colour,
  output logic        led_send_zeros,
  output logic        led_blank,
  output logic        led_latch_req,

  // Status and flag pulses
  output logic [1:0]  field_id,
  output logic        frame_parity,
  output logic [2:0]  field_valid,
  output logic [5:0]  stats_valid,
  output logic        short_line,
  output logic        long_line,
  output logic        short_field,
  output logic        long_field,
  output logic        early_vsync,
  output logic        video_timeout
);

  localparam logic [14:0] MIN_FIELD = 15'(tcon_pkg::MIN_FIELD_CYCLES);

  logic        is_event;
  logic        is_pixel;
  logic        word_first;
  logic        word_last;
  logic        started;
  logic        resync_pending;
  logic [14:0] field_age;
  logic        field_age_ok;
  logic        accept;
  logic [1:0]  field;
  logic        parity;
  logic [6:0]  zone_w;
  logic [1:0]  new_field;
  logic        new_parity;
  logic [1:0]  solve_colour_new;
  logic        solve_ram_new;
  logic [6:0]  cur_ux;
  logic [4:0]  cur_zc;
  logic [6:0]  ux_next;
  logic [4:0]  zc_next;
  logic        column_wrap;
  logic [4:0]  zc_after;
  logic [9:0]  line_y;
  logic [6:0]  line_uy;
  logic [3:0]  line_zr;
  logic        row_wrap;
  logic        beyond_rows_seen;
  logic        latch_sent;
  logic [5:0]  stats_set;
  logic [5:0]  stats_clear;
  logic [2:0]  field_set;
  logic        startup_done;
  logic        pix_reset_last;
  logic        watchdog_armed;
  logic [9:0]  watchdog_prescale;
  logic [15:0] watchdog_units;
  logic        watchdog_over;
  logic        watchdog_fire;
  logic [7:0]  stats_valid_padded;
  logic [3:0]  field_valid_padded;
  logic        solve_wait;
  logic        field_complete;
  logic        stats_ready;
  logic        stats_ready_new;

  // Decode the FIFO word
  assign is_event = word_valid && word[26];
  assign is_pixel = word_valid && !word[26];
  assign word_first = word[25];
  assign word_last = word[24];

  // Accept a VSYNC the least field period after the last one
  assign field_age_ok = (field_age >= MIN_FIELD);
  assign accept = is_event && (!started || field_age_ok);

  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      field_age <= '0;
    end else if (accept) begin
      field_age <= 15'd1;
    end else if (!field_age_ok) begin
      field_age <= field_age + 1'b1;
    end
  end

  // Field sequence
  always_comb begin
    if (!started || resync_pending || field == 2'd2) begin
      new_field = 2'd0;
    end else begin
      new_field = field + 1'b1;
    end
    new_parity = started && (new_field == 2'd0) ? !parity : parity;
  end

  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      started <= 1'b0;
      field <= 2'd0;
      parity <= 1'b0;
      zone_w <= 7'd40;
      zone_h <= 7'd60;
    end else if (accept) begin
      started <= 1'b1;
      field <= new_field;
      parity <= new_parity;
      zone_w <= zone_w_cfg;
      zone_h <= zone_h_cfg;
    end
  end

  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      resync_pending <= 1'b0;
    end else if (field_resync) begin
      resync_pending <= 1'b1;
    end else if (accept) begin
      resync_pending <= 1'b0;
    end
  end

  assign field_id = field;
  assign frame_parity = parity;
  assign px_colour = field;
  assign px_parity = parity;

  // Column counters
  assign cur_ux = word_first ? 7'd0 : ux_next;
  assign cur_zc = word_first ? 5'd0 : zc_next;
  assign column_wrap = ({1'b0, cur_ux} + 8'd1 >= {1'b0, zone_w});
  assign zc_after = (column_wrap && !cur_zc[4]) ? cur_zc + 1'b1 : cur_zc;

  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      ux_next <= '0;
      zc_next <= '0;
    end else if (is_pixel) begin
      ux_next <= column_wrap ? 7'd0 : cur_ux + 1'b1;
      zc_next <= zc_after;
    end
  end

  // Line counters, advanced after the last pixel of each DE run
  assign row_wrap = ({1'b0, line_uy} + 8'd1 >= {1'b0, zone_h});

  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      line_y <= '0;
      line_uy <= '0;
      line_zr <= '0;
    end else if (accept) begin
      line_y <= '0;
      line_uy <= '0;
      line_zr <= '0;
    end else if (is_pixel && word_last) begin
      if (line_y != 10'h3ff) begin
        line_y <= line_y + 1'b1;
      end
      line_uy <= row_wrap ? 7'd0 : line_uy + 1'b1;
      if (row_wrap && !line_zr[3]) begin
        line_zr <= line_zr + 1'b1;
      end
    end
  end

  assign next_line_zr = line_zr[2:0];
  assign next_line_uy = line_uy;
  assign next_line_in_grid = !line_zr[3];

  // Pixel stream registers
  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      px_valid <= 1'b0;
      px_code <= '0;
      px_in_grid <= 1'b0;
      px_zc <= '0;
      px_ux <= '0;
      px_zr <= '0;
      px_uy <= '0;
      px_line_first <= 1'b0;
      px_line_last <= 1'b0;
      px_zone_last <= 1'b0;
      px_row_last <= 1'b0;
      field_start <= 1'b0;
      line_end <= 1'b0;
    end else begin
      px_valid <= is_pixel;
      field_start <= accept;
      line_end <= px_valid && px_line_last;
      if (is_pixel) begin
        case (field)
          2'd0: px_code <= word[23:16];
          2'd1: px_code <= word[15:8];
          default: px_code <= word[7:0];
        endcase
        px_in_grid <= !cur_zc[4] && !line_zr[3];
        px_zc <= cur_zc[3:0];
        px_ux <= cur_ux;
        px_zr <= line_zr[2:0];
        px_uy <= line_uy;
        px_line_first <= word_first;
        px_line_last <= word_last;
        px_zone_last <= column_wrap;
        px_row_last <= row_wrap;
      end
    end
  end

  // Line and field flags, with greater-or-equal compares
  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      short_line <= 1'b0;
      long_line <= 1'b0;
      short_field <= 1'b0;
      long_field <= 1'b0;
      early_vsync <= 1'b0;
      beyond_rows_seen <= 1'b0;
    end else begin
      short_line <= is_pixel && word_last && !zc_after[4];
      long_line <= is_pixel && word_last && cur_zc[4];
      short_field <= accept && started && !line_zr[3];
      long_field <= accept && started && beyond_rows_seen;
      early_vsync <= is_event && started && !field_age_ok;
      if (accept) begin
        beyond_rows_seen <= 1'b0;
      end else if (is_pixel && line_zr[3]) begin
        beyond_rows_seen <= 1'b1;
      end
    end
  end

  // Latch strobe at the first line at or past LATCH_LINE
  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      latch_sent <= 1'b0;
      led_latch_req <= 1'b0;
    end else begin
      led_latch_req <= 1'b0;
      if (accept) begin
        latch_sent <= 1'b0;
      end else if (is_pixel && word_first && started && !latch_sent && line_y >= latch_line) begin
        latch_sent <= 1'b1;
        led_latch_req <= 1'b1;
      end
    end
  end

  // Statistics valid bits, [3*ram + colour]
  always_comb begin
    stats_set = '0;
    stats_clear = '0;
    if (stats_done && stats_done_colour != 2'd3) begin
      stats_set[3 * stats_done_ram + stats_done_colour] = 1'b1;
    end
    if (accept) begin
      stats_clear[3 * new_parity + new_field] = 1'b1;
    end
    if (mbist_start_pulse) begin
      stats_clear = '1;
    end
  end

  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      stats_valid <= '0;
    end else begin
      stats_valid <= (stats_valid | stats_set) & ~stats_clear;
    end
  end

  // Field valid bits, also cleared by the solver reset and MBIST start
  always_comb begin
    field_set = '0;
    if (solve_done && done_colour != 2'd3) begin
      field_set[done_colour] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      field_valid <= '0;
    end else if (!solver_rst_n || mbist_start_pulse) begin
      field_valid <= '0;
    end else begin
      field_valid <= field_valid | field_set;
    end
  end

  // Solve the previous colour from the statistics of the previous field
  assign solve_colour_new = (new_field == 2'd0) ? 2'd2 : new_field - 1'b1;
  assign solve_ram_new = (new_field == 2'd0) ? !new_parity : new_parity;
  assign stats_valid_padded = {2'b00, stats_valid};
  assign field_valid_padded = {1'b0, field_valid};

  // Request the solve once the previous field's statistics are written
  // A VSYNC soon after the last pixel is accepted while the statistics of zone row 7 are still in
  // the pipeline, so a complete field whose STATS_VALID bit is not yet set waits for it. A field
  // that ended short of zone row 8 never sets the bit and is not solved.
  assign field_complete = started && line_zr[3];
  assign stats_ready_new = stats_valid_padded[3 * solve_ram_new + solve_colour_new];
  assign stats_ready = stats_valid_padded[3 * solve_stats_ram + solve_colour];

  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      solve_req <= 1'b0;
      solve_wait <= 1'b0;
      solve_colour <= '0;
      solve_stats_ram <= 1'b0;
      led_send <= 1'b0;
      led_send_colour <= '0;
      led_send_zeros <= 1'b0;
      field_valid_cur <= 1'b0;
    end else begin
      solve_req <= accept ? stats_ready_new : solve_wait && stats_ready && !mbist_start_pulse;
      if (accept) begin
        solve_wait <= field_complete && !stats_ready_new;
      end else if (stats_ready || mbist_start_pulse) begin
        solve_wait <= 1'b0;
      end
      led_send <= accept;
      if (accept) begin
        solve_colour <= solve_colour_new;
        solve_stats_ram <= solve_ram_new;
        led_send_colour <= new_field;
        led_send_zeros <= !field_valid_padded[new_field];
        field_valid_cur <= field_valid_padded[new_field];
      end
    end
  end

  // VSYNC watchdog on the core reset, armed by each accepted VSYNC
  // Register the compare, so the timeout fires one cycle after the count reaches it
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      watchdog_over <= 1'b0;
    end else begin
      watchdog_over <= !field_start && watchdog_armed && (watchdog_units != 16'd0)
                       && (watchdog_units >= vsync_timeout);
    end
  end

  assign watchdog_fire = watchdog_armed && watchdog_over;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      watchdog_armed <= 1'b0;
      watchdog_prescale <= '0;
      watchdog_units <= '0;
    end else if (field_start) begin
      watchdog_armed <= 1'b1;
      watchdog_prescale <= '0;
      watchdog_units <= '0;
    end else if (watchdog_fire) begin
      watchdog_armed <= 1'b0;
    end else if (watchdog_armed) begin
      watchdog_prescale <= watchdog_prescale + 1'b1;
      if (watchdog_prescale == 10'h3ff && watchdog_units != 16'hffff) begin
        watchdog_units <= watchdog_units + 1'b1;
      end
    end
  end

  // Blank transfers after core reset, at MBIST start, at timeout and at each rise of PIX_RESET
  // pix_reset_last resets to 0 and PIX_RESET to 1, so the first cycle also sees a rise. It comes
  // in the cycle of the start-up blank and adds no transfer.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      startup_done <= 1'b0;
      pix_reset_last <= 1'b0;
      led_blank <= 1'b0;
      video_timeout <= 1'b0;
    end else begin
      startup_done <= 1'b1;
      pix_reset_last <= pix_reset;
      led_blank <= !startup_done || mbist_start_pulse || watchdog_fire
                   || (pix_reset && !pix_reset_last);
      video_timeout <= watchdog_fire;
    end
  end

endmodule
