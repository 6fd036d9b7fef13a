// Pixel datapath unit testbench

module datapath_tb;
  import tcon_pkg::*;

  // Clock and resets
  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pix_rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  // Stream from the frame_ctrl stand-in
  logic        px_valid = 0;
  logic [7:0]  px_code = 0;
  logic [1:0]  px_colour = 0;
  logic        px_parity = 0;
  logic        px_in_grid = 0;
  logic [3:0]  px_zc = 0;
  logic [6:0]  px_ux = 0;
  logic [2:0]  px_zr = 0;
  logic [6:0]  px_uy = 0;
  logic        px_line_first = 0;
  logic        px_line_last = 0;
  logic        px_zone_last = 0;
  logic        px_row_last = 0;
  logic        field_start = 0;
  logic        line_end = 0;
  logic [2:0]  next_line_zr = 0;
  logic [6:0]  next_line_uy = 0;
  logic [6:0]  zone_w = 4;
  logic [6:0]  zone_h = 2;
  logic        field_valid_cur = 0;
  logic [15:0] default_bl = 16'hFFFF;
  logic [15:0] mean_mul = 16'hFFFF;

  // Host, solver and led_link ports
  logic        host_req = 0;
  logic [2:0]  host_table = 0;
  logic        host_we = 0;
  logic [9:0]  host_index = 0;
  logic [63:0] host_wdata = 0;
  logic        host_ack_degamma, host_ack_backlight, host_ack_compensate;
  logic [63:0] host_rdata_degamma, host_rdata_backlight, host_rdata_compensate;
  logic        solve_stats_ram = 0;
  logic        st_req = 0;
  logic [8:0]  st_addr = 0;
  logic        st_gnt, st_rvalid;
  logic [31:0] st_rdata;
  logic        lk_req = 0;
  logic [8:0]  lk_addr = 0;
  logic        lk_gnt, lk_rvalid;
  logic [15:0] lk_rdata;
  logic        fb_req = 0;
  logic [8:0]  fb_addr = 0;
  logic [15:0] fb_data = 0;
  logic        fb_gnt;
  bist_ctl_t   bist = '0;
  logic        bist_err_degamma;
  logic [1:0]  bist_err_stats, bist_err_backlight, bist_err_compensate;

  // Unit outputs
  logic        dg_valid, dg_parity, dg_in_grid, dg_line_last, dg_zone_last, dg_row_last;
  logic [15:0] dg_lin;
  logic [1:0]  dg_colour;
  logic [3:0]  dg_zc;
  logic [6:0]  dg_ux, dg_uy;
  logic [2:0]  dg_zr;
  logic        bl_valid;
  logic [15:0] bl_value;
  logic        out_valid;
  logic [7:0]  out_code;
  logic [1:0]  out_field;
  logic        stats_done, stats_done_ram;
  logic [1:0]  stats_done_colour;

  degamma u_degamma (
    .clk, .core_rst_n, .pix_rst_n, .test_cg(1'b0),
    .px_valid, .px_code, .px_colour, .px_parity, .px_in_grid, .px_zc, .px_ux, .px_zr, .px_uy,
    .px_line_last, .px_zone_last, .px_row_last,
    .dg_valid, .dg_lin, .dg_colour, .dg_parity, .dg_in_grid, .dg_zc, .dg_ux, .dg_zr, .dg_uy,
    .dg_line_last, .dg_zone_last, .dg_row_last,
    .host_req, .host_table, .host_we, .host_index, .host_wdata,
    .host_ack(host_ack_degamma), .host_rdata(host_rdata_degamma),
    .bist, .bist_err(bist_err_degamma)
  );

  zone_stats u_zone_stats (
    .clk, .core_rst_n, .pix_rst_n, .test_cg(1'b0),
    .dg_valid, .dg_lin, .dg_colour, .dg_parity, .dg_in_grid, .dg_zc, .dg_ux, .dg_zr, .dg_uy,
    .dg_line_last, .dg_zone_last, .dg_row_last,
    .mean_mul,
    .stats_done, .stats_done_ram, .stats_done_colour,
    .solve_stats_ram, .st_req, .st_addr, .st_gnt, .st_rvalid, .st_rdata,
    .bist, .bist_err(bist_err_stats)
  );

  backlight u_backlight (
    .clk, .core_rst_n, .pix_rst_n, .test_cg(1'b0),
    .px_valid, .px_colour, .px_in_grid, .px_zc, .px_ux, .px_line_first,
    .field_start, .line_end, .next_line_zr, .next_line_uy, .zone_h,
    .field_valid_cur, .default_bl,
    .bl_valid, .bl_value,
    .lk_req, .lk_addr, .lk_gnt, .lk_rvalid, .lk_rdata,
    .fb_req, .fb_addr, .fb_data, .fb_gnt,
    .host_req, .host_table, .host_we, .host_index, .host_wdata,
    .host_ack(host_ack_backlight), .host_rdata(host_rdata_backlight),
    .bist, .bist_err(bist_err_backlight)
  );

  compensate u_compensate (
    .clk, .core_rst_n, .pix_rst_n, .test_cg(1'b0),
    .dg_valid, .dg_lin, .dg_colour, .dg_in_grid,
    .bl_valid, .bl_value,
    .out_valid, .out_code, .out_field,
    .host_req, .host_table, .host_we, .host_index, .host_wdata,
    .host_ack(host_ack_compensate), .host_rdata(host_rdata_compensate),
    .bist, .bist_err(bist_err_compensate)
  );

  // Reference tables
  logic [47:0] ref_degamma [256];
  logic [63:0] ref_spread [512];
  logic [31:0] ref_recip [512];
  logic [63:0] ref_panel [512];
  logic [15:0] ref_field [512];
  logic [31:0] ref_stats [2][512];
  logic        ref_stats_known [2][512];

  int errors = 0;
  int checked_pixels = 0;
  int checked_stats = 0;
  int checked_columns = 0;
  int host_accesses = 0;
  int host_collisions = 0;
  int st_reads = 0;
  int st_denied = 0;
  int lk_reads = 0;
  int dark_pixels = 0;
  int zero_backlight = 0;
  int dim_backlight = 0;
  int done_pulses = 0;
  logic streaming = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) $display("BENCH MISMATCH %0t: %s", $time, what);
  endfunction

  // Reference model of the contract's arithmetic
  function automatic logic [15:0] model_column(logic [1:0] c, int zr, int uy, int zc);
    logic [63:0] wv;
    longint sum;
    wv = ref_spread[256 + uy];
    sum = 0;
    for (int k = 0; k < 5; k++) begin
      int row;
      row = zr + k - 2;
      if (row >= 0 && row <= 7) sum += longint'(wv[12*k +: 12]) * ref_field[c*128 + row*16 + zc];
    end
    sum = sum >>> 12;
    return (sum > 65535) ? 16'hFFFF : 16'(sum);
  endfunction

  function automatic logic [15:0] model_backlight(logic [1:0] c, int zr, int uy, int zc, int ux,
                                                  logic valid_field, logic [15:0] fallback);
    logic [63:0] wh;
    longint sum;
    if (!valid_field) return fallback;
    wh = ref_spread[ux];
    sum = 0;
    for (int k = 0; k < 5; k++) begin
      int col;
      col = zc + k - 2;
      if (col >= 0 && col <= 15) sum += longint'(wh[12*k +: 12]) * model_column(c, zr, uy, col);
    end
    sum = sum >>> 12;
    return (sum > 65535) ? 16'hFFFF : 16'(sum);
  endfunction

  function automatic logic [7:0] model_code(logic [1:0] c, logic [15:0] lin, logic [15:0] b);
    longint tau, r, r0, slope, frac, prod;
    int lz, pidx, pfrac, code;
    logic [15:0] bn;
    logic [31:0] word;
    logic [63:0] pword;
    if (b == 0) begin
      tau = (lin == 0) ? 0 : 65535;
    end else begin
      lz = 0;
      while (!b[15 - lz]) lz++;
      bn = b << lz;
      word = ref_recip[bn[14:6]];
      frac = bn[5:0];
      r0 = word[15:0];
      slope = word[31:16];
      r = r0 - ((slope * frac) >>> 6);
      if (r < 0) r = 0;
      prod = (longint'(lin) * r) << lz;
      tau = prod >>> 15;
      if (tau > 65535) tau = 65535;
    end
    if (tau < 4096) begin
      pidx = int'(tau >>> 5);
      pfrac = int'(tau & 31) << 3;
    end else begin
      pidx = 112 + int'(tau >>> 8);
      pfrac = int'(tau & 255);
    end
    pword = ref_panel[pidx];
    code = int'(pword[16*c +: 8]) + ((int'(pword[16*c + 8 +: 8]) * pfrac) >>> 8);
    return (code > 255) ? 8'hFF : 8'(code);
  endfunction

  function automatic logic [31:0] model_stats(logic [15:0] zmax, longint zsum);
    longint mean;
    mean = (zsum * longint'(mean_mul)) >>> 24;
    if (mean > 65535) mean = 65535;
    return {16'(mean), zmax};
  endfunction

  // Host table bus
  task automatic host_access(input logic [2:0] table_id, input logic we, input int index,
                             input logic [63:0] wdata, output logic [63:0] rdata);
    int acks;
    @(negedge clk);
    host_req = 1'b1;
    host_table = table_id;
    host_we = we;
    host_index = 10'(index);
    host_wdata = wdata;
    do begin
      @(negedge clk);
      if (streaming && u_degamma.pixel_read) host_collisions++;
    end while (!(host_ack_degamma || host_ack_backlight || host_ack_compensate));
    acks = int'(host_ack_degamma) + int'(host_ack_backlight) + int'(host_ack_compensate);
    if (acks != 1) fail($sformatf("host ack from %0d units", acks));
    rdata = host_rdata_degamma | host_rdata_backlight | host_rdata_compensate;
    host_req = 1'b0;
    host_accesses++;
  endtask

  task automatic host_write(input logic [2:0] table_id, input int index, input logic [63:0] wdata);
    logic [63:0] unused;
    host_access(table_id, 1'b1, index, wdata, unused);
  endtask

  task automatic host_check(input logic [2:0] table_id, input int index, input logic [63:0] expected);
    logic [63:0] rdata;
    host_access(table_id, 1'b0, index, 64'h0, rdata);
    if (rdata !== expected) fail($sformatf("host read table %0d entry %0d: %h, expected %h",
                                           table_id, index, rdata, expected));
  endtask

  // Solver write port into the field RAM
  task automatic field_write(input int addr, input logic [15:0] value);
    @(negedge clk);
    fb_req = 1'b1;
    fb_addr = 9'(addr);
    fb_data = value;
    #1;
    while (!fb_gnt) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    fb_req = 1'b0;
    ref_field[addr] = value;
  endtask

  // Load every table with values that reach the corners of the arithmetic
  task automatic load_tables();
    for (int i = 0; i < 256; i++) begin
      ref_degamma[i] = {$urandom, $urandom};
      if (i == 0) ref_degamma[i] = '0;
      if (i < 8 && i > 0) ref_degamma[i] = {16'(i), 16'(i * 3), 16'(i * 7)};
      if (i == 255) ref_degamma[i] = {48{1'b1}};
      host_write(TABLE_DEGAMMA, i, 64'(ref_degamma[i]));
    end
    for (int i = 0; i < 128; i++) begin
      logic [63:0] word;
      word = '0;
      for (int k = 0; k < 5; k++) word[12*k +: 12] = 12'($urandom_range(0, 2000));
      if (i == 2) word[59:0] = {5{12'hFFF}};
      ref_spread[i] = word;
      host_write(TABLE_SPREAD, i, word);
    end
    for (int i = 256; i < 384; i++) begin
      logic [63:0] word;
      word = '0;
      for (int k = 0; k < 5; k++) word[12*k +: 12] = 12'($urandom_range(0, 2500));
      if (i == 257) word[59:0] = {5{12'hFFF}};
      ref_spread[i] = word;
      host_write(TABLE_SPREAD, i, word);
    end
    for (int i = 0; i < 512; i++) begin
      longint r0, r1;
      r0 = 64'h80000000 / (32768 + 64 * i);
      r1 = 64'h80000000 / (32768 + 64 * (i + 1));
      if (r0 > 65535) r0 = 65535;
      ref_recip[i] = {16'(r0 - r1), 16'(r0)};
      if (i == 511) ref_recip[i] = {16'hFFFF, 16'h0010};
      host_write(TABLE_RECIP, i, 64'(ref_recip[i]));
    end
    for (int i = 0; i < 368; i++) begin
      ref_panel[i] = {$urandom, $urandom};
      host_write(TABLE_PANEL, i, ref_panel[i]);
    end
    for (int i = 0; i < 384; i++) begin
      logic [15:0] value;
      case ($urandom_range(0, 5))
        0: value = 16'd0;
        1: value = 16'($urandom_range(1, 40));
        2: value = 16'($urandom_range(1, 2000));
        3: value = 16'hFFFF;
        default: value = 16'($urandom);
      endcase
      field_write(i, value);
    end
    // Region 2 stays dark so that its backlight is 0
    for (int i = 256; i < 384; i++) field_write(i, 16'd0);
  endtask

  // Expected output queue
  logic [7:0] expected_code [$];
  logic [1:0] expected_field [$];

  always @(negedge clk) begin
    if (out_valid) begin
      if (expected_code.size() == 0) begin
        fail("output without a pixel");
      end else begin
        logic [7:0] code;
        logic [1:0] field;
        code = expected_code.pop_front();
        field = expected_field.pop_front();
        checked_pixels++;
        if (out_code !== code || out_field !== field) begin
          fail($sformatf("pixel %0d code %0d field %0d, expected %0d field %0d",
                         checked_pixels, out_code, out_field, code, field));
        end
      end
    end
  end

  // Check the fixed latency of 14 cycles from px_valid to out_valid
  logic [13:0] valid_history = '0;

  always @(posedge clk) begin
    if (pix_rst_n && out_valid !== valid_history[13]) fail("out_valid not 14 cycles after px_valid");
    valid_history <= {valid_history[12:0], px_valid};
  end

  // Column values at every swap
  logic [1:0] field_colour = 0;
  int line_zr_seen = 0;
  int line_uy_seen = 0;
  logic line_grid_seen = 0;

  always @(negedge clk) begin
    #1;
    if (u_backlight.swap && line_grid_seen && field_valid_cur) begin
      @(negedge clk);
      for (int zc = 0; zc < 16; zc++) begin
        logic [15:0] expected;
        expected = model_column(field_colour, line_zr_seen, line_uy_seen, zc);
        checked_columns++;
        if (u_backlight.column_active[zc] !== expected) begin
          fail($sformatf("column %0d of line zr %0d uy %0d: %h, expected %h", zc,
                         line_zr_seen, line_uy_seen, u_backlight.column_active[zc], expected));
        end
      end
    end
  end

  always @(negedge clk) begin
    if (stats_done) done_pulses++;
  end

  // Stream one field
  task automatic run_field(input logic [1:0] colour, input logic parity, input logic valid_field,
                           input int gap_percent, input int hblank, input int extra_pixels,
                           input int extra_lines);
    int lines, width;
    longint zsum [8][16];
    logic [15:0] zmax [8][16];

    lines = 8 * zone_h + extra_lines;
    width = 16 * zone_w + extra_pixels;
    for (int r = 0; r < 8; r++) for (int c = 0; c < 16; c++) begin
      zsum[r][c] = 0;
      zmax[r][c] = 0;
    end

    @(negedge clk);
    field_start = 1'b1;
    px_colour = colour;
    px_parity = parity;
    field_valid_cur = valid_field;
    field_colour = colour;
    next_line_zr = 0;
    next_line_uy = 0;
    @(negedge clk);
    field_start = 1'b0;
    repeat (90) @(negedge clk);

    for (int y = 0; y < lines; y++) begin
      int zr, uy;
      zr = y / zone_h;
      uy = y % zone_h;
      line_zr_seen = zr;
      line_uy_seen = uy;
      line_grid_seen = y < 8 * zone_h;
      for (int x = 0; x < width; x++) begin
        logic [7:0] code;
        logic [15:0] lin, b;
        logic grid;
        int zc, ux;
        while ($urandom_range(0, 99) < gap_percent) begin
          @(negedge clk);
          px_valid = 1'b0;
        end
        @(negedge clk);
        zc = x / zone_w;
        ux = x % zone_w;
        grid = x < 16 * zone_w && y < 8 * zone_h;
        code = (($urandom_range(0, 9) == 0) ? 8'd0 : 8'($urandom));
        if ($urandom_range(0, 19) == 0) code = 8'(x % 8);
        px_valid = 1'b1;
        px_code = code;
        px_in_grid = grid;
        px_zc = 4'(zc);
        px_ux = 7'(ux);
        px_zr = 3'(zr);
        px_uy = 7'(uy);
        px_line_first = x == 0;
        px_line_last = x == width - 1;
        px_zone_last = ux == zone_w - 1;
        px_row_last = uy == zone_h - 1;
        line_end = 1'b0;
        if (grid) begin
          lin = ref_degamma[code][16*colour +: 16];
          b = model_backlight(colour, zr, uy, zc, ux, valid_field, default_bl);
          if (lin == 0) dark_pixels++;
          if (b == 0) zero_backlight++;
          if (b != 0 && b < 256) dim_backlight++;
          expected_code.push_back(model_code(colour, lin, b));
          zsum[zr][zc] += lin;
          if (lin > zmax[zr][zc]) zmax[zr][zc] = lin;
        end else begin
          expected_code.push_back(8'd0);
        end
        expected_field.push_back(colour);
      end
      @(negedge clk);
      px_valid = 1'b0;
      px_line_first = 1'b0;
      px_line_last = 1'b0;
      px_zone_last = 1'b0;
      px_row_last = 1'b0;
      line_end = 1'b1;
      next_line_zr = 3'((y + 1) / zone_h);
      next_line_uy = 7'((y + 1) % zone_h);
      @(negedge clk);
      line_end = 1'b0;
      repeat (hblank - 1) @(negedge clk);
    end
    line_grid_seen = 0;
    repeat (20) @(negedge clk);

    for (int r = 0; r < 8; r++) for (int c = 0; c < 16; c++) begin
      ref_stats[parity][colour*128 + r*16 + c] = model_stats(zmax[r][c], zsum[r][c]);
      ref_stats_known[parity][colour*128 + r*16 + c] = 1'b1;
    end
  endtask

  // Read one region back through the solver port and compare
  task automatic check_stats(input logic parity, input logic [1:0] colour);
    for (int z = 0; z < 128; z++) begin
      int addr;
      addr = colour * 128 + z;
      @(negedge clk);
      solve_stats_ram = parity;
      st_req = 1'b1;
      st_addr = 9'(addr);
      #1;
      while (!st_gnt) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
      st_req = 1'b0;
      @(negedge clk);
      if (!st_rvalid) fail("st_rvalid missing");
      checked_stats++;
      if (st_rdata !== ref_stats[parity][addr]) begin
        fail($sformatf("stats ram %0d addr %0d: %h, expected %h", parity, addr, st_rdata,
                       ref_stats[parity][addr]));
      end
    end
  endtask

  // Background traffic while pixels stream
  logic solver_traffic = 0;
  logic solver_parity = 0;
  logic link_traffic = 0;
  logic host_traffic = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (solver_traffic) begin
        int addr;
        logic granted;
        do addr = $urandom_range(0, 383); while (!ref_stats_known[solver_parity][addr]);
        solve_stats_ram = solver_parity;
        st_req = 1'b1;
        st_addr = 9'(addr);
        #1;
        granted = st_gnt;
        while (!granted) begin
          st_denied++;
          @(negedge clk);
          #1;
          granted = st_gnt;
        end
        @(negedge clk);
        st_req = 1'b0;
        @(negedge clk);
        st_reads++;
        if (!st_rvalid || st_rdata !== ref_stats[solver_parity][addr]) begin
          fail($sformatf("colliding stats read addr %0d: %h, expected %h", addr, st_rdata,
                         ref_stats[solver_parity][addr]));
        end
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (link_traffic) begin
        int addr;
        addr = $urandom_range(0, 383);
        lk_req = 1'b1;
        lk_addr = 9'(addr);
        #1;
        while (!lk_gnt) begin
          @(negedge clk);
          #1;
        end
        @(negedge clk);
        lk_req = 1'b0;
        @(negedge clk);
        lk_reads++;
        if (!lk_rvalid || lk_rdata !== ref_field[addr]) begin
          fail($sformatf("led_link read addr %0d: %h, expected %h", addr, lk_rdata, ref_field[addr]));
        end
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (host_traffic) begin
        int index;
        case ($urandom_range(0, 3))
          0: begin
            index = $urandom_range(0, 255);
            host_check(TABLE_DEGAMMA, index, 64'(ref_degamma[index]));
            host_write(TABLE_DEGAMMA, index, 64'(ref_degamma[index]));
          end
          1: begin
            index = $urandom_range(0, 127);
            host_check(TABLE_SPREAD, index, ref_spread[index]);
            host_write(TABLE_SPREAD, index, ref_spread[index]);
          end
          2: begin
            index = $urandom_range(0, 511);
            host_check(TABLE_RECIP, index, 64'(ref_recip[index]));
            host_write(TABLE_RECIP, index, 64'(ref_recip[index]));
          end
          default: begin
            index = $urandom_range(0, 367);
            host_check(TABLE_PANEL, index, ref_panel[index]);
            host_write(TABLE_PANEL, index, ref_panel[index]);
          end
        endcase
      end
    end
  end

  // Watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Sequence of fields
  initial begin
    for (int p = 0; p < 2; p++) for (int i = 0; i < 512; i++) ref_stats_known[p][i] = 1'b0;
    repeat (5) @(negedge clk);
    core_rst_n = 1'b1;
    $display("datapath_tb: loading tables through the host port while the pixel path is in reset");
    load_tables();
    $display("datapath_tb: %0d host accesses done", host_accesses);
    pix_rst_n = 1'b1;
    repeat (5) @(negedge clk);

    $display("datapath_tb: field R frame 0, default backlight, full rate, long lines and extra lines");
    default_bl = 16'h1234;
    run_field(2'd0, 1'b0, 1'b0, 0, 24, 3, 1);
    check_stats(1'b0, 2'd0);

    $display("datapath_tb: field G frame 0, LED solution, gaps, colliding host, solver and led_link");
    streaming = 1;
    host_traffic = 1;
    solver_traffic = 1;
    solver_parity = 0;
    link_traffic = 1;
    run_field(2'd1, 1'b0, 1'b1, 30, 24, 0, 0);
    host_traffic = 0;
    solver_traffic = 0;
    link_traffic = 0;
    streaming = 0;
    repeat (40) @(negedge clk);
    check_stats(1'b0, 2'd1);

    $display("datapath_tb: field B frame 0, dark region (B = 0), least line period of 85 cycles");
    run_field(2'd2, 1'b0, 1'b1, 0, 21, 0, 0);
    check_stats(1'b0, 2'd2);

    $display("datapath_tb: field R frame 1, default backlight 0, full rate, solver on the other RAM");
    default_bl = 16'h0000;
    solver_traffic = 1;
    solver_parity = 0;
    run_field(2'd0, 1'b1, 1'b0, 0, 24, 0, 0);
    solver_traffic = 0;
    repeat (40) @(negedge clk);
    check_stats(1'b1, 2'd0);

    $display("datapath_tb: field G frame 1, ZONE_W 6 ZONE_H 3, solver on the RAM being written");
    zone_w = 6;
    zone_h = 3;
    mean_mul = 16'd6991;
    solver_traffic = 1;
    solver_parity = 1;
    host_traffic = 1;
    streaming = 1;
    run_field(2'd1, 1'b1, 1'b1, 10, 4, 2, 0);
    solver_traffic = 0;
    host_traffic = 0;
    streaming = 0;
    repeat (40) @(negedge clk);
    check_stats(1'b1, 2'd1);

    $display("datapath_tb: dimming region B to intensities of 0 to 300");
    for (int i = 256; i < 384; i++) field_write(i, 16'($urandom_range(0, 300)));
    $display("datapath_tb: field B frame 1, ZONE_W 4 ZONE_H 1, full rate, dim backlight");
    zone_w = 4;
    zone_h = 1;
    run_field(2'd2, 1'b1, 1'b1, 0, 24, 0, 0);
    check_stats(1'b1, 2'd2);

    repeat (50) @(negedge clk);
    if (expected_code.size() != 0) fail($sformatf("%0d pixels never came out", expected_code.size()));
    if (done_pulses != 6) fail($sformatf("%0d stats_done pulses, expected 6", done_pulses));
    if (zero_backlight == 0 || dim_backlight == 0 || dark_pixels == 0) fail("corner cases not reached");
    if (host_collisions == 0 || st_denied == 0) fail("no collisions seen");

    $display("datapath_tb: pixels %0d, columns %0d, stats words %0d, host accesses %0d (%0d waits on pixels)",
             checked_pixels, checked_columns, checked_stats, host_accesses, host_collisions);
    $display("datapath_tb: solver reads %0d (%0d cycles denied), led_link reads %0d",
             st_reads, st_denied, lk_reads);
    $display("datapath_tb: dark pixels %0d, B = 0 pixels %0d, dim pixels %0d",
             dark_pixels, zero_backlight, dim_backlight);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
