// Wulfenite-TCON reference model

`timescale 1ns/1ps

package tcon_model_pkg;

  localparam int COLS = 16;
  localparam int ROWS = 8;
  localparam int ZONES = 128;
  localparam int MIN_FIELD_CYCLES = 18432;

  typedef bit [15:0] zone_vec_t [ZONES];

  // Zone statistics of one colour region
  class zone_stats;
    bit [15:0] zmax [ZONES];
    int unsigned zsum [ZONES];

    function void clear();
      foreach (zmax[z]) begin
        zmax[z] = 0;
        zsum[z] = 0;
      end
    endfunction
  endclass

  // Display context of one field, as the panel and LED link should see it
  class field_context;
    int colour;
    int index;
    bit use_solution;
    zone_vec_t solution;
    int zone_w;
    int zone_h;
    bit [15:0] default_bl;
  endclass

  // One input line and the field it belongs to
  class panel_line_exp;
    field_context ctx;
    int y;
    bit [23:0] pixels [$];
    longint in_cycle;
  endclass

  class tcon_model;

    // Tables as loaded into the chip, with a flag per entry
    bit [47:0] degamma [256];
    bit [63:0] coef [1024];
    bit [63:0] spread [512];
    bit [31:0] recip [512];
    bit [63:0] panel [512];
    bit degamma_set [256];
    bit coef_set [1024];
    bit spread_set [512];
    bit recip_set [512];
    bit panel_set [512];

    // Entries that a prediction addressed
    bit degamma_need [256];
    bit coef_need [1024];
    bit spread_need [512];
    bit recip_need [512];
    bit panel_need [512];

    // While marking, a missing entry is recorded and not an error
    bit marking;
    int errors;

    // Register copies
    bit [15:0] mean_mul;
    bit [7:0] target_mix;
    bit [15:0] default_bl;

    function new();
      mean_mul = 16'd6991;
      target_mix = 8'd0;
      default_bl = 16'hFFFF;
      marking = 0;
      errors = 0;
      forget_tables();
      clear_needs();
    endfunction

    function void forget_tables();
      foreach (degamma_set[i]) degamma_set[i] = 0;
      foreach (coef_set[i]) coef_set[i] = 0;
      foreach (spread_set[i]) spread_set[i] = 0;
      foreach (recip_set[i]) recip_set[i] = 0;
      foreach (panel_set[i]) panel_set[i] = 0;
    endfunction

    function void clear_needs();
      foreach (degamma_need[i]) degamma_need[i] = 0;
      foreach (coef_need[i]) coef_need[i] = 0;
      foreach (spread_need[i]) spread_need[i] = 0;
      foreach (recip_need[i]) recip_need[i] = 0;
      foreach (panel_need[i]) panel_need[i] = 0;
    endfunction

    function void missing(string table_name, int entry);
      if (!marking) begin
        errors++;
        if (errors <= 10)
          $display("MODEL: prediction addressed %s entry %0d, which was never loaded", table_name, entry);
      end
    endfunction

    // Table reads with bookkeeping
    function bit [47:0] degamma_word(int code);
      degamma_need[code] = 1;
      if (!degamma_set[code]) missing("degamma", code);
      return degamma[code];
    endfunction

    function bit [63:0] coef_word(int entry);
      coef_need[entry] = 1;
      if (!coef_set[entry]) missing("coef", entry);
      return coef[entry];
    endfunction

    function bit [63:0] spread_word(int entry);
      spread_need[entry] = 1;
      if (!spread_set[entry]) missing("spread", entry);
      return spread[entry];
    endfunction

    function bit [31:0] recip_word(int entry);
      recip_need[entry] = 1;
      if (!recip_set[entry]) missing("recip", entry);
      return recip[entry];
    endfunction

    function bit [63:0] panel_word(int entry);
      panel_need[entry] = 1;
      if (!panel_set[entry]) missing("panel", entry);
      return panel[entry];
    endfunction

    // Degamma
    function bit [15:0] linear(bit [7:0] code, int colour);
      bit [47:0] word;
      word = degamma_word(code);
      return word[16*colour +: 16];
    endfunction

    // Accumulate one line of pixels into the statistics
    function void stats_line(zone_stats st, int colour, int y, int zone_w, int zone_h,
                             input bit [23:0] pixels [$]);
      int zr;
      int zone;
      bit [15:0] lin;
      if (y >= ROWS * zone_h) return;
      zr = y / zone_h;
      for (int x = 0; x < pixels.size() && x < COLS * zone_w; x++) begin
        lin = linear(pixels[x][8*(2-colour) +: 8], colour);
        zone = zr * COLS + x / zone_w;
        if (lin > st.zmax[zone]) st.zmax[zone] = lin;
        st.zsum[zone] += lin;
      end
    endfunction

    function bit [15:0] zone_mean(int unsigned zsum);
      longint unsigned product;
      product = (longint'(zsum) * longint'(mean_mul)) >> 24;
      return (product > 65535) ? 16'hFFFF : product[15:0];
    endfunction

    function bit [15:0] target(bit [15:0] zmax, bit [15:0] mean);
      int unsigned d;
      d = (zmax > mean) ? zmax - mean : 0;
      return zmax - ((d * target_mix) >> 8);
    endfunction

    function void targets(zone_stats st, output zone_vec_t t);
      for (int z = 0; z < ZONES; z++)
        t[z] = target(st.zmax[z], zone_mean(st.zsum[z]));
    endfunction

    // Coefficient slot k (0..27) of zone z
    function bit [15:0] coef_slot(int z, int slot);
      bit [63:0] word;
      word = coef_word(7 * z + slot / 4);
      return word[16*(slot % 4) +: 16];
    endfunction

    // Window position of coupling slot 0..23
    static function int slot_position(int slot);
      if (slot < 11) return slot;
      if (slot < 23) return slot + 2;
      return 11;
    endfunction

    // Eight Gauss-Seidel sweeps
    function void gauss_seidel(input zone_vec_t t, output zone_vec_t x);
      zone_vec_t cur;
      longint unsigned p_sum;
      longint s_term;
      longint d_term;
      longint v;
      int pos;
      int nr;
      int nc;
      foreach (cur[z]) cur[z] = 0;
      for (int sweep = 1; sweep <= 8; sweep++) begin
        for (int z = 0; z < ZONES; z++) begin
          // A zero target can only give zero: D <= 0 and r >= 0
          if (t[z] == 0) begin
            cur[z] = 0;
            continue;
          end
          p_sum = 0;
          for (int slot = 0; slot < 24; slot++) begin
            pos = slot_position(slot);
            nr = z / COLS + pos / 5 - 2;
            nc = z % COLS + pos % 5 - 2;
            if (nr >= 0 && nr < ROWS && nc >= 0 && nc < COLS)
              p_sum += longint'(coef_slot(z, slot)) * longint'(cur[nr * COLS + nc]);
          end
          for (int slot = 24; slot < 28; slot++) void'(coef_slot(z, slot));
          s_term = longint'(p_sum >> 16);
          d_term = longint'(t[z]) - s_term;
          v = (d_term * longint'(coef_slot(z, 24))) >>> 12;
          if (v < 0) v = 0;
          if (v > 65535) v = 65535;
          cur[z] = v[15:0];
        end
      end
      x = cur;
    endfunction

    // Column values of one line
    function void column_values(input zone_vec_t x, int zr, int uy, output int unsigned col [COLS]);
      bit [63:0] wv;
      longint unsigned acc;
      int row;
      wv = spread_word(256 + uy);
      for (int zc = 0; zc < COLS; zc++) begin
        acc = 0;
        for (int k = 0; k < 5; k++) begin
          row = zr + k - 2;
          if (row >= 0 && row < ROWS)
            acc += longint'(wv[12*k +: 12]) * longint'(x[row * COLS + zc]);
        end
        acc = acc >> 12;
        col[zc] = (acc > 65535) ? 65535 : acc;
      end
    endfunction

    // Backlight at one pixel from the line's column values
    function bit [15:0] backlight(input int unsigned col [COLS], int zc, int ux);
      bit [63:0] wh;
      longint unsigned acc;
      int c;
      wh = spread_word(ux);
      acc = 0;
      for (int k = 0; k < 5; k++) begin
        c = zc + k - 2;
        if (c >= 0 && c < COLS)
          acc += longint'(wh[12*k +: 12]) * longint'(col[c]);
      end
      acc = acc >> 12;
      return (acc > 65535) ? 16'hFFFF : acc[15:0];
    endfunction

    static function int leading_zeros(bit [15:0] value);
      for (int i = 15; i >= 0; i--)
        if (value[i]) return 15 - i;
      return 16;
    endfunction

    // Target over backlight
    function bit [15:0] compensate(bit [15:0] lin, bit [15:0] bl);
      int lz;
      bit [15:0] norm;
      bit [31:0] word;
      longint r_val;
      longint unsigned tau;
      if (bl == 0) return (lin == 0) ? 16'd0 : 16'hFFFF;
      lz = leading_zeros(bl);
      norm = bl << lz;
      word = recip_word(norm[14:6]);
      r_val = longint'(word[15:0]) - ((longint'(word[31:16]) * longint'(norm[5:0])) >> 6);
      if (r_val < 0) r_val = 0;
      tau = ((longint'(lin) * r_val) << lz) >> 15;
      return (tau > 65535) ? 16'hFFFF : tau[15:0];
    endfunction

    // Panel response
    function bit [7:0] encode(bit [15:0] tau, int colour);
      int pidx;
      int pfrac;
      bit [63:0] word;
      int code;
      if (tau < 4096) begin
        pidx = tau >> 5;
        pfrac = (tau & 31) << 3;
      end else begin
        pidx = 112 + (tau >> 8);
        pfrac = tau & 255;
      end
      word = panel_word(pidx);
      code = int'(word[16*colour +: 8]) + ((int'(word[16*colour + 8 +: 8]) * pfrac) >> 8);
      return (code > 255) ? 8'd255 : code[7:0];
    endfunction

    // Expected panel codes of one line
    function void panel_line(field_context ctx, int y, input bit [23:0] pixels [$],
                             output bit [7:0] codes [$]);
      int unsigned col [COLS];
      bit in_rows;
      int zr;
      int uy;
      bit [15:0] bl;
      bit [15:0] lin;
      codes.delete();
      in_rows = (y < ROWS * ctx.zone_h);
      zr = y / ctx.zone_h;
      uy = y % ctx.zone_h;
      if (in_rows && ctx.use_solution) column_values(ctx.solution, zr, uy, col);
      for (int x = 0; x < pixels.size(); x++) begin
        if (!in_rows || x >= COLS * ctx.zone_w) begin
          codes.push_back(8'd0);
          continue;
        end
        bl = ctx.use_solution ? backlight(col, x / ctx.zone_w, x % ctx.zone_w) : ctx.default_bl;
        lin = linear(pixels[x][8*(2-ctx.colour) +: 8], ctx.colour);
        codes.push_back(encode(compensate(lin, bl), ctx.colour));
      end
    endfunction

    // LED frame bit of lane l at serial position i (MSB of zone 32*l first)
    static function bit led_bit(input zone_vec_t x, int lane, int i);
      return x[32 * lane + i / 16][15 - i % 16];
    endfunction

    // Table contents that the host loads
    static function bit [47:0] make_degamma(int code);
      bit [47:0] word;
      real v;
      for (int c = 0; c < 3; c++) begin
        v = 65535.0 * $pow(code / 255.0, 2.2 + 0.1 * c);
        word[16*c +: 16] = 16'(int'(v));
      end
      return word;
    endfunction

    static function int recip_r0(int idx);
      longint q;
      q = (64'd1 << 31) / (32768 + 64 * idx);
      return (q > 65535) ? 65535 : int'(q);
    endfunction

    static function bit [31:0] make_recip(int idx);
      int r0;
      int r1;
      r0 = recip_r0(idx);
      r1 = recip_r0(idx + 1);
      return {16'(r0 - r1), 16'(r0)};
    endfunction

    static function int panel_tau(int pidx);
      int tau;
      tau = (pidx < 128) ? pidx * 32 : (pidx - 112) * 256;
      return (tau > 65535) ? 65535 : tau;
    endfunction

    static function int panel_code(int tau, int colour);
      return int'(255.0 * $pow(tau / 65535.0, 1.0 / (2.2 + 0.1 * colour)));
    endfunction

    static function bit [63:0] make_panel(int pidx);
      bit [63:0] word;
      int code0;
      int slope;
      word = 0;
      for (int c = 0; c < 3; c++) begin
        code0 = panel_code(panel_tau(pidx), c);
        slope = panel_code(panel_tau(pidx + 1), c) - code0;
        if (slope < 0) slope = 0;
        if (slope > 255) slope = 255;
        word[16*c +: 16] = {8'(slope), 8'(code0)};
      end
      return word;
    endfunction

    // Five 12-bit weights of a smooth profile centred at offset pos (zones)
    static function bit [63:0] make_profile(real pos, real width);
      real w [5];
      real total;
      bit [63:0] word;
      total = 0;
      for (int k = 0; k < 5; k++) begin
        w[k] = $exp(-((k - 2 - pos) * (k - 2 - pos)) / (2.0 * width * width));
        total += w[k];
      end
      word = 0;
      for (int k = 0; k < 5; k++)
        word[12*k +: 12] = 12'(int'(4095.0 * w[k] / total));
      return word;
    endfunction

    static function bit [63:0] identity_profile();
      return 64'(12'd4095) << 24;
    endfunction

  endclass

  // Field schedule, valid bits and solver requests
  class tcon_schedule;
    tcon_model model;
    int field_id;
    bit parity;
    bit started;
    bit resync;
    bit stats_valid [2][3];
    zone_stats stats [2][3];
    bit field_valid [3];
    zone_vec_t solution [3];
    bit overrun;
    int solves;
    int requests;

    // Solver occupancy in simulation time
    realtime busy_until;
    realtime solve_time;

    function new(tcon_model m);
      model = m;
      for (int r = 0; r < 2; r++)
        for (int c = 0; c < 3; c++)
          stats[r][c] = new();
      solve_time = 0;
      reset_all();
    endfunction

    function void reset_all();
      reset_pixel_path();
      foreach (field_valid[c]) field_valid[c] = 0;
      overrun = 0;
      busy_until = 0;
    endfunction

    function void reset_pixel_path();
      started = 0;
      field_id = 0;
      parity = 0;
      resync = 0;
      for (int r = 0; r < 2; r++)
        for (int c = 0; c < 3; c++)
          stats_valid[r][c] = 0;
      foreach (field_valid[c]) field_valid[c] = 0;
    endfunction

    function void reset_solver(realtime now);
      foreach (field_valid[c]) field_valid[c] = 0;
      busy_until = now;
    endfunction

    // Accepted VSYNC: returns the context of the new field
    function field_context field_start(realtime now, int zone_w, int zone_h, bit solver_enabled);
      field_context ctx;
      int prev;
      int ram;
      zone_vec_t t;
      if (!started || resync) begin
        if (started && field_id == 2) parity = !parity;
        if (!started) parity = 0;
        field_id = 0;
      end else begin
        if (field_id == 2) parity = !parity;
        field_id = (field_id + 1) % 3;
      end
      started = 1;
      resync = 0;

      ctx = new();
      ctx.colour = field_id;
      ctx.use_solution = field_valid[field_id];
      ctx.solution = solution[field_id];
      ctx.zone_w = zone_w;
      ctx.zone_h = zone_h;
      ctx.default_bl = model.default_bl;

      // Solve the colour collected in the previous field
      prev = (field_id + 2) % 3;
      ram = (field_id == 0) ? !parity : parity;
      if (stats_valid[ram][prev] && solver_enabled) begin
        requests++;
        if (now < busy_until) begin
          overrun = 1;
        end else begin
          model.targets(stats[ram][prev], t);
          model.gauss_seidel(t, solution[prev]);
          field_valid[prev] = 1;
          busy_until = now + solve_time;
          solves++;
        end
      end

      // Start collecting this colour
      stats_valid[parity][field_id] = 0;
      stats[parity][field_id].clear();
      return ctx;
    endfunction

    function void collection_done();
      stats_valid[parity][field_id] = 1;
    endfunction

    function bit [5:0] stats_valid_bits();
      bit [5:0] bits;
      for (int r = 0; r < 2; r++)
        for (int c = 0; c < 3; c++)
          bits[3*r + c] = stats_valid[r][c];
      return bits;
    endfunction

    function bit [2:0] field_valid_bits();
      return {field_valid[2], field_valid[1], field_valid[0]};
    endfunction
  endclass

endpackage
