// Video and timing units testbench

module video_tb;

  localparam int DELAY = 28;
  localparam int LATENCY = 24;

  // Clocks
  logic clk = 1'b0;
  logic vid_clk = 1'b0;
  realtime vid_half = 6.6665;
  bit vid_running = 1'b1;

  always #4.1665 clk = !clk;

  initial begin
    forever begin
      #(vid_half);
      if (vid_running) begin
        vid_clk = !vid_clk;
      end
    end
  end

  // Resets as the core delivers them
  logic rst_n = 1'b0;
  logic pix_reset = 1'b1;
  logic core_rst_n;
  logic pix_rst_n;
  logic vid_pix_rst_n;

  sync_reset u_core_reset (
    .clk(clk), .rst_n(rst_n), .test_bypass(1'b0), .test_rst_n(1'b1), .rst_out_n(core_rst_n)
  );

  sync_reset u_pix_reset (
    .clk(clk), .rst_n(rst_n && !pix_reset), .test_bypass(1'b0), .test_rst_n(1'b1), .rst_out_n(pix_rst_n)
  );

  sync_reset u_vid_pix_reset (
    .clk(vid_clk), .rst_n(rst_n && !pix_reset), .test_bypass(1'b0), .test_rst_n(1'b1),
    .rst_out_n(vid_pix_rst_n)
  );

  // Video source
  logic [23:0] vid_data = '0;
  logic        vid_de = 1'b0;
  logic        vid_hsync = 1'b0;
  logic        vid_vsync = 1'b0;

  // Configuration
  logic [6:0]  zone_w_cfg = 7'd4;
  logic [6:0]  zone_h_cfg = 7'd2;
  logic [9:0]  latch_line = 10'd3;
  logic [15:0] vsync_timeout = 16'd40;
  logic        field_resync = 1'b0;
  logic        mbist_start_pulse = 1'b0;

  // Unit interconnect
  logic        fifo_wr_en;
  logic [26:0] fifo_wr_data;
  logic        in_de;
  logic        in_hsync;
  logic        in_vsync;
  logic        word_valid;
  logic [26:0] word;
  logic        px_valid;
  logic [7:0]  px_code;
  logic [1:0]  px_colour;
  logic        px_parity;
  logic        px_in_grid;
  logic [3:0]  px_zc;
  logic [6:0]  px_ux;
  logic [2:0]  px_zr;
  logic [6:0]  px_uy;
  logic        px_line_first;
  logic        px_line_last;
  logic        field_start;
  logic        line_end;
  logic [2:0]  next_line_zr;
  logic [6:0]  next_line_uy;
  logic        next_line_in_grid;
  logic [6:0]  zone_w;
  logic [6:0]  zone_h;
  logic        field_valid_cur;
  logic        stats_done = 1'b0;
  logic        stats_done_ram = 1'b0;
  logic [1:0]  stats_done_colour = '0;
  logic        solve_req;
  logic [1:0]  solve_colour;
  logic        solve_stats_ram;
  logic        solve_done = 1'b0;
  logic [1:0]  done_colour = '0;
  logic        led_send;
  logic [1:0]  led_send_colour;
  logic        led_send_zeros;
  logic        led_blank;
  logic        led_latch_req;
  logic [1:0]  field_id;
  logic        frame_parity;
  logic [2:0]  field_valid;
  logic [5:0]  stats_valid;
  logic        short_line;
  logic        long_line;
  logic        short_field;
  logic        long_field;
  logic        early_vsync;
  logic        video_timeout;
  logic        out_valid;
  logic [7:0]  out_code;
  logic [1:0]  out_field;
  logic        panel_underflow;
  logic        pnl_clk;
  logic [7:0]  pnl_data;
  logic [1:0]  pnl_field;
  logic        pnl_de;
  logic        pnl_hsync;
  logic        pnl_vsync;
  logic        lk_req;
  logic [8:0]  lk_addr;
  logic        lk_gnt;
  logic        lk_rvalid;
  logic [15:0] lk_rdata;
  logic        led_clk;
  logic [3:0]  led_data;
  logic        led_latch;

  vid_in u_vid_in (
    .vid_clk(vid_clk), .vid_pix_rst_n(vid_pix_rst_n),
    .vid_data(vid_data), .vid_de(vid_de), .vid_hsync(vid_hsync), .vid_vsync(vid_vsync),
    .fifo_wr_en(fifo_wr_en), .fifo_wr_data(fifo_wr_data),
    .in_de(in_de), .in_hsync(in_hsync), .in_vsync(in_vsync)
  );

  pix_fifo u_pix_fifo (
    .vid_clk(vid_clk), .vid_pix_rst_n(vid_pix_rst_n), .wr_en(fifo_wr_en), .wr_data(fifo_wr_data),
    .clk(clk), .pix_rst_n(pix_rst_n), .rd_valid(word_valid), .rd_data(word)
  );

  // Hold pix_reset low here, because the LED receiver below clears its bits at each request and
  // would count the last bit of a transfer that the blank cuts. The chip testbench judges that blank.
  frame_ctrl u_frame_ctrl (
    .clk(clk), .core_rst_n(core_rst_n), .pix_rst_n(pix_rst_n), .solver_rst_n(1'b1),
    .word_valid(word_valid), .word(word),
    .zone_w_cfg(zone_w_cfg), .zone_h_cfg(zone_h_cfg), .latch_line(latch_line),
    .vsync_timeout(vsync_timeout), .field_resync(field_resync), .pix_reset(1'b0),
    .mbist_start_pulse(mbist_start_pulse),
    .px_valid(px_valid), .px_code(px_code), .px_colour(px_colour), .px_parity(px_parity),
    .px_in_grid(px_in_grid), .px_zc(px_zc), .px_ux(px_ux), .px_zr(px_zr), .px_uy(px_uy),
    .px_line_first(px_line_first), .px_line_last(px_line_last), .field_start(field_start),
    .line_end(line_end), .next_line_zr(next_line_zr), .next_line_uy(next_line_uy),
    .next_line_in_grid(next_line_in_grid), .zone_w(zone_w), .zone_h(zone_h),
    .field_valid_cur(field_valid_cur),
    .stats_done(stats_done), .stats_done_ram(stats_done_ram), .stats_done_colour(stats_done_colour),
    .solve_req(solve_req), .solve_colour(solve_colour), .solve_stats_ram(solve_stats_ram),
    .solve_done(solve_done), .done_colour(done_colour),
    .led_send(led_send), .led_send_colour(led_send_colour), .led_send_zeros(led_send_zeros),
    .led_blank(led_blank), .led_latch_req(led_latch_req),
    .field_id(field_id), .frame_parity(frame_parity), .field_valid(field_valid),
    .stats_valid(stats_valid), .short_line(short_line), .long_line(long_line),
    .short_field(short_field), .long_field(long_field), .early_vsync(early_vsync),
    .video_timeout(video_timeout)
  );

  pnl_out #(.DELAY(DELAY)) u_pnl_out (
    .clk(clk), .pix_rst_n(pix_rst_n), .out_valid(out_valid), .out_code(out_code),
    .out_field(out_field), .panel_underflow(panel_underflow),
    .vid_clk(vid_clk), .vid_pix_rst_n(vid_pix_rst_n), .test_cg(1'b0),
    .in_de(in_de), .in_hsync(in_hsync), .in_vsync(in_vsync),
    .pnl_clk(pnl_clk), .pnl_data(pnl_data), .pnl_field(pnl_field), .pnl_de(pnl_de),
    .pnl_hsync(pnl_hsync), .pnl_vsync(pnl_vsync)
  );

  led_link u_led_link (
    .clk(clk), .core_rst_n(core_rst_n),
    .led_send(led_send), .led_send_colour(led_send_colour), .led_send_zeros(led_send_zeros),
    .led_blank(led_blank), .led_latch_req(led_latch_req),
    .lk_req(lk_req), .lk_addr(lk_addr), .lk_gnt(lk_gnt), .lk_rvalid(lk_rvalid), .lk_rdata(lk_rdata),
    .led_clk(led_clk), .led_data(led_data), .led_latch(led_latch)
  );

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("%0t ERROR %s", $realtime, text);
  endtask

  // Datapath model: fixed latency, beyond-grid pixels give code 0
  logic [LATENCY-1:0]       pipe_valid;
  logic [LATENCY-1:0][9:0]  pipe_word;

  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pipe_valid <= '0;
      pipe_word <= '0;
    end else begin
      pipe_valid <= {pipe_valid[LATENCY-2:0], px_valid};
      pipe_word <= {pipe_word[LATENCY-2:0], {px_colour, px_in_grid ? px_code ^ 8'h5a : 8'h00}};
    end
  end

  assign out_valid = pipe_valid[LATENCY-1];
  assign out_code = pipe_word[LATENCY-1][7:0];
  assign out_field = pipe_word[LATENCY-1][9:8];

  // Statistics model: region done after the last grid line
  always @(posedge clk) begin
    stats_done <= 1'b0;
    if (px_valid && px_line_last && px_zr == 3'd7 && px_uy == zone_h - 1 && px_zc == 4'd15) begin
      stats_done <= 1'b1;
      stats_done_ram <= px_parity;
      stats_done_colour <= px_colour;
    end
  end

  // Solver model: done 400 cycles after a request
  int solve_timer = 0;
  logic [1:0] solve_pending_colour;
  logic [2:0] model_field_valid = '0;
  int solve_requests = 0;

  always @(posedge clk) begin
    solve_done <= 1'b0;
    if (solve_req) begin
      solve_requests++;
      if (!stats_valid[3 * solve_stats_ram + solve_colour]) begin
        fail("solve request for a region that is not valid");
      end
      if (solve_colour != (px_colour == 2'd0 ? 2'd2 : px_colour - 1'b1)) begin
        fail($sformatf("solve colour %0d in field %0d", solve_colour, px_colour));
      end
      solve_timer <= 400;
      solve_pending_colour <= solve_colour;
    end else if (solve_timer == 1) begin
      solve_done <= 1'b1;
      done_colour <= solve_pending_colour;
      solve_timer <= 0;
    end else if (solve_timer > 1) begin
      solve_timer <= solve_timer - 1;
    end
    if (!pix_rst_n || mbist_start_pulse) begin
      model_field_valid <= '0;
      solve_timer <= 0;
    end else if (solve_done) begin
      model_field_valid[done_colour] <= 1'b1;
    end
  end

  // Field RAM model with a random grant
  logic [15:0] field_ram [512];
  logic        grant_d1;
  logic        grant_d2;
  logic [8:0]  addr_d1;
  logic [8:0]  addr_d2;
  int          grant_percent = 50;

  always @(posedge clk) begin
    lk_gnt <= ($urandom_range(99) < grant_percent);
    grant_d1 <= lk_req && lk_gnt;
    addr_d1 <= lk_addr;
    grant_d2 <= grant_d1;
    addr_d2 <= addr_d1;
  end

  assign lk_rvalid = grant_d2;
  assign lk_rdata = grant_d2 ? field_ram[addr_d2] : 16'hdead;

  // Input monitor, the expected pixel stream
  typedef struct {
    logic [23:0] rgb;
    int          x;
    int          y;
    int          field;
    int          zw;
    int          zh;
    bit          last;
  } pixel_t;

  pixel_t expect_px[$];
  logic [9:0] expect_out[$];
  int    line_lengths[$];
  logic [23:0] mon_data;
  logic  mon_de;
  logic  mon_vsync;
  logic  mon_vsync_prev;
  logic  mon_armed;
  logic  mon_de_prev;
  int    mon_x;
  int    mon_y;
  int    mon_field;
  bit    mon_started;
  int    mon_zw;
  int    mon_zh;
  bit    mon_resync;
  bit    next_vsync_early = 1'b0;
  longint vid_cycle = 0;
  longint de_rise_cycle[$];
  int    run_length;

  always @(posedge vid_clk) begin
    logic rise;
    logic de_acc;
    vid_cycle++;
    if (!vid_pix_rst_n) begin
      mon_data = '0;
      mon_de = 1'b0;
      mon_vsync = 1'b0;
      mon_vsync_prev = 1'b0;
      mon_armed = 1'b0;
      mon_de_prev = 1'b0;
      mon_started = 1'b0;
      mon_x = 0;
      mon_y = 0;
      run_length = 0;
    end else begin
      rise = mon_vsync && !mon_vsync_prev;
      de_acc = mon_de && (mon_armed || rise);
      if (rise) begin
        mon_armed = 1'b1;
        if (!(mon_started && next_vsync_early)) begin
          mon_field = (!mon_started || mon_resync || mon_field == 2) ? 0 : mon_field + 1;
          mon_started = 1'b1;
          mon_resync = 1'b0;
          mon_y = 0;
          mon_zw = zone_w_cfg;
          mon_zh = zone_h_cfg;
        end
      end
      if (mon_de_prev && expect_px.size() > 0) begin
        expect_px[$].last = !de_acc;
      end
      if (de_acc) begin
        pixel_t p;
        if (!mon_de_prev) begin
          de_rise_cycle.push_back(vid_cycle);
        end
        p.rgb = mon_data;
        p.x = mon_x;
        p.y = mon_y;
        p.field = mon_field;
        p.zw = mon_zw;
        p.zh = mon_zh;
        p.last = 1'b0;
        expect_px.push_back(p);
        mon_x++;
        run_length++;
      end else if (mon_de_prev) begin
        line_lengths.push_back(run_length);
        run_length = 0;
        mon_x = 0;
        mon_y++;
      end
      mon_de_prev = de_acc;
      mon_vsync_prev = mon_vsync;
      mon_data = vid_data;
      mon_de = vid_de;
      mon_vsync = vid_vsync;
    end
  end

  always @(posedge clk) begin
    if (field_resync) begin
      mon_resync = 1'b1;
    end
  end

  // Pixel stream scoreboard
  int pixels_checked = 0;
  int fields_seen = 0;

  always @(posedge clk) begin
    if (pix_rst_n && px_valid) begin
      if (expect_px.size() == 0) begin
        fail("pixel with none expected");
      end else begin
        pixel_t p;
        int zc;
        int zr;
        bit grid;
        logic [7:0] code;
        p = expect_px.pop_front();
        zc = p.x / p.zw;
        zr = p.y / p.zh;
        grid = (zc < 16) && (zr < 8);
        code = p.field == 0 ? p.rgb[23:16] : p.field == 1 ? p.rgb[15:8] : p.rgb[7:0];
        if (px_colour != p.field || px_code != code || px_in_grid != grid
            || px_line_first != (p.x == 0) || px_line_last != p.last
            || (grid && (px_zc != zc || px_ux != p.x % p.zw || px_zr != zr || px_uy != p.y % p.zh))) begin
          fail($sformatf("pixel x %0d y %0d field %0d: got colour %0d code %h grid %0d zc %0d ux %0d zr %0d uy %0d first %0d last %0d",
                         p.x, p.y, p.field, px_colour, px_code, px_in_grid, px_zc, px_ux, px_zr, px_uy,
                         px_line_first, px_line_last));
        end
        pixels_checked++;
      end
    end
    if (field_start) begin
      fields_seen++;
    end
    if (out_valid) begin
      expect_out.push_back({out_field, out_code});
    end
  end

  // Panel scoreboard: data order, delay and DE continuity
  int panel_pixels = 0;
  int panel_lines = 0;
  int panel_run = 0;
  bit panel_de_prev = 1'b0;
  int underflows = 0;

  always @(posedge vid_clk) begin
    if (vid_pix_rst_n) begin
      if (pnl_de) begin
        if (!panel_de_prev) begin
          longint rise_cycle;
          if (de_rise_cycle.size() == 0) begin
            fail("panel DE with no input line");
          end else begin
            rise_cycle = de_rise_cycle.pop_front();
            if (vid_cycle - rise_cycle != DELAY) begin
              fail($sformatf("panel DE delay %0d, expected %0d", vid_cycle - rise_cycle, DELAY));
            end
          end
        end
        panel_run++;
        if (expect_out.size() == 0) begin
          fail("panel data with no pipeline output");
        end else begin
          logic [9:0] e;
          e = expect_out.pop_front();
          if ({pnl_field, pnl_data} != e) begin
            fail($sformatf("panel data %h field %0d, expected %h field %0d", pnl_data, pnl_field, e[7:0], e[9:8]));
          end
        end
        panel_pixels++;
      end else if (panel_de_prev) begin
        if (line_lengths.size() == 0) begin
          fail("panel line with no input line");
        end else if (line_lengths.pop_front() != panel_run) begin
          fail("panel DE run length differs from the input line");
        end
        panel_lines++;
        panel_run = 0;
      end
      panel_de_prev = pnl_de;
    end else begin
      panel_de_prev = 1'b0;
      panel_run = 0;
    end
  end

  always @(posedge clk) begin
    if (panel_underflow) begin
      underflows++;
    end
  end

  // Flag counters
  int count_short_line = 0;
  int count_long_line = 0;
  int count_short_field = 0;
  int count_long_field = 0;
  int count_early = 0;
  int count_timeout = 0;

  always @(posedge clk) begin
    count_short_line += short_line;
    count_long_line += long_line;
    count_short_field += short_field;
    count_long_field += long_field;
    count_early += early_vsync;
    count_timeout += video_timeout;
  end

  // LED receiver: collect bits on rising led_clk after each request and judge them when the latch rises
  bit         led_active = 1'b0;
  bit         led_expect_zeros;
  bit         led_blank_frame;
  int         led_colour;
  bit         led_latch_req_seen;
  longint     led_latch_req_cycle;
  longint     led_last_edge_cycle;
  longint     led_cycle = 0;
  int         led_edges;
  bit         led_bits [4][$];
  int         led_frames_data = 0;
  int         led_frames_zero = 0;
  int         led_blanks = 0;

  always @(posedge clk) begin
    led_cycle++;
    if (led_send || led_blank) begin
      led_active = 1'b1;
      led_blank_frame = led_blank;
      led_expect_zeros = led_blank || led_send_zeros;
      led_colour = led_send_colour;
      led_latch_req_seen = 1'b0;
      led_edges = 0;
      for (int l = 0; l < 4; l++) begin
        led_bits[l].delete();
      end
      if (led_send && led_send_zeros != !model_field_valid[led_send_colour]) begin
        fail("led_send_zeros differs from the field valid bit");
      end
    end
    if (led_latch_req && led_active && !led_latch_req_seen) begin
      led_latch_req_seen = 1'b1;
      led_latch_req_cycle = led_cycle;
    end
  end

  function automatic bit expected_bit(int lane, int index, int colour, bit zeros);
    logic [15:0] value;
    if (zeros) begin
      return 1'b0;
    end
    value = field_ram[colour * 128 + lane * 32 + index / 16];
    return value[15 - index % 16];
  endfunction

  always @(posedge led_clk) begin
    if (core_rst_n && led_active) begin
      led_edges++;
      led_last_edge_cycle = led_cycle;
      for (int l = 0; l < 4; l++) begin
        led_bits[l].push_back(led_data[l]);
      end
    end else if (core_rst_n) begin
      fail("led_clk pulse outside a transfer");
    end
  end

  always @(posedge led_latch) begin
    if (core_rst_n && led_active) begin
      bit match;
      longint due;
      match = (led_edges == 512);
      for (int l = 0; l < 4 && match; l++) begin
        for (int i = 0; i < 512 && match; i++) begin
          match = (led_bits[l][i] == expected_bit(l, i, led_colour, led_expect_zeros));
        end
      end
      due = led_last_edge_cycle;
      if (!led_blank_frame && led_latch_req_seen && led_latch_req_cycle > due) begin
        due = led_latch_req_cycle;
      end
      if (!match) begin
        fail($sformatf("LED frame (colour %0d, zeros %0d, %0d edges) does not match at the latch",
                       led_colour, led_expect_zeros, led_edges));
      end else if (!led_blank_frame && !led_latch_req_seen) begin
        fail("LED latch without a latch request");
      end else if (led_cycle > due + 16) begin
        fail($sformatf("LED latch late: cycle %0d, due %0d", led_cycle, due));
      end else if (led_blank_frame) begin
        led_blanks++;
      end else if (led_expect_zeros) begin
        led_frames_zero++;
      end else begin
        led_frames_data++;
      end
      led_active = 1'b0;
    end else if (core_rst_n) begin
      fail("LED latch outside a transfer");
    end
  end

  // Video generator
  task automatic video_line(int length, int blank);
    for (int i = 0; i < length + blank; i++) begin
      @(posedge vid_clk);
      vid_de <= (i < length);
      vid_hsync <= (i >= length + 2) && (i < length + 6);
      vid_data <= (i < length) ? 24'($urandom) : 24'd0;
    end
  endtask

  task automatic video_field(int active, int length, int back_porch, int total, int short_at = -1,
                             int long_at = -1);
    vid_vsync <= 1'b1;
    video_line(0, 80);
    vid_vsync <= 1'b0;
    for (int l = 0; l < back_porch; l++) begin
      video_line(0, 80);
    end
    for (int l = 0; l < active; l++) begin
      if (l == short_at) begin
        video_line(length - 5, 21);
      end else if (l == long_at) begin
        video_line(length + 6, 10);
      end else begin
        video_line(length, 16);
      end
    end
    for (int l = back_porch + active + 1; l < total; l++) begin
      video_line(0, 80);
    end
  endtask

  task automatic normal_field();
    video_field(16, 64, 2, 100);
  endtask

  task automatic pixel_reset_pulse(int ns);
    pix_reset = 1'b1;
    #(ns * 1ns);
    pix_reset = 1'b0;
  endtask

  task automatic clear_expectations();
    expect_px.delete();
    expect_out.delete();
    line_lengths.delete();
    de_rise_cycle.delete();
  endtask

  task automatic expect_count(string name, int got, int want);
    if (got != want) begin
      fail($sformatf("%s: %0d, expected %0d", name, got, want));
    end else begin
      $display("%0t   %s = %0d", $realtime, name, got);
    end
  endtask

  // Watchdog
  initial begin
    #40ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // Test sequence
  initial begin
    int fields_before;
    int requests_before;
    int blanks_before;

    for (int i = 0; i < 512; i++) begin
      field_ram[i] = 16'($urandom);
    end

    $display("%0t core reset", $realtime);
    #1us;
    rst_n = 1'b1;
    #40us;
    expect_count("blank frames after core reset", led_blanks, 1);

    $display("%0t pixel path out of reset, 75 MHz, seven fields", $realtime);
    pix_reset = 1'b0;
    #1us;
    for (int f = 0; f < 7; f++) begin
      normal_field();
    end
    expect_count("fields", fields_seen, 7);
    expect_count("parity after seven fields", frame_parity, 0);
    if (model_field_valid != 3'b111) begin
      fail($sformatf("field valid %b after seven fields", model_field_valid));
    end

    $display("%0t latch at LATCH_LINE after the transfer", $realtime);
    latch_line = 10'd10;
    video_field(16, 64, 60, 100);
    latch_line = 10'd3;
    normal_field();

    $display("%0t line and field flags, early VSYNC", $realtime);
    video_field(16, 64, 2, 100, 5, 9);
    expect_count("short lines", count_short_line, 1);
    expect_count("long lines", count_long_line, 1);
    video_field(14, 64, 2, 100);
    video_field(18, 64, 2, 30);
    next_vsync_early = 1'b1;
    video_field(16, 64, 2, 70);
    next_vsync_early = 1'b0;
    normal_field();
    expect_count("short fields", count_short_field, 1);
    expect_count("long fields", count_long_field, 1);
    expect_count("early VSYNC", count_early, 1);

    $display("%0t ZONE_W change in mid-field", $realtime);
    fork
      video_field(16, 64, 2, 100);
      begin
        #10us;
        zone_w_cfg = 7'd5;
      end
    join
    video_field(16, 80, 2, 100);
    zone_w_cfg = 7'd4;
    normal_field();

    $display("%0t FIELD_RESYNC", $realtime);
    while (field_id != 2'd1) begin
      normal_field();
    end
    @(posedge clk);
    field_resync <= 1'b1;
    @(posedge clk);
    field_resync <= 1'b0;
    normal_field();
    expect_count("field after resync", field_id, 0);
    normal_field();

    $display("%0t slow pixel clock, 27 MHz", $realtime);
    vid_half = 18.5;
    for (int f = 0; f < 3; f++) begin
      normal_field();
    end
    vid_half = 6.6665;
    normal_field();

    $display("%0t pixel-path reset at several phases of a transfer", $realtime);
    for (int r = 0; r < 8; r++) begin
      fields_before = fields_seen;
      fork
        normal_field();
        begin
          #((8000 + r * 1713) * 1ns);
          pix_reset = 1'b1;
          if (r == 5) begin
            vid_running = 1'b0;
          end
          #2us;
          clear_expectations();
          vid_running = 1'b1;
          pix_reset = 1'b0;
        end
      join
      if (r % 2 == 0) begin
        vid_half = (r == 4) ? 18.5 : 6.6665;
      end
      normal_field();
      normal_field();
      if (field_id != 2'd1) begin
        fail($sformatf("field %0d two fields after reset %0d", field_id, r));
      end
    end
    vid_half = 6.6665;

    $display("%0t VSYNC high as the pixel-path reset ends", $realtime);
    pix_reset = 1'b1;
    #1us;
    clear_expectations();
    vid_vsync <= 1'b1;
    pix_reset = 1'b0;
    video_line(0, 80);
    vid_vsync <= 1'b0;
    for (int l = 0; l < 2; l++) begin
      video_line(0, 80);
    end
    for (int l = 0; l < 16; l++) begin
      video_line(64, 16);
    end
    for (int l = 19; l < 100; l++) begin
      video_line(0, 80);
    end
    normal_field();
    expect_count("field after VSYNC at release", field_id, 1);

    $display("%0t video timeout with vid_clk stopped", $realtime);
    blanks_before = led_blanks;
    vsync_timeout = 16'd3;
    vid_running = 1'b0;
    #40us;
    expect_count("timeouts", count_timeout, 1);
    expect_count("blank frames", led_blanks - blanks_before, 1);
    vid_running = 1'b1;
    vsync_timeout = 16'd40;
    normal_field();
    normal_field();

    $display("%0t MBIST start", $realtime);
    blanks_before = led_blanks;
    pix_reset = 1'b1;
    @(posedge clk);
    mbist_start_pulse <= 1'b1;
    @(posedge clk);
    mbist_start_pulse <= 1'b0;
    #40us;
    expect_count("blank frames at MBIST start", led_blanks - blanks_before, 1);
    expect_count("field valid after MBIST start", field_valid, 0);
    clear_expectations();
    pix_reset = 1'b0;
    normal_field();
    normal_field();

    $display("%0t grant 20 percent", $realtime);
    grant_percent = 20;
    for (int f = 0; f < 6; f++) begin
      normal_field();
    end
    grant_percent = 50;
    #40us;

    $display("%0t summary", $realtime);
    $display("  pixels checked %0d, panel pixels %0d, panel lines %0d", pixels_checked, panel_pixels, panel_lines);
    $display("  LED frames: data %0d, zeros %0d, blank %0d", led_frames_data, led_frames_zero, led_blanks);
    $display("  solve requests %0d", solve_requests);
    expect_count("panel underflows", underflows, 0);
    if (led_frames_data < 10) begin
      fail("too few LED data frames checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
