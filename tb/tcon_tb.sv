// Wulfenite-TCON chip testbench
`timescale 1ns/1ps

module tcon_tb;

  import tcon_model_pkg::*;

  // Chip pins
  logic        clk = 0;
  logic        rst_n = 0;
  logic        test_mode = 0;
  logic        vid_clk = 0;
  logic [23:0] vid_data = 0;
  logic        vid_de = 0;
  logic        vid_hsync = 0;
  logic        vid_vsync = 0;
  wire         pnl_clk;
  wire  [7:0]  pnl_data;
  wire  [1:0]  pnl_field;
  wire         pnl_de;
  wire         pnl_hsync;
  wire         pnl_vsync;
  wire         led_clk;
  wire  [3:0]  led_data;
  wire         led_latch;
  logic        spi_sclk = 0;
  logic        spi_cs_n = 1;
  logic        spi_mosi = 0;
  wire         spi_miso;
  logic        jtag_tck = 0;
  logic        jtag_tms = 1;
  logic        jtag_tdi = 0;
  logic        jtag_trst_n = 0;
  wire         jtag_tdo;

  tcon_chip dut (.*);

  tcon_panel_monitor pmon (
    .vid_clk, .vid_de, .vid_hsync, .vid_vsync,
    .pnl_clk, .pnl_data, .pnl_field, .pnl_de, .pnl_hsync, .pnl_vsync, .test_mode
  );

  tcon_led_monitor lmon (.clk, .rst_n, .led_clk, .led_data, .led_latch);

  // Register map
  localparam int REG_ID = 16'h0000;
  localparam int REG_CONFIG = 16'h0001;
  localparam int REG_CONTROL = 16'h0002;
  localparam int REG_STATUS = 16'h0003;
  localparam int REG_FLAGS = 16'h0004;
  localparam int REG_ZONE_SIZE = 16'h0005;
  localparam int REG_MEAN_MUL = 16'h0006;
  localparam int REG_TARGET_MIX = 16'h0007;
  localparam int REG_DEFAULT_BL = 16'h0008;
  localparam int REG_LATCH_LINE = 16'h0009;
  localparam int REG_VSYNC_TIMEOUT = 16'h000A;
  localparam int REG_SOLVE_CYCLES = 16'h000B;
  localparam int BASE_DEGAMMA = 16'h1000;
  localparam int BASE_COEF = 16'h2000;
  localparam int BASE_SPREAD = 16'h3000;
  localparam int BASE_RECIP = 16'h4000;
  localparam int BASE_PANEL = 16'h5000;

  localparam int FLAG_OVERRUN = 0;
  localparam int FLAG_SHORT_LINE = 1;
  localparam int FLAG_LONG_LINE = 2;
  localparam int FLAG_SHORT_FIELD = 3;
  localparam int FLAG_LONG_FIELD = 4;
  localparam int FLAG_EARLY_VSYNC = 5;
  localparam int FLAG_VIDEO_TIMEOUT = 6;
  localparam int FLAG_PANEL_UNDERFLOW = 7;

  localparam bit [31:0] CHIP_ID = 32'h54434F4E;
  localparam bit [31:0] IDCODE = 32'h1057C0DB;

  // Pixel codes that pictures use
  localparam int PALETTE_SIZE = 12;
  localparam bit [7:0] PALETTE [PALETTE_SIZE] = '{8'd0, 8'd12, 8'd30, 8'd56, 8'd80, 8'd100,
                                                 8'd128, 8'd150, 8'd180, 8'd210, 8'd235, 8'd255};

  tcon_model model;
  tcon_schedule sched;
  string test_name;
  real clk_period = 8.333;
  real vid_period = 13.333;
  bit vid_run = 1;
  int errors = 0;
  longint clk_cycles = 0;
  int mac_lanes = 4;
  int solve_cycles_seen = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR: %s (t=%0t)", text, $realtime);
  endfunction

  function automatic void check_equal(string what, longint got, longint want);
    if (got != want) fail($sformatf("%s = %0h, expected %0h", what, got, want));
  endfunction

  // Clocks
  // Each half period of clk is taken to the 1 ps precision, as the simulator would, so that the
  // LED monitor can be given the period that clk really runs at
  function automatic realtime clk_half();
    return $floor(clk_period / 2.0 * 1000.0 + 0.5) / 1000.0;
  endfunction

  function automatic void set_clk_period(real period);
    clk_period = period;
    lmon.clk_period = 2.0 * clk_half();
  endfunction

  initial begin
    #1.7;
    forever begin
      #(clk_half()) clk = ~clk;
    end
  end

  always @(posedge clk) clk_cycles++;

  initial begin
    #3.1;
    forever begin
      if (!vid_run) wait (vid_run);
      #(vid_period / 2.0) vid_clk = 1;
      #(vid_period / 2.0) vid_clk = 0;
    end
  end

  // ------------------------------------------------------------------
  // SPI host, mode 0, 10 MHz

  bit spi_busy = 0;

  task automatic spi_lock();
    while (spi_busy) #100;
    spi_busy = 1;
  endtask

  task automatic spi_unlock();
    spi_busy = 0;
  endtask

  // One SCLK period: MOSI set in the low phase, MISO taken just before the rising edge
  task automatic spi_clock(bit mosi, output bit miso);
    spi_mosi = mosi;
    #50;
    miso = spi_miso;
    spi_sclk = 1;
    #50;
    spi_sclk = 0;
  endtask

  task automatic spi_header(bit [7:0] command, bit [15:0] addr);
    bit unused;
    spi_cs_n = 0;
    #50;
    for (int i = 7; i >= 0; i--) spi_clock(command[i], unused);
    for (int i = 15; i >= 0; i--) spi_clock(addr[i], unused);
  endtask

  task automatic spi_end();
    #50;
    spi_cs_n = 1;
    spi_mosi = 0;
    #200;
  endtask

  task automatic spi_write(bit [15:0] addr, bit [31:0] words [$]);
    bit unused;
    spi_lock();
    spi_header(8'h02, addr);
    foreach (words[w])
      for (int i = 31; i >= 0; i--) spi_clock(words[w][i], unused);
    spi_end();
    spi_unlock();
  endtask

  task automatic spi_read(bit [15:0] addr, int count, output bit [31:0] words [$]);
    bit unused;
    bit [31:0] word;
    words.delete();
    spi_lock();
    spi_header(8'h03, addr);
    for (int i = 0; i < 8; i++) spi_clock(1'b0, unused);
    for (int w = 0; w < count; w++) begin
      for (int i = 31; i >= 0; i--) spi_clock(1'b0, word[i]);
      words.push_back(word);
    end
    spi_end();
    spi_unlock();
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] value);
    bit [31:0] words [$];
    words.push_back(value);
    spi_write(addr, words);
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] value);
    bit [31:0] words [$];
    spi_read(addr, 1, words);
    value = words[0];
  endtask

  task automatic reg_expect(string name, bit [15:0] addr, bit [31:0] want, bit [31:0] mask = '1);
    bit [31:0] value;
    reg_read(addr, value);
    if ((value & mask) != (want & mask))
      fail($sformatf("%s read %08h, expected %08h (mask %08h)", name, value, want, mask));
  endtask

  // ------------------------------------------------------------------
  // JTAG host, 20 MHz; TDO taken at the next falling edge

  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  localparam string TAP_NAMES [16] = '{"Test-Logic-Reset", "Run-Test/Idle", "Select-DR", "Capture-DR",
                                       "Shift-DR", "Exit1-DR", "Pause-DR", "Exit2-DR", "Update-DR",
                                       "Select-IR", "Capture-IR", "Shift-IR", "Exit1-IR", "Pause-IR",
                                       "Exit2-IR", "Update-IR"};

  // Step the host's own copy of the TAP state
  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  tap_state_t tap_state = TAP_RESET;

  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) tap_state <= TAP_RESET;
    else tap_state <= tap_next(tap_state, jtag_tms);
  end

  // Weak pull on TDO, as a board resistor would be. It idles high and the probe below moves it.
  logic tdo_pull = 1;
  assign (weak0, weak1) jtag_tdo = tdo_pull;

  int tdo_released [16];
  int tdo_driven [16];
  int tdo_released_in_trst = 0;
  int tdo_held = 0;
  int tdo_errors = 0;
  bit tdo_on = 0;
  bit tdo_value = 0;

  function automatic void tdo_fail(string text);
    tdo_errors++;
    fail(text);
  endfunction

  // Read the pad against a low and then a high pull: a released pad follows both, a driven one neither
  task automatic tdo_probe(output bit driven, output bit value);
    bit low;
    bit high;
    tdo_pull = 0;
    #1;
    low = jtag_tdo;
    tdo_pull = 1;
    #1;
    high = jtag_tdo;
    driven = low == high;
    value = low;
  endtask

  // Judge TDO in a TCK low phase against the state that the host expects
  task automatic tdo_check_low();
    bit driven;
    bit value;
    tap_state_t state = tap_state;
    tdo_probe(driven, value);
    if (!jtag_trst_n) begin
      if (driven) tdo_fail($sformatf("jtag_tdo driven to %b while jtag_trst_n is low", value));
      else tdo_released_in_trst++;
    end else if (state inside {TAP_SHIFT_IR, TAP_SHIFT_DR}) begin
      if (!driven) tdo_fail($sformatf("jtag_tdo high impedance in %s", TAP_NAMES[state]));
      else tdo_driven[state]++;
    end else begin
      if (driven) tdo_fail($sformatf("jtag_tdo driven to %b in %s", value, TAP_NAMES[state]));
      else tdo_released[state]++;
    end
    tdo_on = driven;
    tdo_value = value;
  endtask

  // Judge TDO in the high phase: the pad may only change at the falling edge
  task automatic tdo_check_high();
    bit driven;
    bit value;
    tdo_probe(driven, value);
    if (driven != tdo_on || (driven && value != tdo_value))
      tdo_fail($sformatf("jtag_tdo changed after the rising TCK edge into %s: %s in the low phase, %s now",
                         TAP_NAMES[tap_state], tdo_on ? $sformatf("driven %b", tdo_value) : "released",
                         driven ? $sformatf("driven %b", value) : "released"));
    else tdo_held++;
  endtask

  function automatic void tdo_report(string tag);
    int other = 0;
    foreach (tdo_released[s])
      if (!(s inside {TAP_RESET, TAP_IDLE, TAP_PAUSE_IR, TAP_PAUSE_DR})) other += tdo_released[s];
    $display("jtag: TDO %s: released in Test-Logic-Reset %0d, Run-Test/Idle %0d, Pause-IR %0d, Pause-DR %0d, other states %0d, jtag_trst_n low %0d; driven in Shift-IR %0d, Shift-DR %0d; held %0d high phases; %0d errors (t=%0t)",
             tag, tdo_released[TAP_RESET], tdo_released[TAP_IDLE], tdo_released[TAP_PAUSE_IR],
             tdo_released[TAP_PAUSE_DR], other, tdo_released_in_trst, tdo_driven[TAP_SHIFT_IR],
             tdo_driven[TAP_SHIFT_DR], tdo_held, tdo_errors, $realtime);
  endfunction

  task automatic tck_cycle(bit tms, bit tdi, output bit tdo_seen);
    tdo_seen = jtag_tdo;
    jtag_tms = tms;
    jtag_tdi = tdi;
    jtag_tck = 0;
    #10;
    tdo_check_low();
    #13;
    jtag_tck = 1;
    #10;
    tdo_check_high();
    #13;
  endtask

  task automatic tap_reset_trst();
    jtag_trst_n = 0;
    #1;
    tdo_check_low();
    #57;
    jtag_trst_n = 1;
  endtask

  task automatic tap_idle(int cycles);
    bit unused;
    for (int i = 0; i < cycles; i++) tck_cycle(1'b0, 1'b0, unused);
  endtask

  function automatic string tms_run(int length, bit tms);
    string path = "";
    for (int i = 0; i < length; i++) path = {path, tms ? "1" : "0"};
    return path;
  endfunction

  // Step TCK once for each TMS bit of the path. Each bit presented in a shift state is taken at the
  // next falling edge, and TDI carries the next data bit into it.
  task automatic tap_walk(string path, bit [63:0] data_in, output bit [63:0] data_out, output int count);
    bit seen;
    bit [63:0] presented;
    int sent = 0;
    data_out = 0;
    count = 0;
    for (int i = 0; i < path.len(); i++) begin
      bit shifting;
      shifting = tap_state inside {TAP_SHIFT_IR, TAP_SHIFT_DR};
      tck_cycle(path[i] == "1", shifting ? data_in[sent] : 1'b0, seen);
      if (count < sent) begin
        data_out[count] = seen;
        if (seen != presented[count])
          tdo_fail($sformatf("TDO bit %0d taken as %b, driven as %b in the low phase", count, seen, presented[count]));
        count++;
      end
      if (shifting) begin
        presented[sent] = tdo_value;
        sent++;
      end
    end
  endtask

  // Shift n bits LSB first from Run-Test/Idle through IR or DR and back
  task automatic tap_shift(bit ir, int length, bit [63:0] data_in, output bit [63:0] data_out);
    int count;
    tap_walk({ir ? "1100" : "100", tms_run(length - 1, 0), "110"}, data_in, data_out, count);
    if (count != length) tdo_fail($sformatf("%0d bits shifted, expected %0d", count, length));
  endtask

  // The same, with a stop in Pause after the first bits, held for some TCK cycles
  task automatic tap_shift_paused(bit ir, int length, int first, int pause, bit [63:0] data_in,
                                  output bit [63:0] data_out);
    int count;
    tap_walk({ir ? "1100" : "100", tms_run(first - 1, 0), "10", tms_run(pause, 0), "10",
              tms_run(length - first - 1, 0), "110"}, data_in, data_out, count);
    if (count != length) tdo_fail($sformatf("%0d bits shifted, expected %0d", count, length));
  endtask

  task automatic tap_ir(bit [3:0] instruction, output bit [3:0] captured);
    bit [63:0] out;
    tap_shift(1'b1, 4, 64'(instruction), out);
    captured = out[3:0];
  endtask

  task automatic tap_dr(int length, bit [63:0] data_in, output bit [63:0] data_out);
    tap_shift(1'b0, length, data_in, data_out);
  endtask

  // ------------------------------------------------------------------
  // Pictures

  function automatic int hash(int a, int b, int c);
    int h;
    h = a * 73856093 ^ b * 19349663 ^ c * 83492791;
    h = h ^ (h >>> 13);
    h = h * 1274126177;
    return (h ^ (h >>> 16)) & 32'h7FFF_FFFF;
  endfunction

  // Picture kinds: 0 black, 1 few zones lit, 2 scattered zones and one group lit, 3 dim, 4 one lit
  // row, 5 bright zones beside dim ones, 6 every zone lit
  function automatic bit lit_zone(int kind, int picture, int zone);
    case (kind)
      0: return 0;
      1: return (hash(picture, zone, 1) % 24) == 0;
      4: return zone == 0 || (zone >= 50 && zone < 56);
      6: return 1;
      default: return (hash(picture / 4, zone, 2) % 11) == 0 || (zone >= 69 && zone < 73);
    endcase
  endfunction

  function automatic bit [23:0] picture_pixel(int picture, int x, int y, int zone_w, int zone_h);
    int kind;
    int zone;
    int ux;
    int uy;
    bit [23:0] px;
    int idx;
    kind = picture / 100;
    if (x >= 16 * zone_w || y >= 8 * zone_h)
      return {PALETTE[hash(x, y, 7) % PALETTE_SIZE], PALETTE[hash(x, y, 8) % PALETTE_SIZE],
              PALETTE[hash(x, y, 9) % PALETTE_SIZE]};
    zone = (y / zone_h) * 16 + x / zone_w;
    ux = x % zone_w;
    uy = y % zone_h;
    if (!lit_zone(kind, picture, zone)) return 24'h0;
    for (int c = 0; c < 3; c++) begin
      case (kind)
        3: idx = (hash(picture, zone, c) % 3);
        5: idx = ((zone % 2) == 0) ? 9 + hash(picture, zone, c) % 3 : 1 + hash(picture, zone, c) % 2;
        // Codes of 80 and up, so that no zone's value is clamped at 0 beside brighter zones
        6: idx = 4 + hash(picture, zone, c) % (PALETTE_SIZE - 4);
        default: idx = 1 + hash(picture, zone, c) % (PALETTE_SIZE - 1);
      endcase
      // One brighter pixel per zone, so that max and mean differ
      if (ux == 1 && uy == 0 && idx < PALETTE_SIZE - 2) idx += 2;
      // A dark pixel in the lit zone
      if (ux == 0 && uy == (zone_h > 1 ? 1 : 0)) idx = 0;
      px[8*(2-c) +: 8] = PALETTE[idx];
    end
    return px;
  endfunction

  // ------------------------------------------------------------------
  // Table contents

  int spread_style = 0;
  int coef_style = 0;

  function automatic bit [15:0] coupling(int style, int z, int pos);
    int dy;
    int dx;
    dy = pos / 5 - 2;
    dx = pos % 5 - 2;
    case (style)
      // Strong left neighbour
      1: begin
        if (dy == 0 && dx == -1) return 16'd58982;
        if (dy == 0 && dx == 1) return 16'd3277;
        return (dy == 0 || dx == 0) ? 16'd655 : 16'd0;
      end
      // Later zones only, where the first sweep's start value decides
      2: begin
        if (dy == 0 && dx == 1) return 16'd26214;
        if (dy == 1 && dx == 0) return 16'd19661;
        return 16'd0;
      end
      default: begin
        int w;
        w = 6000 >> (2 * (dx < 0 ? -dx : dx) + 2 * (dy < 0 ? -dy : dy));
        return 16'(w + (hash(z, pos, 3) % 64));
      end
    endcase
  endfunction

  function automatic bit [15:0] self_reciprocal(int style, int z);
    return 16'(4096 + (style == 0 ? hash(z, 5, 5) % 800 : 0));
  endfunction

  function automatic bit [63:0] coef_entry(int style, int z, int k);
    bit [63:0] word;
    int slot;
    word = 0;
    for (int s = 0; s < 4; s++) begin
      slot = 4 * k + s;
      if (slot < 24) word[16*s +: 16] = coupling(style, z, tcon_model::slot_position(slot));
      else if (slot == 24) word[16*s +: 16] = self_reciprocal(style, z);
    end
    return word;
  endfunction

  function automatic void fill_model_tables();
    for (int i = 0; i < 256; i++) model.degamma[i] = tcon_model::make_degamma(i);
    for (int z = 0; z < 128; z++)
      for (int k = 0; k < 7; k++) model.coef[7*z + k] = coef_entry(coef_style, z, k);
    for (int i = 896; i < 1024; i++) model.coef[i] = 0;
    for (int i = 0; i < 512; i++) begin
      model.recip[i] = tcon_model::make_recip(i);
      model.panel[i] = tcon_model::make_panel(i);
      model.spread[i] = 0;
    end
    for (int i = 0; i < 128; i++) begin
      if (spread_style == 0) begin
        model.spread[i] = tcon_model::identity_profile();
        model.spread[256 + i] = tcon_model::identity_profile();
      end else begin
        model.spread[i] = tcon_model::make_profile(0.0, 0.75);
        model.spread[256 + i] = tcon_model::make_profile(0.0, 0.65);
      end
    end
  endfunction

  // Profiles that follow the in-zone position need the zone size
  function automatic void fill_spread(int zone_w, int zone_h);
    if (spread_style == 0) return;
    for (int ux = 0; ux < zone_w; ux++)
      model.spread[ux] = tcon_model::make_profile((ux + 0.5) / zone_w - 0.5, 0.75);
    for (int uy = 0; uy < zone_h; uy++)
      model.spread[256 + uy] = tcon_model::make_profile((uy + 0.5) / zone_h - 0.5, 0.65);
  endfunction

  // ------------------------------------------------------------------
  // Table loading through SPI bursts

  int words_loaded = 0;

  task automatic burst_write(int base, int first, int count, int table_kind);
    bit [31:0] words [$];
    bit [63:0] value;
    for (int e = first; e < first + count; e++) begin
      case (table_kind)
        0: begin value = 64'(model.degamma[e]); model.degamma_set[e] = 1; end
        1: begin value = model.coef[e]; model.coef_set[e] = 1; end
        2: begin value = model.spread[e]; model.spread_set[e] = 1; end
        3: begin value = 64'(model.recip[e]); model.recip_set[e] = 1; end
        default: begin value = model.panel[e]; model.panel_set[e] = 1; end
      endcase
      words.push_back(value[31:0]);
      words.push_back(value[63:32]);
    end
    // A 32-bit table takes its even addresses only, so a burst ends on one
    if (table_kind == 3) void'(words.pop_back());
    spi_write(16'(base + 2 * first), words);
    words_loaded += words.size();
  endtask

  function automatic bit needed(int table_kind, int e);
    case (table_kind)
      0: return model.degamma_need[e] && !model.degamma_set[e];
      1: return model.coef_need[e] && !model.coef_set[e];
      2: return model.spread_need[e] && !model.spread_set[e];
      3: return model.recip_need[e] && !model.recip_set[e];
      default: return model.panel_need[e] && !model.panel_set[e];
    endcase
  endfunction

  task automatic load_needed();
    int bases [5] = '{BASE_DEGAMMA, BASE_COEF, BASE_SPREAD, BASE_RECIP, BASE_PANEL};
    int sizes [5] = '{256, 1024, 512, 512, 512};
    int first;
    int start_words;
    start_words = words_loaded;
    for (int t = 0; t < 5; t++) begin
      first = -1;
      for (int e = 0; e <= sizes[t]; e++) begin
        if (e < sizes[t] && needed(t, e)) begin
          if (first < 0) first = e;
        end else if (first >= 0) begin
          burst_write(bases[t], first, e - first, t);
          first = -1;
        end
      end
    end
    $display("tables: %0d SPI words loaded (t=%0t)", words_loaded - start_words, $realtime);
  endtask

  // ------------------------------------------------------------------
  // Video source and the field schedule

  // Register values as the chip holds them
  int zone_w_reg = 40;
  int zone_h_reg = 60;
  int latch_line_reg = 0;
  bit pix_held = 1;
  bit solver_held = 1;

  // Format: vid_clk cycles per line, lines per field, first DE line, DE lines
  int fmt_h_total = 160;
  int fmt_h_start = 16;
  int fmt_lines = 73;
  int fmt_v_start = 6;
  int fmt_active = 32;
  int fmt_len = -1;
  int fmt_early_vsync = -1;
  int fmt_gap = 0;
  int len_line [$];
  int len_value [$];

  int pictures [$];
  int picture_index = 0;
  int cur_picture = 0;
  bit video_on = 0;
  int fields_sent = 0;

  field_context cur_ctx;
  int cur_y = 0;
  realtime t_field_start = 0;
  realtime t_latch_line = -1;
  int field_index = 0;
  realtime last_accept_time = 0;
  bit [7:0] expect_flags = 0;
  bit [7:0] maybe_flags = 0;
  int led_checks_pending = 0;
  bit panel_resume_pending = 0;
  realtime led_latency = -1;

  // Latest first bit of a transfer after its cause, in clk cycles
  // The causes are the bench's VSYNC edge for a field, the falling TCK edge in Update-DR for
  // MBIST start (TCK_UPDATE_NS before tap_dr returns), the watchdog due time, counted from
  // the VSYNC edge, for a video loss, and the last rising SCLK edge of the CONTROL write for a
  // rise of PIX_RESET. The RTL takes 11 to 30, 12 to 20, 19 to 22 and 10 to 18 cycles.
  localparam int FIELD_START_CYCLES = 64;
  localparam int MBIST_START_CYCLES = 32;
  localparam int WATCHDOG_START_CYCLES = 40;
  localparam int PIX_BLANK_START_CYCLES = 40;
  localparam real TCK_UPDATE_NS = 50.0;

  event field_started;
  event vsync_sent;
  event active_end;
  int accepted_fields = 0;

  function automatic int line_length(int line);
    foreach (len_line[i])
      if (len_line[i] == line) return len_value[i];
    return (fmt_len < 0) ? 16 * zone_w_reg : fmt_len;
  endfunction

  // Field period in clk cycles of the present format
  function automatic real field_cycles();
    return fmt_lines * fmt_h_total * vid_period / clk_period;
  endfunction

  // VSYNC_TIMEOUT in units of 1024 clk cycles that outlasts one field of the present format by
  // one to two units
  function automatic int field_timeout();
    return int'($ceil(field_cycles() / 1024.0)) + 1;
  endfunction

  // Line length and lines per field nearest to a field of the given clk cycles, with eight lines
  // of blanking after the active ones and eight pixels of it after each active line
  function automatic void format_for_cycles(real cycles);
    real best;
    real error;
    int length;
    best = -1;
    for (int lines = fmt_lines; lines >= fmt_v_start + fmt_active + 8; lines--) begin
      length = int'(cycles * clk_period / vid_period / lines);
      if (length < fmt_h_start + 16 * zone_w_reg + 8) continue;
      error = lines * length * vid_period / clk_period - cycles;
      if (error < 0) error = -error;
      if (best < 0 || error < best) begin
        best = error;
        fmt_lines = lines;
        fmt_h_total = length;
      end
    end
  endfunction

  task automatic led_field_check(field_context ctx, realtime t_vs, realtime t_line);
    zone_vec_t words;
    int start_latched;
    int start_plain;
    int latch_index;
    int unused;
    realtime t_end;
    string tag;
    bit nonzero;
    tag = $sformatf("LED frame of field %0d (colour %0d, %s)", ctx.index, ctx.colour,
                    ctx.use_solution ? "solution" : "zeros");
    nonzero = 0;
    for (int z = 0; z < ZONES; z++) begin
      words[z] = ctx.use_solution ? ctx.solution[z] : 16'd0;
      if (words[z] != 0) nonzero = 1;
    end
    lmon.wait_until(t_vs + (512 + lmon.MAX_OFFSET + 8) * 8 * clk_period);
    if (t_line >= 0) lmon.wait_until(t_line + 200 * clk_period);
    start_latched = lmon.find_frame(t_vs, words, 1'b1, latch_index);
    start_plain = lmon.find_frame(t_vs, words, 1'b0, unused);
    if (start_plain < 0) begin
      lmon.fail($sformatf("%s: no transfer matching the model after t=%0t, the first differs in %s", tag, t_vs,
                          lmon.frame_mismatch(lmon.index_at(t_vs), words, 1'b0, unused)));
      for (int z = 0; z < 4; z++) $display("  expected zone %0d = %04h", z, words[z]);
      led_checks_pending--;
      return;
    end
    if (lmon.trace)
      $display("led: %s starts %0.1f clk cycles after its VSYNC", tag, (lmon.sample_time[start_plain] - t_vs) / clk_period);
    if (lmon.sample_time[start_plain] > t_vs + FIELD_START_CYCLES * clk_period)
      lmon.fail($sformatf("%s: first bit %0.1f clk cycles after the VSYNC at t=%0t", tag,
                          (lmon.sample_time[start_plain] - t_vs) / clk_period, t_vs));
    if (nonzero) begin
      led_latency = lmon.sample_time[start_plain] - t_vs;
      t_end = lmon.sample_time[start_plain + 511];
    end else begin
      // Take the latency of the last lit field, or 40 clk cycles before one
      t_end = t_vs + (led_latency < 0 ? 40 * clk_period : led_latency) + 511 * 8 * clk_period;
    end
    if (t_line < 0) begin
      // The latch line never came in this field
      lmon.claim_frame(start_plain, -1);
    end else if (t_line + 40 * clk_period < t_end - 16 * clk_period) begin
      if (start_latched < 0) begin
        lmon.fail($sformatf("%s: %s", tag, lmon.frame_mismatch(start_plain, words, 1'b1, unused)));
        lmon.claim_frame(start_plain, -1);
      end else lmon.claim_frame(start_latched, latch_index);
    end else if (t_line > t_end + 16 * clk_period) begin
      lmon.claim_frame(start_plain, -1);
      if (lmon.claim_latches(t_line, t_line + 120 * clk_period) != 1)
        lmon.fail($sformatf("%s: no single latch at line %0d (t=%0t)", tag, latch_line_reg, t_line));
    end else begin
      // Latch line close to the end of the transfer: either place
      if (start_latched >= 0) lmon.claim_frame(start_latched, latch_index);
      else begin
        lmon.claim_frame(start_plain, -1);
        if (lmon.claim_latches(t_line, t_line + 120 * clk_period) != 1)
          lmon.fail($sformatf("%s: no latch after the transfer nor at line %0d (t=%0t)", tag, latch_line_reg, t_line));
      end
    end
    led_checks_pending--;
  endtask

  task automatic close_field(bit at_vsync);
    field_context ctx;
    realtime t_start;
    realtime t_line;
    if (cur_ctx == null) return;
    ctx = cur_ctx;
    t_start = t_field_start;
    t_line = t_latch_line;
    if (at_vsync) begin
      if (cur_y < 8 * cur_ctx.zone_h) expect_flags[FLAG_SHORT_FIELD] = 1;
      if (cur_y > 8 * cur_ctx.zone_h) expect_flags[FLAG_LONG_FIELD] = 1;
    end
    led_checks_pending++;
    fork
      led_field_check(ctx, t_start, t_line);
    join_none
    cur_ctx = null;
  endtask

  task automatic on_vsync(realtime t);
    real elapsed;
    -> vsync_sent;
    if (pix_held) return;
    if (sched.started) begin
      elapsed = (t - last_accept_time) / clk_period;
      if (elapsed < MIN_FIELD_CYCLES - 64) begin
        expect_flags[FLAG_EARLY_VSYNC] = 1;
        $display("video: VSYNC %0.0f cycles after the last accepted one is early (t=%0t)", elapsed, t);
        return;
      end
      if (elapsed < MIN_FIELD_CYCLES + 64)
        fail($sformatf("bench: VSYNC %0.0f cycles after the last one is too close to call", elapsed));
    end
    close_field(1'b1);
    if (sched.field_id == 2 || !sched.started || sched.resync) begin
      if (pictures.size() > 0) begin
        cur_picture = pictures[picture_index % pictures.size()];
        picture_index++;
      end
    end
    cur_ctx = sched.field_start(t, zone_w_reg, zone_h_reg, !solver_held);
    cur_ctx.index = field_index++;
    cur_y = 0;
    t_field_start = t;
    t_latch_line = -1;
    last_accept_time = t;
    watchdog_armed = 1;
    accepted_fields++;
    if (panel_resume_pending) begin
      pmon.resume();
      panel_resume_pending = 0;
    end
    -> field_started;
  endtask

  task automatic send_line(int line);
    int len;
    int h_count;
    bit [23:0] pixels [$];
    panel_line_exp exp_line;
    bit active;
    bit vsync_line;
    active = line >= fmt_v_start && line < fmt_v_start + fmt_active;
    len = active ? line_length(line - fmt_v_start) : 0;

    // End an active last line fmt_gap vid_clk cycles after its last pixel, where the next VSYNC rises
    h_count = fmt_h_total;
    if (fmt_gap > 0 && active && line == fmt_lines - 1) h_count = fmt_h_start + len - 1 + fmt_gap;
    if (active && cur_ctx != null) begin
      for (int x = 0; x < len; x++)
        pixels.push_back(picture_pixel(cur_picture, x, cur_y, cur_ctx.zone_w, cur_ctx.zone_h));
      if (len < 16 * cur_ctx.zone_w) expect_flags[FLAG_SHORT_LINE] = 1;
      if (len > 16 * cur_ctx.zone_w) expect_flags[FLAG_LONG_LINE] = 1;
      exp_line = new();
      exp_line.ctx = cur_ctx;
      exp_line.y = cur_y;
      exp_line.pixels = pixels;
    end else if (active) begin
      for (int x = 0; x < len; x++)
        pixels.push_back(picture_pixel(cur_picture, x, line, zone_w_reg, zone_h_reg));
    end
    for (int h = 0; h < h_count; h++) begin
      @(negedge vid_clk);
      vsync_line = (line < 2) || (fmt_early_vsync >= 0 && line * fmt_h_total + h >= fmt_early_vsync
                                  && line * fmt_h_total + h < fmt_early_vsync + fmt_h_total / 2);
      if (vsync_line && !vid_vsync) begin
        vid_vsync = 1;
        on_vsync($realtime);
        if (exp_line != null && cur_ctx != exp_line.ctx) exp_line = null;
      end else begin
        vid_vsync = vsync_line;
      end
      vid_hsync = (h < 8);
      if (active && h >= fmt_h_start && h < fmt_h_start + len) begin
        if (h == fmt_h_start && exp_line != null) begin
          exp_line.in_cycle = pmon.vid_cycle + 1;
          pmon.push(exp_line);
          if (cur_y == latch_line_reg) t_latch_line = $realtime;
        end
        vid_de = 1;
        vid_data = pixels[h - fmt_h_start];
      end else begin
        vid_de = 0;
        vid_data = 24'h5A3C96 ^ 24'(h);
      end
    end
    if (line == fmt_v_start + fmt_active - 1) -> active_end;
    if (active && exp_line != null && cur_ctx == exp_line.ctx) begin
      model.stats_line(sched.stats[sched.parity][sched.field_id], cur_ctx.colour, cur_y,
                       cur_ctx.zone_w, cur_ctx.zone_h, pixels);
      if (cur_y == 8 * cur_ctx.zone_h - 1) sched.collection_done();
      cur_y++;
    end else if (active && cur_ctx != null) begin
      cur_y++;
    end
  endtask

  // Shapes of the coming fields, each taken at the start of its field
  typedef struct {
    int lines;
    int v_start;
    int active;
    int gap;
  } field_shape_t;

  field_shape_t shape_plan [$];

  task automatic send_field();
    field_shape_t shape;
    if (shape_plan.size() > 0) begin
      shape = shape_plan.pop_front();
      fmt_lines = shape.lines;
      fmt_v_start = shape.v_start;
      fmt_active = shape.active;
      fmt_gap = shape.gap;
    end
    for (int line = 0; line < fmt_lines; line++) send_line(line);
    fields_sent++;
  endtask

  bit video_idle = 1;

  task automatic video_loop();
    forever begin
      if (!video_on) begin
        vid_de = 0;
        vid_vsync = 0;
        vid_hsync = 0;
        video_idle = 1;
        wait (video_on);
      end
      video_idle = 0;
      send_field();
    end
  endtask

  task automatic stop_video();
    video_on = 0;
    wait (video_idle);
  endtask

  task automatic wait_fields(int count);
    repeat (count) @(field_started);
  endtask

  // Wait until the present field is past its LED transfer and solve
  task automatic wait_settled();
    delay_until(t_field_start + field_settled() * clk_period);
  endtask

  // ------------------------------------------------------------------
  // Table needs of a run

  int prepass_bls [$];

  function automatic void prepass();
    zone_stats st;
    zone_vec_t t;
    zone_vec_t x;
    zone_vec_t sols [$];
    int sol_colour [$];
    field_context ctx;
    bit [23:0] pixels [$];
    bit [7:0] codes [$];
    int zone_w;
    int zone_h;
    zone_w = zone_w_reg;
    zone_h = zone_h_reg;
    model.marking = 1;
    prepass_bls.push_back(default_bl_reg);
    st = new();
    for (int i = 0; i < PALETTE_SIZE; i++) model.degamma_need[PALETTE[i]] = 1;
    foreach (pictures[i])
      for (int c = 0; c < 3; c++) begin
        st.clear();
        for (int y = 0; y < 8 * zone_h && y < fmt_active; y++) begin
          pixels.delete();
          for (int px = 0; px < line_length(y); px++)
            pixels.push_back(picture_pixel(pictures[i], px, y, zone_w, zone_h));
          model.stats_line(st, c, y, zone_w, zone_h, pixels);
        end
        model.targets(st, t);
        model.gauss_seidel(t, x);
        sols.push_back(x);
        sol_colour.push_back(c);
      end
    foreach (pictures[i])
      for (int c = 0; c < 3; c++)
        for (int s = 0; s < sols.size() + prepass_bls.size(); s++) begin
          if (s < sols.size() && sol_colour[s] != c) continue;
          ctx = new();
          ctx.colour = c;
          ctx.zone_w = zone_w;
          ctx.zone_h = zone_h;
          ctx.use_solution = s < sols.size();
          if (ctx.use_solution) ctx.solution = sols[s];
          else ctx.default_bl = 16'(prepass_bls[s - sols.size()]);
          for (int y = 0; y < fmt_active; y++) begin
            pixels.delete();
            for (int px = 0; px < line_length(y); px++)
              pixels.push_back(picture_pixel(pictures[i], px, y, zone_w, zone_h));
            model.panel_line(ctx, y, pixels, codes);
          end
        end
    model.marking = 0;
  endfunction

  // Whole pixel-path tables for runs whose geometry varies
  function automatic void need_pixel_tables();
    for (int i = 0; i < 512; i++) model.recip_need[i] = 1;
    for (int i = 0; i < 368; i++) model.panel_need[i] = 1;
  endfunction

  // ------------------------------------------------------------------
  // Resets and bring-up

  realtime judge_from = -1;
  int target_mix_reg = 0;
  int default_bl_reg = 16'hFFFF;
  int vsync_timeout_reg = 1000;

  function automatic void registers_at_reset();
    zone_w_reg = 40;
    zone_h_reg = 60;
    latch_line_reg = 0;
    target_mix_reg = 0;
    default_bl_reg = 16'hFFFF;
    vsync_timeout_reg = 1000;
    model.mean_mul = 16'd6991;
    model.target_mix = 0;
    model.default_bl = 16'hFFFF;
  endfunction

  // Drop the field in flight: its transfer and latch are not judged
  task automatic abandon_field(realtime until_t, string reason);
    if (cur_ctx != null)
      lmon.ignore(t_field_start, until_t, $sformatf("LED frame of field %0d %s", cur_ctx.index, reason));
    cur_ctx = null;
  endtask

  // Blank transfer with its first bit due between t_lo and t_hi; the caller counts it pending
  task automatic blank_check(string tag, realtime t_lo, realtime t_hi, int epoch);
    lmon.check_blank(tag, t_lo, t_hi, epoch);
    led_checks_pending--;
  endtask

  // The VSYNC watchdog runs from the last accepted VSYNC until it fires or rst_n
  bit watchdog_armed = 0;

  function automatic realtime watchdog_due();
    return last_accept_time + vsync_timeout_reg * 1024.0 * clk_period;
  endfunction

  // rst_n low for low_ns, returning at its release. The LED monitor expects the blank transfer
  // after each release by itself.
  realtime t_rst_n_rose = -1;

  task automatic rst_n_pulse(real low_ns);
    rst_n = 0;
    lmon.phase_check = 0;
    pmon.suspend();
    pix_held = 1;
    solver_held = 1;
    watchdog_armed = 0;
    close_sweep_led($realtime, "cut by rst_n");
    abandon_field($realtime + low_ns + 200, "cut by rst_n");
    sched.reset_all();
    expect_flags = 0;
    #(low_ns);
    rst_n = 1;
    t_rst_n_rose = $realtime;
    if (judge_from < 0) judge_from = t_rst_n_rose;
    pmon.quiet_check = 1;
    lmon.phase_check = 1;
    registers_at_reset();
  endtask

  task automatic chip_reset(real low_ns);
    rst_n_pulse(low_ns);
    #(40 * clk_period);
  endtask

  // Settings that bring_up programs after each rst_n
  int want_zone_w = 8;
  int want_zone_h = 4;
  int want_latch_line = 0;
  int want_default_bl = 16'hFFFF;
  int want_target_mix = 0;
  int want_timeout = 1000;

  task automatic write_settings();
    int mul;
    zone_w_reg = want_zone_w;
    zone_h_reg = want_zone_h;
    latch_line_reg = want_latch_line;
    default_bl_reg = want_default_bl;
    target_mix_reg = want_target_mix;
    vsync_timeout_reg = want_timeout;
    mul = int'((2.0 ** 24) / (zone_w_reg * zone_h_reg) + 0.5);
    if (mul > 65535) mul = 65535;
    model.mean_mul = 16'(mul);
    model.target_mix = 8'(target_mix_reg);
    model.default_bl = 16'(default_bl_reg);
    reg_write(REG_ZONE_SIZE, (32'(zone_h_reg) << 16) | 32'(zone_w_reg));
    reg_write(REG_MEAN_MUL, 32'(mul));
    reg_write(REG_TARGET_MIX, 32'(target_mix_reg));
    reg_write(REG_DEFAULT_BL, 32'(default_bl_reg));
    reg_write(REG_LATCH_LINE, 32'(latch_line_reg));
    reg_write(REG_VSYNC_TIMEOUT, 32'(vsync_timeout_reg));
  endtask

  // Clear both reset bits just after a VSYNC, so the next one starts field R
  task automatic release_resets(bit [31:0] control = 0);
    @(vsync_sent);
    wait (vid_vsync == 0);
    #(2000);
    reg_write(REG_CONTROL, control);
    pix_held = control[0];
    solver_held = control[1];
    sched.reset_pixel_path();
    if (!control[0]) panel_resume_pending = 1;
  endtask

  task automatic read_config();
    bit [31:0] value;
    reg_expect("ID", REG_ID, CHIP_ID);
    reg_read(REG_CONFIG, value);
    mac_lanes = value[3:0];
    if (mac_lanes < 2 || mac_lanes > 8) begin
      fail($sformatf("CONFIG.MAC_LANES = %0d", mac_lanes));
      mac_lanes = 4;
    end
    sched.solve_time = (8 * 128 * ((25 + mac_lanes - 1) / mac_lanes) + 64 + 200) * clk_period;
  endtask

  // Reset, settings, tables, video, and both reset bits cleared
  task automatic bring_up(bit full_pixel_tables = 0);
    chip_reset(1000);
    tap_reset_trst();
    read_config();
    write_settings();
    fill_model_tables();
    fill_spread(zone_w_reg, zone_h_reg);
    model.clear_needs();
    prepass();
    if (full_pixel_tables) need_pixel_tables();
    load_needed();
    video_on = 1;
    release_resets();
  endtask

  // Status bits against the schedule, read well inside a field
  task automatic check_status(string tag);
    bit [31:0] value;
    @(active_end);
    #(fmt_h_total * vid_period);
    wait_settled();
    reg_read(REG_STATUS, value);
    if (value[3]) fail($sformatf("%s: STATUS.SOLVER_BUSY late in the field", tag));
    judge_status(tag, value);
  endtask

  function automatic void judge_status(string tag, bit [31:0] value);
    if (value[1:0] != 2'(sched.field_id)) fail($sformatf("%s: STATUS.FIELD_ID %0d, expected %0d", tag, value[1:0], sched.field_id));
    if (value[2] != sched.parity) fail($sformatf("%s: STATUS.FRAME_PARITY %0d, expected %0d", tag, value[2], sched.parity));
    if (value[7:5] != sched.field_valid_bits())
      fail($sformatf("%s: STATUS.FIELD_VALID %03b, expected %03b", tag, value[7:5], sched.field_valid_bits()));
    if (value[13:8] != sched.stats_valid_bits())
      fail($sformatf("%s: STATUS.STATS_VALID %06b, expected %06b", tag, value[13:8], sched.stats_valid_bits()));
  endfunction

  function automatic void judge_flags(string tag, bit [31:0] value);
    bit [7:0] want;
    want = expect_flags;
    if (sched.overrun) want[FLAG_OVERRUN] = 1;
    if ((value[7:0] & ~maybe_flags) != (want & ~maybe_flags))
      fail($sformatf("%s: FLAGS %08b, expected %08b (free %08b)", tag, value[7:0], want, maybe_flags));
  endfunction

  task automatic check_flags(string tag, bit clear = 1);
    bit [31:0] value;
    reg_read(REG_FLAGS, value);
    judge_flags(tag, value);
    if (clear) begin
      reg_write(REG_FLAGS, 32'hFF);
      expect_flags = 0;
      sched.overrun = 0;
    end
  endtask

  // Bounds of a solve: the sweeps alone take 8 x 128 x ceil(25/N) cycles
  function automatic int solve_least();
    return 8 * 128 * ((25 + mac_lanes - 1) / mac_lanes);
  endfunction

  function automatic int solve_goal();
    return solve_least() + 64;
  endfunction

  // Loose ceiling where zone_stats takes many stats-RAM cycles during the solve
  function automatic int solve_ceiling();
    return solve_least() + 1024;
  endfunction

  // Cycles from a field's VSYNC to beyond its solve, with room for stats-RAM waits
  function automatic int field_settled();
    return solve_goal() + 1100;
  endfunction

  function automatic void check_solve_cycles(string tag, int value, int ceiling);
    if (value < solve_least() || value > ceiling)
      fail($sformatf("%s: SOLVE_CYCLES %0d outside %0d to %0d", tag, value, solve_least(), ceiling));
  endfunction

  task automatic read_solve_cycles();
    bit [31:0] value;
    reg_read(REG_SOLVE_CYCLES, value);
    solve_cycles_seen = value[15:0];
    if (value != 0) sched.solve_time = (value[15:0] + 300) * clk_period;
    check_equal("SOLVE_CYCLES bits 31:16", value[31:16], 0);
    check_solve_cycles("after a solve", value[15:0], solve_ceiling());
  endtask

  // Blank transfer of a video loss, due one watchdog period after the last accepted VSYNC;
  // the watchdog starts on the field start in clk, a few cycles after the VSYNC edge
  task automatic expect_video_loss_blank(string tag);
    realtime t_due;
    t_due = watchdog_due();
    watchdog_armed = 0;
    led_checks_pending++;
    fork
      blank_check(tag, t_due, t_due + WATCHDOG_START_CYCLES * clk_period, lmon.link_epoch);
    join_none
  endtask

  // Stop video after the present field and judge what is left
  task automatic end_run();
    realtime t_limit;
    stop_video();
    #(20 * fmt_h_total * vid_period);
    close_field(1'b0);

    // Expect the blank of a watchdog due within two transfer times, which is sent before the checks end
    if (watchdog_armed && watchdog_due() < $realtime + 2 * 4200 * clk_period) begin
      $display("bench: video stopped at the end, VSYNC timeout due at t=%0t", watchdog_due());
      expect_video_loss_blank("blank transfer after video loss at the end of the run");
    end

    t_limit = $realtime + 240000 * clk_period;
    while ((led_checks_pending > 0 || lmon.pending > 0) && $realtime < t_limit) #(1000);
    if (led_checks_pending > 0 || lmon.pending > 0)
      fail($sformatf("%0d LED checks still waiting", led_checks_pending + lmon.pending));
    if (pmon.judging && pmon.expected.size() != 0)
      fail($sformatf("%0d input lines never reached the panel", pmon.expected.size()));
    lmon.final_check(judge_from);
  endtask

  // ------------------------------------------------------------------
  // Hand-worked model cases

  task automatic model_selftest();
    tcon_model m;
    zone_vec_t t;
    zone_vec_t x;
    zone_stats st;
    int bad;
    m = new();
    bad = 0;
    for (int i = 0; i < 512; i++) begin
      m.recip[i] = tcon_model::make_recip(i);
      m.recip_set[i] = 1;
    end

    // Reciprocal lookups: B = 0x8000, 0x0100, 0xC000
    if (m.compensate(16'd16384, 16'h8000) != 16'd32767) bad++;
    if (m.compensate(16'd100, 16'h0100) != 16'd25599) bad++;
    if (m.compensate(16'd30000, 16'hC000) != 16'd39999) bad++;
    if (m.compensate(16'd65535, 16'hC000) != 16'hFFFF) bad++;
    if (m.compensate(16'd0, 16'h0000) != 16'd0 || m.compensate(16'd1, 16'h0000) != 16'hFFFF) bad++;
    $display("model: compensate(16384, 8000h) = %0d, (100, 0100h) = %0d, (30000, C000h) = %0d",
             m.compensate(16'd16384, 16'h8000), m.compensate(16'd100, 16'h0100),
             m.compensate(16'd30000, 16'hC000));

    // Mean and target: 2400 pixels of 500, and max 1000 over mean 500 at mix 128
    m.target_mix = 8'd128;
    if (m.zone_mean(32'd1200000) != 16'd500) bad++;
    if (m.target(16'd1000, 16'd500) != 16'd750) bad++;
    $display("model: mean(1200000) = %0d, target(1000, 500) = %0d",
             m.zone_mean(32'd1200000), m.target(16'd1000, 16'd500));

    // Two zones coupled both ways at 0.5, targets 1000: 667 and 667 after eight sweeps
    for (int i = 0; i < 1024; i++) begin
      m.coef[i] = 0;
      m.coef_set[i] = 1;
    end
    m.coef[7*0 + 2][16*3 +: 16] = 16'h8000;
    m.coef[7*0 + 6][15:0] = 16'd4096;
    m.coef[7*1 + 5][16*3 +: 16] = 16'h8000;
    m.coef[7*1 + 6][15:0] = 16'd4096;
    foreach (t[z]) t[z] = 0;
    t[0] = 1000;
    t[1] = 1000;
    m.gauss_seidel(t, x);
    $display("model: coupled pair solves to %0d and %0d", x[0], x[1]);
    if (x[0] != 667 || x[1] != 667) bad++;

    // Left coupling only: the first sweep sees zone 0 already updated
    m.coef[7*0 + 2][16*3 +: 16] = 0;
    m.gauss_seidel(t, x);
    $display("model: left-coupled pair solves to %0d and %0d", x[0], x[1]);
    if (x[0] != 1000 || x[1] != 500) bad++;

    // Serial order: zone 0 = 8001h, zone 32 = 4000h
    x[0] = 16'h8001;
    x[32] = 16'h4000;
    if (!tcon_model::led_bit(x, 0, 0) || tcon_model::led_bit(x, 0, 1) || !tcon_model::led_bit(x, 0, 15)
        || tcon_model::led_bit(x, 1, 0) || !tcon_model::led_bit(x, 1, 1)) bad++;

    // Panel index companding
    for (int i = 0; i < 512; i++) begin
      m.panel[i] = 64'(i);
      m.panel_set[i] = 1;
    end
    if (m.encode(16'd100, 0) != 8'd3 || m.encode(16'd5000, 0) != 8'd131) bad++;
    $display("model: panel index of tau 100 = %0d, of tau 5000 = %0d", m.encode(16'd100, 0), m.encode(16'd5000, 0));
    if (bad != 0) fail($sformatf("model self-test: %0d hand-worked cases differ", bad));
    else $display("model: hand-worked cases agree");
  endtask

  // ------------------------------------------------------------------
  // Common formats

  task automatic small_format();
    want_zone_w = 8;
    want_zone_h = 4;
    fmt_h_total = 160;
    fmt_h_start = 16;
    fmt_lines = 73;
    fmt_v_start = 6;
    fmt_active = 32;
    fmt_len = -1;
  endtask

  // The settings reset with rst_n, so bring_up writes them again
  task automatic with_settings(int latch_line, int default_bl, int target_mix, int timeout);
    want_latch_line = latch_line;
    want_default_bl = default_bl;
    want_target_mix = target_mix;
    want_timeout = timeout;
  endtask

  task automatic report_progress(string what);
    $display("[%0t] %s: %0d fields, %0d panel lines, %0d LED frames, %0d errors",
             $realtime, what, accepted_fields, pmon.lines_checked, lmon.frames_checked,
             errors + pmon.errors + lmon.errors + model.errors);
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic test_workload();
    bit [31:0] value;
    want_zone_w = 40;
    want_zone_h = 2;
    fmt_h_total = 800;
    fmt_h_start = 40;
    fmt_lines = 20;
    fmt_v_start = 2;
    fmt_active = 16;
    with_settings(8, 16'hFFFF, 96, 1000);
    spread_style = 1;
    coef_style = 0;
    pictures = '{201, 202, 203};
    bring_up();
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    for (int i = 0; i < 4; i++) begin
      wait_fields(3);
      report_progress("workload");
    end
    read_solve_cycles();
    reg_read(REG_CONFIG, value);
    $display("FIGURE solve_cycles %0d", solve_cycles_seen);
    $display("FIGURE mac_lanes %0d", value[3:0]);
    if (solve_cycles_seen == 0 || solve_cycles_seen > 8 * 128 * ((25 + mac_lanes - 1) / mac_lanes) + 64)
      fail($sformatf("SOLVE_CYCLES %0d against the goal of %0d", solve_cycles_seen,
                     8 * 128 * ((25 + mac_lanes - 1) / mac_lanes) + 64));

    // Read SOLVE_CYCLES after this field's solve, and again before the next one ends
    wait_settled();
    reg_read(REG_SOLVE_CYCLES, value);
    check_solve_cycles("workload", value[15:0], solve_goal());
    $display("workload: SOLVE_CYCLES %0d, goal %0d (t=%0t)", value[15:0], solve_goal(), $realtime);
    check_status("workload");
    reg_expect("SOLVE_CYCLES read again before the next solve ends", REG_SOLVE_CYCLES, value);
    wait_fields(2);
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    check_flags("workload");
  endtask

  task automatic test_fields();
    realtime t_timeout;
    small_format();
    with_settings(20, 16'hFFFF, 64, field_timeout());
    pictures = '{101};
    bring_up();
    wait_fields(4);
    check_status("fields");
    check_flags("fields");
    report_progress("fields");

    // Resynchronize from field G
    while (sched.field_id != 1) wait_fields(1);
    #(9000 * clk_period);
    reg_write(REG_CONTROL, 32'h4);
    sched.resync = 1;
    reg_expect("CONTROL after FIELD_RESYNC", REG_CONTROL, 32'h0, 32'h7);
    wait_fields(1);
    if (sched.field_id != 0) fail("bench: resync did not give field R");
    wait_fields(3);
    report_progress("fields after FIELD_RESYNC");

    // Video loss: the blank transfer latches at once, not at LATCH_LINE
    wait_fields(1);
    stop_video();
    t_timeout = watchdog_due();
    vid_run = 0;
    expect_video_loss_blank("blank transfer after video loss");
    #(t_timeout - $realtime + 8000 * clk_period);
    close_field(1'b0);
    expect_flags[FLAG_VIDEO_TIMEOUT] = 1;
    check_flags("fields after video loss");
    report_progress("fields after video loss");

    // Video back
    vid_run = 1;
    video_on = 1;
    wait_fields(4);
    check_flags("fields after video returned");
  endtask

  task automatic test_fifo();
    small_format();
    with_settings(0, 16'hFFFF, 0, 1000);
    pictures = '{102, 103};
    bring_up();
    wait_fields(6);
    report_progress("fifo at 75 MHz");
    check_flags("fifo at 75 MHz");
    panel_underflow();

    // Slow pixel clock between fields
    stop_video();
    close_field(1'b0);
    pmon.suspend();
    vid_period = 40.0;
    fmt_h_total = 152;
    fmt_lines = 40;
    fmt_v_start = 4;
    fmt_active = 32;
    #(1000);
    panel_resume_pending = 1;
    video_on = 1;
    wait_fields(5);
    report_progress("fifo at 25 MHz");
    check_flags("fifo at 25 MHz");
  endtask

  // Run the panel FIFO empty within lines, then see the flag clear and stay clear
  task automatic panel_underflow();
    bit [31:0] flags_set;
    bit [31:0] flags_cleared;
    real normal_period;

    // Add lines below the grid, where a slow clk leaves the statistics alone
    stop_video();
    fmt_lines = 77;
    fmt_active = 36;
    video_on = 1;
    wait_fields(1);

    // Slow clk to a quarter for three lines. This is outside the operating range on purpose:
    // the pixel FIFO drops words and the panel FIFO runs empty, for which the specification
    // defines only the flag, so the panel is not judged until a pixel-path reset realigns it.
    @(field_started);
    #(((fmt_v_start + 32) * fmt_h_total + 30) * vid_period);
    pmon.suspend();
    normal_period = clk_period;
    set_clk_period(4.0 * normal_period);
    $display("fifo: clk slowed to %0.3f ns for three lines below the grid (t=%0t)", clk_period, $realtime);
    #(3 * fmt_h_total * vid_period);
    set_clk_period(normal_period);

    // Flag set, cleared by writing 1 to it alone
    #(200 * clk_period);
    reg_read(REG_FLAGS, flags_set);
    if (!flags_set[FLAG_PANEL_UNDERFLOW])
      fail($sformatf("PANEL_UNDERFLOW not set by an empty panel FIFO (FLAGS %08b)", flags_set[7:0]));
    reg_write(REG_FLAGS, 32'(1) << FLAG_PANEL_UNDERFLOW);
    reg_read(REG_FLAGS, flags_cleared);
    if (flags_cleared[FLAG_PANEL_UNDERFLOW]) fail("PANEL_UNDERFLOW still set after writing 1 to it");
    check_equal("FLAGS other than PANEL_UNDERFLOW after its clear", flags_cleared[6:0], flags_set[6:0]);
    $display("fifo: FLAGS %08b after the slow lines, %08b after the clear (t=%0t)",
             flags_set[7:0], flags_cleared[7:0], $realtime);

    // Lost pixel words may split or join the lines below the grid
    maybe_flags[FLAG_SHORT_LINE] = 1;
    maybe_flags[FLAG_LONG_LINE] = 1;
    check_flags("fifo after the slow lines");
    maybe_flags = 0;

    // Realign the panel, then a normal clock keeps the flag clear
    pixel_reset_pulse(32'h1, 2000);
    wait_fields(2);
    stop_video();
    fmt_lines = 73;
    fmt_active = 32;
    video_on = 1;
    wait_fields(2);
    wait_settled();
    check_flags("fifo after the pixel-path reset");
    report_progress("fifo, panel underflow");
  endtask

  task automatic test_overrun();
    small_format();
    with_settings(0, 16'hFFFF, 0, 1000);
    pictures = '{202};
    bring_up();
    wait_fields(3);
    read_solve_cycles();
    $display("overrun: SOLVE_CYCLES %0d, field %0.0f cycles", solve_cycles_seen, field_cycles());

    // Fields 85 cycles over the least period
    stop_video();
    format_for_cycles(MIN_FIELD_CYCLES + 85);
    $display("overrun: field now %0.0f cycles, %0d lines of %0d", field_cycles(), fmt_lines, fmt_h_total);
    video_on = 1;
    wait_fields(6);
    check_status("overrun, short fields");
    check_flags("overrun, short fields");
    report_progress("overrun, short fields");

    // A VSYNC 5,632 cycles into the field, in the middle of a solve, is early and ignored
    stop_video();
    fmt_h_total = 160;
    fmt_lines = 73;
    fmt_early_vsync = int'(5632 * clk_period / vid_period);
    video_on = 1;
    wait_fields(1);
    #(30 * fmt_h_total * vid_period);
    fmt_early_vsync = -1;
    wait_fields(2);
    check_flags("overrun, early VSYNC");

    // A VSYNC 100 cycles short of the least period is early, and the field runs on to the next
    @(field_started);
    fmt_early_vsync = int'((MIN_FIELD_CYCLES - 100) * clk_period / vid_period);
    $display("overrun: early VSYNC %0.0f cycles after the field's own", fmt_early_vsync * vid_period / clk_period);
    wait_fields(1);
    fmt_early_vsync = -1;
    wait_fields(2);
    check_status("overrun, VSYNC short of the least period");
    check_flags("overrun, VSYNC short of the least period");
    report_progress("overrun, early VSYNC");
  endtask

  task automatic test_startup();
    bit [31:0] value;
    small_format();
    with_settings(0, 16'h3000, 0, 1000);
    coef_style = 2;
    pictures = '{203, 204};
    chip_reset(1000);
    tap_reset_trst();
    read_config();
    write_settings();
    fill_model_tables();
    fill_spread(zone_w_reg, zone_h_reg);
    model.clear_needs();
    prepass();
    load_needed();

    // Host still loading: no solve, LEDs dark
    video_on = 1;
    repeat (4) @(vsync_sent);
    reg_expect("STATUS while held", REG_STATUS, 32'h0, 32'h3FE0);
    reg_expect("SOLVE_CYCLES while held", REG_SOLVE_CYCLES, 32'h0);
    reg_expect("CONTROL while held", REG_CONTROL, 32'h3, 32'h7);
    if (pnl_de !== 1'b0) fail("pnl_de high while the pixel path is held");

    // Pixel path first, solver still held
    release_resets(32'h2);
    wait_fields(5);
    check_status("startup, solver held");
    check_flags("startup, solver held");

    // Solver released in mid-field
    reg_write(REG_CONTROL, 32'h0);
    solver_held = 0;
    wait_fields(9);
    check_status("startup");
    check_flags("startup");
    report_progress("startup");
  endtask

  task automatic test_dim();
    int levels [$] = '{0, 1, 16'h00FF, 16'h0100, 16'h7FFF};
    small_format();
    with_settings(0, 0, 160, 1000);
    spread_style = 0;
    coef_style = 1;
    pictures = '{301, 501, 302};
    prepass_bls = levels;
    bring_up();
    foreach (levels[i]) begin
      @(field_started);
      #((fmt_v_start + fmt_active + 2) * fmt_h_total * vid_period);
      reg_write(REG_DEFAULT_BL, 32'(levels[i]));
      model.default_bl = 16'(levels[i]);
    end
    wait_fields(6);
    check_flags("dim");
    report_progress("dim");
  endtask

  task automatic test_solver();
    small_format();
    with_settings(0, 16'hFFFF, 200, 1000);
    spread_style = 0;
    coef_style = 1;
    pictures = '{211, 212, 213};
    bring_up();
    wait_fields(10);
    read_solve_cycles();
    $display("solver: SOLVE_CYCLES %0d with %0d MAC lanes", solve_cycles_seen, mac_lanes);
    check_status("solver");
    check_flags("solver");
    report_progress("solver");
    one_line_zones();
  endtask

  // Every zone lit, each with colours of its own, and all 24 couplings of every zone nonzero.
  // In the other pictures one zone in 11 or in 24 is lit, and an unlit zone's target and
  // value are 0. A window position that holds another zone's value than its own changes a
  // solution only where both zones are lit and the position's coupling is not 0, which those
  // pictures and the couplings of +test=solver, nonzero only in the zone's row and column,
  // seldom give. Here every window position unclamped the grid holds a lit zone's value, so such
  // a fault changes the solutions unless the clamp at 0 or 65,535 hides it. The test checks
  // that the model's solutions of its pictures have no zone at a clamp.
  task automatic test_dense();
    zone_stats st;
    zone_vec_t t;
    zone_vec_t x;
    bit [23:0] pixels [$];
    int unclamped;
    stop_video();
    small_format();
    with_settings(0, 16'hFFFF, 200, 1000);
    spread_style = 0;
    coef_style = 0;
    pictures = '{601, 602};
    // After another test in the same run the chip's tables hold that test's couplings
    model.forget_tables();
    bring_up();

    // Zone values strictly between the clamps, in every colour of both pictures
    st = new();
    unclamped = 0;
    foreach (pictures[i])
      for (int c = 0; c < 3; c++) begin
        st.clear();
        for (int y = 0; y < 8 * zone_h_reg; y++) begin
          pixels.delete();
          for (int px = 0; px < line_length(y); px++)
            pixels.push_back(picture_pixel(pictures[i], px, y, zone_w_reg, zone_h_reg));
          model.stats_line(st, c, y, zone_w_reg, zone_h_reg, pixels);
        end
        model.targets(st, t);
        model.gauss_seidel(t, x);
        foreach (x[z]) if (x[z] != 0 && x[z] != 16'hFFFF) unclamped++;
      end
    $display("dense: %0d of %0d zone values between the clamps", unclamped, pictures.size() * 3 * ZONES);
    if (unclamped != pictures.size() * 3 * ZONES)
      fail($sformatf("dense: %0d zone values at a clamp", pictures.size() * 3 * ZONES - unclamped));

    wait_fields(12);
    check_status("dense");
    check_flags("dense");
    report_progress("dense");
  endtask

  // ZONE_SIZE with MEAN_MUL to match, written between fields
  task automatic set_zone_size(int zone_w, int zone_h);
    int mul;
    zone_w_reg = zone_w;
    zone_h_reg = zone_h;
    mul = int'((2.0 ** 24) / (zone_w * zone_h) + 0.5);
    if (mul > 65535) mul = 65535;
    model.mean_mul = 16'(mul);
    reg_write(REG_ZONE_SIZE, (32'(zone_h) << 16) | 32'(zone_w));
    reg_write(REG_MEAN_MUL, 32'(mul));
  endtask

  // Zones one line high, at the least width and then below it. Line 1 of a field then starts
  // a zone row, and its column values come from the running line count alone. At ZONE_W = 2
  // the segment ends outrun the stats-RAM frames: the queue fills and drops segments, whose
  // zones keep their old words. The picture is the same in every field and TARGET_MIX is 0,
  // so an old word equals a new one, and the model holds for every zone. The picture lights
  // a zone in row 1 and none in row 0, so line 1 shows which zone row its values came from.
  // Lines and blanking are close to the least that the specification allows, so the solver's
  // statistics reads run on into the first line and meet the stats-RAM frames there.
  task automatic one_line_zones();
    stop_video();
    target_mix_reg = 0;
    model.target_mix = 0;
    reg_write(REG_TARGET_MIX, 32'h0);

    // Mark the table entries of both sizes and of the fields around the change
    prepass();
    pictures = '{211};
    fmt_h_total = 68;
    fmt_h_start = 2;
    fmt_lines = 172;
    fmt_v_start = 1;
    fmt_active = 8;
    zone_w_reg = 2;
    zone_h_reg = 1;
    prepass();
    set_zone_size(4, 1);
    prepass();
    load_needed();
    video_on = 1;

    // Two frames of the picture at ZONE_W = 4 fill every stats region
    do wait_fields(1); while (sched.field_id != 0 || cur_picture != 211);
    wait_fields(6);
    wait_settled();
    check_flags("solver, zones of 4 x 1");
    report_progress("solver, zones of 4 x 1");

    stop_video();
    set_zone_size(2, 1);
    video_on = 1;
    wait_fields(6);
    check_status("solver, zones of 2 x 1");
    check_flags("solver, zones of 2 x 1");
    report_progress("solver, zones of 2 x 1");
  endtask

  task automatic test_format();
    small_format();
    with_settings(0, 16'hFFFF, 0, 1000);
    pictures = '{101, 104};
    bring_up(1'b1);
    wait_fields(3);
    check_flags("format, regular");

    // Long lines and a long field
    stop_video();
    len_line = '{5, 9};
    len_value = '{140, 129};
    fmt_active = 34;
    video_on = 1;
    wait_fields(2);
    stop_video();
    len_line.delete();
    len_value.delete();
    fmt_active = 32;
    video_on = 1;
    wait_fields(2);
    wait_settled();
    check_flags("format, long lines and field");
    report_progress("format, long");

    // Short lines and a short field
    stop_video();
    len_line = '{7};
    len_value = '{100};
    fmt_active = 30;
    video_on = 1;
    wait_fields(1);
    stop_video();
    len_line.delete();
    len_value.delete();
    fmt_active = 32;
    video_on = 1;
    wait_fields(3);
    wait_settled();
    check_flags("format, short lines and field");
    report_progress("format, short");

    // ZONE_W changed in mid-field takes effect at the next VSYNC
    @(field_started);
    #(20 * fmt_h_total * vid_period);
    fmt_len = 128;
    reg_write(REG_ZONE_SIZE, (32'(zone_h_reg) << 16) | 32'd6);
    zone_w_reg = 6;
    wait_fields(4);
    wait_settled();
    expect_flags[FLAG_LONG_LINE] = 1;
    check_flags("format, ZONE_W change");
    report_progress("format, ZONE_W change");
  endtask

  // Table window: write a pattern at an entry and read both halves back
  task automatic table_roundtrip(string name, int base, int entry, bit [63:0] pattern, bit narrow);
    bit [31:0] words [$];
    bit [31:0] back [$];
    words = '{pattern[31:0], pattern[63:32]};
    if (narrow) void'(words.pop_back());
    spi_write(16'(base + 2 * entry), words);
    spi_read(16'(base + 2 * entry), 2, back);
    if (back[0] != pattern[31:0] || back[1] != (narrow ? 32'h0 : pattern[63:32]))
      fail($sformatf("%s entry %0d read %08h_%08h, wrote %016h", name, entry, back[1], back[0], pattern));
  endtask

  task automatic test_spi();
    bit [31:0] words [$];
    bit [31:0] value;
    bit [31:0] back [$];
    bit [47:0] dg;
    small_format();
    with_settings(0, 16'hFFFF, 0, 1000);
    pictures = '{101};
    chip_reset(1000);
    tap_reset_trst();
    #(1000);

    // Reset values, with one burst read across the map
    spi_read(REG_ID, 16, words);
    check_equal("ID", words[0], CHIP_ID);
    check_equal("CONFIG.MAC_LANES in 2..8", (words[1][3:0] >= 2 && words[1][3:0] <= 8), 1);
    check_equal("CONTROL", words[2] & 32'h7, 32'h3);
    check_equal("STATUS valid bits", words[3] & 32'h3FF0, 0);
    check_equal("FLAGS", words[4] & 32'hFF, 0);
    check_equal("ZONE_SIZE", words[5] & 32'h007F007F, (60 << 16) | 40);
    check_equal("MEAN_MUL", words[6] & 32'hFFFF, 6991);
    check_equal("TARGET_MIX", words[7] & 32'hFF, 0);
    check_equal("DEFAULT_BL", words[8] & 32'hFFFF, 16'hFFFF);
    check_equal("LATCH_LINE", words[9] & 32'h3FF, 0);
    check_equal("VSYNC_TIMEOUT", words[10] & 32'hFFFF, 1000);
    check_equal("SOLVE_CYCLES", words[11] & 32'hFFFF, 0);
    for (int i = 12; i < 16; i++) check_equal($sformatf("undefined register %0h", i), words[i], 0);
    reg_expect("undefined register 0FFF", 16'h0FFF, 32'h0);

    // Read-write registers
    words = '{32'h0015_0023, 32'h0000_1234, 32'h0000_00A5, 32'h0000_BEEF, 32'h0000_0155, 32'h0000_4321};
    spi_write(REG_ZONE_SIZE, words);
    spi_read(REG_ZONE_SIZE, 6, back);
    check_equal("ZONE_SIZE written", back[0] & 32'h007F007F, 32'h0015_0023);
    check_equal("MEAN_MUL written", back[1] & 32'hFFFF, 32'h1234);
    check_equal("TARGET_MIX written", back[2] & 32'hFF, 32'hA5);
    check_equal("DEFAULT_BL written", back[3] & 32'hFFFF, 32'hBEEF);
    check_equal("LATCH_LINE written", back[4] & 32'h3FF, 32'h155);
    check_equal("VSYNC_TIMEOUT written", back[5] & 32'hFFFF, 32'h4321);

    // Read-only and undefined addresses ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_SOLVE_CYCLES, 32'hFFFF);
    reg_write(16'h000C, 32'hFFFF_FFFF);
    reg_write(16'h0FFF, 32'hFFFF_FFFF);
    reg_expect("ID after a write", REG_ID, CHIP_ID);
    reg_expect("SOLVE_CYCLES after a write", REG_SOLVE_CYCLES, 32'h0, 32'hFFFF);
    reg_expect("undefined 000C after a write", 16'h000C, 32'h0);
    reg_expect("undefined 0FFF after a write", 16'h0FFF, 32'h0);
    reg_write(REG_CONTROL, 32'h7);
    reg_expect("CONTROL with FIELD_RESYNC written", REG_CONTROL, 32'h3, 32'h7);

    // Unknown command: the rest of the frame is ignored
    spi_lock();
    spi_header(8'h05, REG_TARGET_MIX);
    for (int i = 31; i >= 0; i--) begin
      bit unused;
      spi_clock(i[0], unused);
    end
    spi_end();
    spi_unlock();
    reg_expect("TARGET_MIX after an unknown command", REG_TARGET_MIX, 32'hA5, 32'hFF);

    // Every table window, first and last entries
    table_roundtrip("degamma", BASE_DEGAMMA, 1, 64'h0000_1357_9BDF_2468, 0);
    table_roundtrip("degamma", BASE_DEGAMMA, 254, 64'h0000_FEDC_BA98_7654, 0);
    table_roundtrip("coef", BASE_COEF, 0, 64'h0123_4567_89AB_CDEF, 0);
    table_roundtrip("coef", BASE_COEF, 511, 64'hFEDC_BA98_7654_3210, 0);
    table_roundtrip("coef", BASE_COEF, 512, 64'hA5A5_5A5A_0F0F_F0F0, 0);
    table_roundtrip("coef", BASE_COEF, 1023, 64'h1111_2222_3333_4444, 0);
    table_roundtrip("spread", BASE_SPREAD, 0, 64'h0ABC_DEF0_1234_5678, 0);
    table_roundtrip("spread", BASE_SPREAD, 511, 64'h0555_AAAA_5555_AAAA, 0);
    table_roundtrip("recip", BASE_RECIP, 0, 64'h0000_0000_DEAD_BEEF, 1);
    table_roundtrip("recip", BASE_RECIP, 511, 64'h0000_0000_1234_8765, 1);
    table_roundtrip("panel", BASE_PANEL, 0, 64'h7777_8888_9999_AAAA, 0);
    table_roundtrip("panel", BASE_PANEL, 511, 64'hCAFE_F00D_BEEF_0001, 0);
    spi_read(16'(BASE_COEF + 2 * 511), 4, back);
    check_equal("coef burst read 511 low", back[0], 32'h7654_3210);
    check_equal("coef burst read 512 high", back[3], 32'hA5A5_5A5A);

    // Wide-table staging: low and high halves in separate frames
    reg_write(16'(BASE_PANEL + 2 * 300), 32'h1357_2468);
    reg_write(16'(BASE_PANEL + 2 * 300 + 1), 32'h9BDF_ACE0);
    spi_read(16'(BASE_PANEL + 2 * 300), 2, back);
    check_equal("panel staged word", {back[1], back[0]}, 64'h9BDF_ACE0_1357_2468);
    // An incomplete final word is dropped
    spi_lock();
    spi_header(8'h02, REG_TARGET_MIX);
    for (int i = 31; i >= 12; i--) begin
      bit unused;
      spi_clock(1'b1, unused);
    end
    spi_end();
    spi_unlock();
    reg_expect("TARGET_MIX after an incomplete word", REG_TARGET_MIX, 32'hA5, 32'hFF);
    $display("spi: registers and windows done (t=%0t)", $realtime);

    // Collisions with video and with a solve
    model.forget_tables();
    bring_up();
    wait_fields(4);
    report_progress("spi, video running");
    @(field_started);
    #(6 * fmt_h_total * vid_period + 200);
    for (int i = 0; i < 6; i++) begin
      dg = model.degamma[128];
      reg_write(16'(BASE_DEGAMMA + 2 * 128), dg[31:0]);
      reg_write(16'(BASE_DEGAMMA + 2 * 128 + 1), 32'(dg[47:32]));
      table_roundtrip("degamma during video", BASE_DEGAMMA, 40 + i, 64'h0000_4444_5555_6666 + i, 0);
      table_roundtrip("spread during video", BASE_SPREAD, 300 + i, 64'h0123_0456_0789_0ABC + i, 0);
      table_roundtrip("panel during video", BASE_PANEL, 400 + i, 64'h2222_3333_4444_5555 + i, 0);
      spi_read(16'(BASE_DEGAMMA + 2 * PALETTE[5]), 2, back);
      check_equal("degamma read during video", {back[1], back[0]}, 64'(model.degamma[PALETTE[5]]));
    end
    for (int i = 0; i < 512; i++)
      if (!model.recip_need[i]) begin
        table_roundtrip("recip during video", BASE_RECIP, i, 64'h0000_0000_7654_0123, 1);
        break;
      end
    // Coefficients of an unlit zone while the solver runs
    @(field_started);
    #(1500 * clk_period);
    for (int z = 127; z >= 0; z--)
      if (!model.coef_need[7 * z]) begin
        for (int k = 0; k < 7; k++)
          table_roundtrip("coef during a solve", BASE_COEF, 7 * z + k, 64'hF0E1_D2C3_B4A5_9687 + k, 0);
        break;
      end
    wait_fields(4);
    check_flags("spi");
    report_progress("spi, collisions");
  endtask

  // Least MBIST run from Update-DR, in clk cycles (specification, Test)
  localparam int MBIST_RUN_CYCLES = 5136;

  task automatic test_mbist();
    bit [3:0] captured;
    bit [63:0] out;
    bit [31:0] value;
    bit [31:0] back [$];
    bit [31:0] words [$];
    realtime t_start;
    realtime t_run_end;
    realtime t_read;
    realtime read_length;
    bit palette_later;
    bit id_later;
    int polls;
    small_format();
    with_settings(0, 16'hFFFF, 0, 1000);
    pictures = '{101};
    bring_up();
    wait_fields(5);
    report_progress("mbist, before the run");

    // Start in mid-field, after the transfer and the solve
    @(field_started);
    wait_settled();
    tap_idle(2);
    tap_ir(4'b1000, captured);
    check_equal("Capture-IR", captured, 4'b0001);
    pmon.suspend();
    close_field(1'b0);
    pix_held = 1;
    solver_held = 1;
    tap_dr(2, 64'h1, out);
    t_start = $realtime - TCK_UPDATE_NS;
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    sched.reset_all();
    led_checks_pending++;
    fork
      blank_check("blank transfer at MBIST start", t_start, t_start + MBIST_START_CYCLES * clk_period,
                  lmon.link_epoch);
    join_none

    // During the run: status, table access blocked, panel quiet
    t_run_end = t_start + MBIST_RUN_CYCLES * clk_period;
    #(3000);
    t_read = $realtime;
    reg_read(REG_STATUS, value);
    read_length = $realtime - t_read;
    if (!value[4]) fail("STATUS.MBIST_ACTIVE low during the run");
    check_equal("STATUS valid bits during MBIST", value[13:5], 0);
    words = '{32'hFFFF_FFFF, 32'hFFFF};
    spi_write(16'(BASE_DEGAMMA + 2 * 200), words);
    spi_read(16'(BASE_DEGAMMA + 2 * 200), 2, back);
    check_equal("table read during MBIST", {back[1], back[0]}, 0);

    // Leave the last two reads to a third run if this one ends before them
    // Five SPI transfers outlast the run at clocks above about 125 MHz.
    palette_later = $realtime + read_length > t_run_end;
    if (!palette_later) begin
      spi_read(16'(BASE_DEGAMMA + 2 * PALETTE[4]), 1, back);
      check_equal("table read during MBIST", back[0], 0);
    end
    id_later = palette_later || $realtime + read_length > t_run_end;
    if (!id_later) reg_expect("ID during MBIST", REG_ID, CHIP_ID);
    if ($realtime > t_run_end)
      fail($sformatf("accesses during MBIST ended %0.1f ns after the run", $realtime - t_run_end));
    if (pnl_de !== 1'b0) fail("pnl_de high during MBIST");

    // Poll the status until done
    tap_ir(4'b1001, captured);
    polls = 0;
    do begin
      #(5000);
      tap_dr(27, 64'h0, out);
      polls++;
      if (pnl_de !== 1'b0) fail("pnl_de high during MBIST");
    end while (!out[0] && polls < 100);
    $display("mbist: status %07h after %0d polls (t=%0t)", out[26:0], polls, $realtime);
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    if (!out[0]) fail("MBIST never set DONE");

    // The end of the run raises PIX_RESET, which sends a blank transfer after the start's
    led_checks_pending++;
    fork
      blank_check("blank transfer at the end of MBIST", t_start + (MBIST_START_CYCLES + 512 * 8 + 16) * clk_period,
                  $realtime + MBIST_START_CYCLES * clk_period, lmon.link_epoch);
    join_none
    if (out[1]) fail("MBIST RUNNING with DONE");
    if (out[26] || out[12:2] != 0) fail($sformatf("MBIST fails %03h, first at macro %0d address %0d",
                                                  out[12:2], out[25:22], out[21:13]));
    reg_expect("CONTROL after MBIST", REG_CONTROL, 32'h3, 32'h3);
    reg_read(REG_STATUS, value);
    if (value[4]) fail("STATUS.MBIST_ACTIVE after DONE");
    spi_read(16'(BASE_DEGAMMA + 2 * 200), 2, back);
    if ({back[1], back[0]} == 64'h0000_FFFF_FFFF_FFFF) fail("a table write landed during MBIST");
    table_roundtrip("degamma after MBIST", BASE_DEGAMMA, 200, 64'h0000_0102_0304_0506, 0);

    // A second run, stopped by TRST in mid-March
    tap_ir(4'b1000, captured);
    tap_dr(2, 64'h1, out);
    t_start = $realtime - TCK_UPDATE_NS;
    led_checks_pending++;
    fork
      blank_check("blank transfer at the second MBIST start", t_start,
                  t_start + MBIST_START_CYCLES * clk_period, lmon.link_epoch);
    join_none
    #(1440 * clk_period);
    tap_reset_trst();
    tap_idle(1);
    #(2400 * clk_period);
    tap_ir(4'b1001, captured);
    tap_dr(27, 64'h0, out);
    $display("mbist: status %07h after TRST in mid-run (t=%0t)", out[26:0], $realtime);
    if (!out[0] || out[1]) fail("MBIST not stopped with DONE after TRST");
    if (out[26]) fail("MBIST reports a fail after a stop");
    reg_expect("CONTROL after the stopped run", REG_CONTROL, 32'h3, 32'h3);

    // A third run for the reads that the first one ended too soon for
    if (id_later) begin
      if (palette_later) $display("mbist: table read and ID read moved to a third run, since the first one ends before them");
      else $display("mbist: ID read moved to a third run, since the first one ends before them");
      tap_ir(4'b1000, captured);
      tap_dr(2, 64'h1, out);
      t_start = $realtime - TCK_UPDATE_NS;
      t_run_end = t_start + MBIST_RUN_CYCLES * clk_period;
      led_checks_pending++;
      fork
        blank_check("blank transfer at the third MBIST start", t_start,
                    t_start + MBIST_START_CYCLES * clk_period, lmon.link_epoch);
      join_none
      #(3000);
      if (palette_later) begin
        spi_read(16'(BASE_DEGAMMA + 2 * PALETTE[4]), 1, back);
        check_equal("table read during MBIST", back[0], 0);
      end
      reg_expect("ID during MBIST", REG_ID, CHIP_ID);
      if ($realtime > t_run_end)
        fail($sformatf("accesses during the third MBIST run ended %0.1f ns after it", $realtime - t_run_end));
      if (pnl_de !== 1'b0) fail("pnl_de high during MBIST");
      tap_ir(4'b1001, captured);
      polls = 0;
      do begin
        #(5000);
        tap_dr(27, 64'h0, out);
        polls++;
        if (pnl_de !== 1'b0) fail("pnl_de high during MBIST");
      end while (!out[0] && polls < 100);
      $display("mbist: status %07h after %0d polls of the third run (t=%0t)", out[26:0], polls, $realtime);
      if (!out[0]) fail("MBIST never set DONE in the third run");
      if (out[26] || out[12:2] != 0) fail($sformatf("MBIST fails %03h in the third run", out[12:2]));
      reg_expect("CONTROL after the third run", REG_CONTROL, 32'h3, 32'h3);
    end
  endtask

  task automatic test_jtag();
    bit [3:0] captured;
    bit [63:0] out;
    bit seen;
    bit [7:0] patterns [2] = '{8'hA5, 8'h3C};
    bit [3:0] unknown_codes [4] = '{4'b0000, 4'b0101, 4'b0111, 4'b1100};
    int cycles;
    int count;
    chip_reset(1000);

    // TDO released while TRST is low, with TCK running
    jtag_trst_n = 0;
    for (int i = 0; i < 3; i++) tck_cycle(i[0], 1'b0, seen);
    tdo_report("with jtag_trst_n low");

    // IDCODE in the first TCK after TRST rises
    jtag_trst_n = 0;
    #60;
    jtag_trst_n = 1;
    tap_idle(1);
    tap_dr(32, 64'h0, out);
    check_equal("IDCODE after TRST", out[31:0], IDCODE);
    tdo_report("after the IDCODE read");

    // Capture-IR, BYPASS and unknown codes
    tap_ir(4'b1111, captured);
    check_equal("Capture-IR", captured, 4'b0001);
    tap_dr(9, 64'h1AB, out);
    check_equal("BYPASS delay", out[8:0], 9'h1AB << 1 & 9'h1FE);
    for (int i = 0; i < 4; i++) begin
      tap_ir(unknown_codes[i], captured);
      tap_dr(9, 64'h155, out);
      check_equal($sformatf("IR %04b as BYPASS", unknown_codes[i]), out[8:0], 9'h155 << 1 & 9'h1FE);
    end

    // rst_n leaves the TAP alone
    tap_ir(4'b1111, captured);
    rst_n = 0;
    #1000;
    rst_n = 1;
    #1000;
    tap_dr(9, 64'h0F3, out);
    check_equal("BYPASS after rst_n", out[8:0], 9'h0F3 << 1 & 9'h1FE);

    // Five TMS high reach Test-Logic-Reset and IDCODE
    for (int i = 0; i < 5; i++) tck_cycle(1'b1, 1'b0, seen);
    tap_idle(1);
    tap_dr(32, 64'h0, out);
    check_equal("IDCODE after TMS reset", out[31:0], IDCODE);
    tdo_report("after the TMS reset");

    // Pause-IR and Pause-DR in mid-shift, then the rest of the register
    tap_shift_paused(1'b1, 4, 2, 3, 64'hF, out);
    check_equal("Capture-IR with Pause-IR", out[3:0], 4'b0001);
    tap_shift_paused(1'b0, 9, 3, 4, 64'h0B5, out);
    check_equal("BYPASS delay with Pause-DR", out[8:0], 9'h0B5 << 1 & 9'h1FE);
    tap_shift_paused(1'b1, 4, 3, 2, 64'h1, out);
    check_equal("Capture-IR with Pause-IR", out[3:0], 4'b0001);
    tap_shift_paused(1'b0, 32, 13, 5, 64'h0, out);
    check_equal("IDCODE with Pause-DR", out[31:0], IDCODE);
    tdo_report("after shifts through Pause-IR and Pause-DR");

    // TRST in mid-Shift-DR releases TDO at once
    tap_walk({"100", tms_run(5, 0)}, 64'h0, out, count);
    if (tap_state != TAP_SHIFT_DR || !tdo_on) tdo_fail("TDO not driven in Shift-DR before TRST");
    tap_reset_trst();
    tap_idle(1);
    tap_dr(32, 64'h0, out);
    check_equal("IDCODE after TRST in Shift-DR", out[31:0], IDCODE);
    tdo_report("after TRST in Shift-DR");

    // MBIST status idle
    tap_ir(4'b1001, captured);
    tap_dr(27, 64'h0, out);
    if (out[1]) fail("MBIST RUNNING without a start");

    // SCAN without test_mode changes nothing at the pins
    tap_ir(4'b1010, captured);
    vid_data[7:0] = 8'hA5;
    #(2000);
    if (pnl_data === 8'hA5) fail("scan path visible with test_mode low");

    // Scan entry, rst_n in test mode keeps scan_mode (the chains move on every clock)
    lmon.phase_check = 0;
    lmon.hold_link("scan mode, where every flop shifts");
    test_mode = 1;
    tap_ir(4'b1010, captured);
    for (int pass = 0; pass < 2; pass++) begin
      foreach (patterns[p]) begin
        vid_data[7:0] = patterns[p];
        vid_de = 1;
        cycles = 0;
        while (pnl_data !== patterns[p] && cycles < 6000) begin
          spi_sclk = 1;
          #20;
          spi_sclk = 0;
          #20;
          cycles++;
        end
        if (pnl_data !== patterns[p])
          fail($sformatf("scan pass %0d: pattern %02h not at pnl_data after %0d shifts", pass, patterns[p], cycles));
      end
      vid_de = 0;
      if (pass == 0) begin
        rst_n = 0;
        #1000;
        rst_n = 1;
        #200;
      end
    end

    // Leaving test mode: rst_n clears scan_mode, and the link is judged again from its release
    test_mode = 0;
    rst_n = 0;
    lmon.release_link();
    #1000;
    rst_n = 1;
    #500;
    lmon.phase_check = 1;
    test_mode = 1;
    vid_data[7:0] = 8'h5A;
    #(3000);
    if (pnl_data === 8'h5A) fail("scan_mode survived rst_n with test_mode low");
    test_mode = 0;
    vid_data = 0;
    chip_reset(1000);
    tap_reset_trst();
    tap_idle(1);
    tap_dr(32, 64'h0, out);
    check_equal("IDCODE at the end", out[31:0], IDCODE);

    // Every state that the TDO rule names must have been judged
    tdo_report("at the end");
    foreach (tdo_released[s])
      if (s inside {TAP_RESET, TAP_IDLE, TAP_PAUSE_IR, TAP_PAUSE_DR} && tdo_released[s] == 0)
        fail($sformatf("TDO never judged released in %s", TAP_NAMES[s]));
    if (tdo_released_in_trst == 0) fail("TDO never judged released with jtag_trst_n low");
    if (tdo_driven[TAP_SHIFT_IR] == 0 || tdo_driven[TAP_SHIFT_DR] == 0)
      fail("TDO never judged driven in Shift-IR and Shift-DR");
  endtask

  // Pixel-path reset through CONTROL in mid-field, after the solve
  task automatic pixel_reset_pulse(bit [31:0] control, real hold_ns);
    realtime t_edge;
    @(field_started);
    wait_settled();
    pmon.suspend();
    close_field(1'b0);
    pix_held = 1;
    if (control[1]) solver_held = 1;
    t_edge = $realtime + 5700;
    spi_write_at(REG_CONTROL, control, t_edge);
    led_checks_pending++;
    fork
      blank_check("blank transfer after PIX_RESET rose", t_edge, t_edge + PIX_BLANK_START_CYCLES * clk_period,
                  lmon.link_epoch);
    join_none
    sched.reset_pixel_path();
    if (control[1]) sched.reset_solver($realtime);

    // Hold the reset until the blank transfer is latched, because a field after the release
    // would drop it. Then release it just after a VSYNC, which a release while VSYNC is high
    // would take as a field start.
    #(hold_ns);
    delay_until(t_edge + (PIX_BLANK_START_CYCLES + 512 * 8 + 16) * clk_period);
    @(vsync_sent);
    wait (vid_vsync == 0);
    #(2000);
    reg_write(REG_CONTROL, 32'h0);
    // First access after the release: a pixel table read
    reg_expect("degamma read after the pixel-path reset", 16'(BASE_DEGAMMA + 2 * PALETTE[6]),
               model.degamma[PALETTE[6]][31:0]);
    pix_held = 0;
    solver_held = 0;
    panel_resume_pending = 1;
  endtask

  // ------------------------------------------------------------------
  // Reset sweeps

  localparam real RST_N_LEAST_NS = 1000.0;
  localparam real CS_N_LEAST_NS = 100.0;

  // Cycles from the last rising SCLK edge of a register write to the register, and to the
  // pixel-path reset that CONTROL.PIX_RESET gives one flop later
  localparam int REG_WRITE_CYCLES = 4;
  localparam int PIX_RESET_CYCLES = REG_WRITE_CYCLES + 1;

  // Cycles from the falling TCK edge in Update-DR with START to the end of a run that STOP_REQ
  // ends after March element 0, where a CONTROL write in the same cycle loses and one a cycle
  // later stands
  localparam int MBIST_STOPPED_CYCLES = 532;

  // Sweep fields: VSYNC on lines 0 and 1, checked lines from line 2, and the swept line
  localparam int SWEEP_LINE = 6;

  // PIX_RESET from this many cycles after a VSYNC leaves that field's LED transfer started
  localparam int LED_SURE_CYCLES = 40;

  int sweep_points = 0;
  realtime sweep_led_from = -1;
  bit sweep_led_needed = 0;

  task automatic delay_until(realtime t);
    if ($realtime < t) #(t - $realtime);
  endtask

  // Wait for the falling clk edge in the k-th clk cycle after t_ref (k = 1 is the first)
  task automatic at_cycle(realtime t_ref, int k);
    delay_until(t_ref + (k - 1) * clk_period);
    @(negedge clk);
  endtask

  // Write one register so that the last rising SCLK edge of the frame comes at t_edge
  task automatic spi_write_at(bit [15:0] addr, bit [31:0] value, realtime t_edge);
    if ($realtime > t_edge - 5600) fail($sformatf("bench: SPI write due at t=%0t started late", t_edge));
    delay_until(t_edge - 5600);
    if (spi_busy) fail($sformatf("bench: SPI busy at the write due at t=%0t", t_edge));
    reg_write(addr, value);
  endtask

  // A zero transfer that starts between t_lo and t_hi, or not unless needed, judged up to t_cut
  task automatic zero_transfer_later(string tag, realtime t_lo, realtime t_hi, realtime t_cut, int least,
                                     bit needed);
    fork
      begin
        lmon.wait_until(t_cut + 16 * clk_period);
        if (lmon.zero_prefix(tag, t_lo, t_hi, t_cut, least) < 0 && needed)
          fail($sformatf("%s: no rising led_clk between t=%0t and t=%0t", tag, t_lo, t_hi));
      end
    join_none
  endtask

  // Judge the zero transfer of the present sweep field up to t_cut, which must run on until then
  task automatic close_sweep_led(realtime t_cut, string why, int least = -1);
    if (sweep_led_from < 0) return;
    if (least < 0) begin
      least = sweep_led_needed ? int'((t_cut - sweep_led_from) / clk_period - FIELD_START_CYCLES) / 8 - 1 : 0;
      if (least > 511) least = 511;
    end
    zero_transfer_later($sformatf("LED transfer of the sweep field at t=%0t, %s", sweep_led_from, why),
                        sweep_led_from, sweep_led_from + FIELD_START_CYCLES * clk_period, t_cut, least,
                        sweep_led_needed);
    sweep_led_from = -1;
  endtask

  // A rise of PIX_RESET, written up to t_edge, drops the zero transfer in flight for a blank one
  task automatic sweep_pix_blank(realtime t_edge);
    close_sweep_led(t_edge, "cut by the blank transfer of PIX_RESET");
    lmon.restart_link("PIX_RESET");
    sweep_led_from = t_edge;
    sweep_led_needed = 1;
  endtask

  // Set both reset bits from 0, with the blank transfer judged as a sweep field's
  task automatic sweep_pix_reset();
    realtime t_edge;
    t_edge = $realtime + 5700;
    fork
      spi_write_at(REG_CONTROL, 32'h3, t_edge);
      begin
        delay_until(t_edge);
        sweep_pix_blank(t_edge);
      end
    join
  endtask

  // Status of a sweep field, and the flags too unless they wait for the end of the sweep, read
  // once the field has started
  task automatic sweep_status(string tag, bit with_flags);
    bit [31:0] words [$];
    spi_read(REG_STATUS, with_flags ? 2 : 1, words);
    judge_status(tag, words[0]);
    if (words[0][4:3] != 0) fail($sformatf("%s: STATUS.MBIST_ACTIVE or SOLVER_BUSY set (%08h)", tag, words[0]));
    if (with_flags) judge_flags(tag, words[1]);
  endtask

  // Release the pixel path with the solver held, after either reset. MEAN_MUL keeps its reset
  // value, which only the held solver would use.
  task automatic sweep_release();
    if (zone_w_reg != want_zone_w || zone_h_reg != want_zone_h) begin
      zone_w_reg = want_zone_w;
      zone_h_reg = want_zone_h;
      reg_write(REG_ZONE_SIZE, (32'(zone_h_reg) << 16) | 32'(zone_w_reg));
    end
    reg_write(REG_CONTROL, 32'h2);
    pix_held = 0;
    sched.reset_pixel_path();
    panel_resume_pending = 1;
  endtask

  // Pixel-path reset and release between the sweeps
  task automatic pixel_reset_now();
    #(40 * vid_period);
    pmon.suspend();
    sweep_pix_reset();
    pix_held = 1;
    cur_ctx = null;
    sched.reset_pixel_path();
    sweep_release();
  endtask

  // ---- SPI

  // One frame bit for the sweeps, which stop clocking once spi_cs_n has risen
  task automatic sweep_bit(bit mosi, ref bit stop, output bit miso);
    miso = 0;
    if (stop) return;
    spi_mosi = mosi;
    #50;
    if (stop) return;
    miso = spi_miso;
    spi_sclk = 1;
    #50;
    spi_sclk = 0;
  endtask

  // Read TARGET_MIX, which holds 5Ah, and meet the request, which leaves on rising SCLK edge 24,
  // with a reset in the k-th clk cycle after that edge: 0 rst_n, 1 spi_cs_n, 2 both
  task automatic spi_read_sweep(int what, int k);
    bit [23:0] header;
    bit [31:0] word;
    bit [31:0] words [$];
    bit stop;
    bit miso;
    realtime t0;
    string tag;
    tag = $sformatf("%s in cycle %0d of a read request", what == 0 ? "rst_n" : what == 1 ? "spi_cs_n" : "rst_n with spi_cs_n", k);
    header = {8'h03, 16'(REG_TARGET_MIX)};
    spi_lock();
    stop = 0;
    word = 0;
    spi_cs_n = 0;
    t0 = $realtime;
    #50;
    fork
      for (int i = 0; i < 64; i++) begin
        sweep_bit(i < 24 ? header[23 - i] : 1'b0, stop, miso);
        if (i >= 32) word[63 - i] = miso;
      end
      begin
        at_cycle(t0 + 2400, k);
        if (what != 0) begin
          stop = 1;
          spi_sclk = 0;
          spi_cs_n = 1;
        end
        if (what != 1) rst_n_pulse(RST_N_LEAST_NS);
      end
    join
    spi_mosi = 0;

    // First access after the reset
    if (what == 1) begin
      #(CS_N_LEAST_NS);
      spi_unlock();
      reg_expect({tag, ": TARGET_MIX read next"}, REG_TARGET_MIX, 32'h5A);
    end else begin
      check_equal({tag, ": read data after rst_n fell"}, word, 0);
      #50;
      spi_cs_n = 1;
      #(CS_N_LEAST_NS);
      delay_until(t_rst_n_rose + RST_N_LEAST_NS);
      spi_unlock();
      spi_read(REG_MEAN_MUL, 2, words);
      check_equal({tag, ": MEAN_MUL after rst_n"}, words[0], 6991);
      check_equal({tag, ": TARGET_MIX after rst_n"}, words[1], 0);
      reg_write(REG_TARGET_MIX, 32'h5A);
    end
    sweep_points++;
  endtask

  // Write TARGET_MIX and raise spi_cs_n in the k-th clk cycle after rising SCLK edge 56, the last
  // edge of the word. The word stands if that edge came first.
  task automatic spi_write_sweep(int k, bit [7:0] value, inout bit [7:0] held);
    bit [55:0] frame;
    bit stop;
    bit miso;
    bit landed;
    realtime t0;
    realtime t_edge;
    frame = {8'h02, 16'(REG_TARGET_MIX), 24'h0, value};
    spi_lock();
    stop = 0;
    spi_cs_n = 0;
    t0 = $realtime;
    t_edge = t0 + 5600;
    #50;
    fork
      for (int i = 0; i < 56; i++) sweep_bit(frame[55 - i], stop, miso);
      begin
        at_cycle(t_edge, k);
        if ($realtime > t_edge - 1 && $realtime < t_edge + 1) #2;
        landed = $realtime > t_edge;
        stop = 1;
        spi_sclk = 0;
        spi_cs_n = 1;
      end
    join
    spi_mosi = 0;
    #(CS_N_LEAST_NS);
    spi_unlock();
    if (landed) held = value;
    reg_expect($sformatf("TARGET_MIX after spi_cs_n in cycle %0d after the last edge of its write", k),
               REG_TARGET_MIX, 32'(held));
    sweep_points++;
  endtask

  // Write degamma entry 200 and meet the request, which leaves on rising SCLK edge 88, with rst_n
  // in the k-th clk cycle after it. The table keeps its contents through rst_n, so the entry shows
  // whether the write landed.
  task automatic table_write_sweep(int k, bit [47:0] value, inout bit [47:0] held, output bit landed);
    bit [87:0] frame;
    bit [47:0] seen;
    bit stop;
    bit miso;
    realtime t0;
    bit [31:0] back [$];
    frame = {8'h02, 16'(BASE_DEGAMMA + 400), value[31:0], 16'h0, value[47:32]};
    spi_lock();
    stop = 0;
    spi_cs_n = 0;
    t0 = $realtime;
    #50;
    fork
      for (int i = 0; i < 88; i++) sweep_bit(frame[87 - i], stop, miso);
      begin
        at_cycle(t0 + 8800, k);
        rst_n_pulse(RST_N_LEAST_NS);
      end
    join
    spi_mosi = 0;
    #50;
    spi_cs_n = 1;
    #(CS_N_LEAST_NS);
    delay_until(t_rst_n_rose + RST_N_LEAST_NS);
    spi_unlock();
    spi_read(16'(BASE_DEGAMMA + 400), 2, back);
    seen = {back[1][15:0], back[0]};
    landed = seen == value;
    if (!landed && seen != held)
      fail($sformatf("degamma 200 after rst_n in cycle %0d of its write reads %012h, neither %012h nor %012h",
                     k, seen, value, held));
    if (back[1][31:16] != 0) fail("degamma 200 reads bits above 47");
    held = seen;
    sweep_points++;
  endtask

  task automatic spi_sweeps();
    bit [7:0] held;
    bit [47:0] entry;
    bit [31:0] back [$];
    bit landed;
    int first_landed;
    int count;
    reg_write(REG_TARGET_MIX, 32'h5A);
    count = sweep_points;
    for (int what = 0; what < 3; what++)
      for (int k = -2; k <= 26; k++) spi_read_sweep(what, k);
    held = 8'h5A;
    for (int k = -3; k <= 12; k++) spi_write_sweep(k, 8'(8'h60 + k), held);
    $display("resets: %0d sweep points on a register read and a register write (t=%0t)", sweep_points - count,
             $realtime);

    // A table write lands for rst_n in every cycle from some cycle after its request on, and in none before
    spi_read(16'(BASE_DEGAMMA + 400), 2, back);
    entry = {back[1][15:0], back[0]};
    first_landed = 1000;
    for (int k = -2; k <= 14; k++) begin
      table_write_sweep(k, {16'(k), 32'hD1E0_0000 | 32'(k & 16'hFFFF)}, entry, landed);
      if (landed && first_landed > k) first_landed = k;
      if (!landed && first_landed < k)
        fail($sformatf("table write lost to rst_n in cycle %0d after its request, landed in cycle %0d", k, first_landed));
    end
    if (first_landed > 14) fail("no table write landed with rst_n 14 cycles after its request");
    $display("resets: table writes land with rst_n from cycle %0d after the request on (t=%0t)", first_landed, $realtime);
    model.degamma_set[200] = 0;
  endtask

  // ---- Pixel and panel FIFOs

  // A sweep field: VSYNC, the status read, checked lines, and unless what < 0 the swept line,
  // whose first pixel meets a reset in the k-th clk cycle after it is driven, rst_n (what 0) or
  // PIX_RESET (what 1)
  task automatic pixel_sweep_field(int what, int k);
    realtime t_line0;
    realtime t_pixel;
    string tag;
    tag = what < 0 ? "sweep field" : $sformatf("field before %s in cycle %0d of line %0d", what == 0 ? "rst_n" : "PIX_RESET",
                                             k, SWEEP_LINE);
    @(negedge vid_clk);
    t_line0 = $realtime + vid_period;
    t_pixel = t_line0 + (SWEEP_LINE * fmt_h_total + fmt_h_start) * vid_period;
    close_sweep_led(t_line0, "cut by the next field");
    fork
      for (int line = 0; line < SWEEP_LINE + (what >= 0); line++) send_line(line);
      begin
        delay_until(t_line0);
        lmon.restart_link("the next field");
      end
      begin
        delay_until(t_line0 + fmt_h_total / 4 * vid_period);
        if (t_field_start < t_line0 - 1) fail($sformatf("%s: VSYNC at t=%0t not accepted", tag, t_line0));
        sweep_led_from = t_line0;
        sweep_led_needed = 1;
        sweep_status(tag, what != 1);
      end
      if (what == 0) begin
        at_cycle(t_pixel, k);
        cur_ctx = null;
        rst_n_pulse(RST_N_LEAST_NS);
      end
      if (what == 1) spi_write_at(REG_CONTROL, 32'h3, t_pixel + (k - PIX_RESET_CYCLES) * clk_period);
      if (what == 1) begin
        delay_until(t_pixel + (k - PIX_RESET_CYCLES) * clk_period);
        sweep_pix_blank(t_pixel + (k - PIX_RESET_CYCLES) * clk_period);
      end
      if (what == 1) begin
        delay_until(t_pixel - 4 * clk_period);
        pmon.suspend();
        delay_until(t_pixel + (k - 0.5) * clk_period);
        pix_held = 1;
        cur_ctx = null;
        sched.reset_pixel_path();
      end
    join
    if (what == 0) begin
      delay_until(t_rst_n_rose + RST_N_LEAST_NS);
      sweep_release();
    end else if (what == 1) begin
      sweep_release();
    end
    if (what >= 0) sweep_points++;
  endtask

  // ---- LED link

  // PIX_RESET in the k-th clk cycle after a VSYNC, against the first word of that field's LED
  // transfer, which the blank transfer of PIX_RESET drops. The blank transfers of the last field
  // and of the one before it run to their ends.
  task automatic led_pix_sweep_field(int k, bit last);
    realtime t_vsync;
    realtime t_edge;
    if (last) begin
      #(4200 * clk_period);
      close_sweep_led($realtime, "run to its end", 512);
    end
    @(negedge vid_clk);
    t_vsync = $realtime + $ceil(5800 / vid_period) * vid_period;
    t_edge = t_vsync + (k - PIX_RESET_CYCLES) * clk_period;
    close_sweep_led(t_edge < t_vsync ? t_edge : t_vsync, "cut by the next field");
    fork
      spi_write_at(REG_CONTROL, 32'h3, t_edge);
      begin
        delay_until(t_edge);
        if (cur_ctx != null) begin
          sweep_led_from = t_vsync;
          sweep_led_needed = k >= LED_SURE_CYCLES;
        end
        sweep_pix_blank(t_edge);
      end
      begin
        delay_until(t_vsync + (k - 1.5) * clk_period);
        pmon.suspend();
        delay_until(t_vsync + (k - 0.5) * clk_period);
        pix_held = 1;
        sched.reset_pixel_path();
        if (lmon.trace)
          $display("led: sweep field with PIX_RESET in cycle %0d, VSYNC at t=%0t %s", k, t_vsync,
                   cur_ctx != null ? "taken" : "not taken");
        cur_ctx = null;
      end
      begin
        delay_until(t_vsync - vid_period / 2);
        @(negedge vid_clk);
        vid_vsync = 1;
        on_vsync($realtime);
        repeat (16) @(negedge vid_clk);
        vid_vsync = 0;
      end
    join
    sweep_release();
    if (last) begin
      #(4200 * clk_period);
      close_sweep_led($realtime, "run to its end", 512);
    end
    sweep_points++;
  endtask

  // ---- MBIST

  task automatic mbist_status(string tag, bit want_done);
    bit [3:0] captured;
    bit [63:0] out;
    tap_ir(4'b1001, captured);
    tap_dr(27, 64'h0, out);
    if (out[0] != want_done || out[1] || out[26] || out[12:2] != 0)
      fail($sformatf("%s: MBIST_STATUS %07h, expected DONE %0d and nothing else", tag, out[26:0], want_done));
    tap_ir(4'b1000, captured);
  endtask

  // Start a run with MBIST_CTRL loaded, and stop it after March element 0
  task automatic mbist_start_stop();
    bit [63:0] out;
    tap_dr(2, 64'h1, out);
    tap_dr(2, 64'h2, out);
  endtask

  // rst_n in the k-th clk cycle after the start (at_done 0) or after the end of a stopped run,
  // counted from the falling TCK edge in Update-DR, 300 ns after the start's shift begins
  task automatic mbist_rst_n_sweep(bit at_done, int k);
    realtime t_update;
    bit [31:0] words [$];
    string tag;
    tag = $sformatf("rst_n in cycle %0d after MBIST %s", k, at_done ? "ends" : "starts");
    t_update = $realtime + 100 + 300;
    fork
      begin
        delay_until(t_update - 300);
        mbist_start_stop();
      end
      begin
        at_cycle(t_update, k + (at_done ? MBIST_STOPPED_CYCLES : 0));
        zero_transfer_later({"blank transfer at the MBIST start before ", tag}, t_update,
                            t_update + MBIST_START_CYCLES * clk_period, $realtime,
                            at_done ? (MBIST_STOPPED_CYCLES + k - MBIST_START_CYCLES) / 8 - 1 : 0, at_done);
        rst_n_pulse(RST_N_LEAST_NS);
      end
    join
    delay_until(t_rst_n_rose + RST_N_LEAST_NS);
    mbist_status(tag, 1'b0);
    spi_read(REG_CONTROL, 2, words);
    check_equal({tag, ": CONTROL"}, words[0], 3);
    check_equal({tag, ": STATUS.MBIST_ACTIVE"}, words[1][4], 0);
    delay_until(t_rst_n_rose + (4096 + lmon.RESET_START_CYCLES + 64) * clk_period);
    sweep_points++;
  endtask

  // CONTROL = 1 (PIX_RESET alone) written in the k-th clk cycle after the start or the end of a
  // stopped run. The end of the run sets both bits and wins over a write in the same cycle, so
  // CONTROL reads 3 unless the write came later.
  task automatic mbist_control_sweep(bit at_done, int k, output bit [31:0] control);
    realtime t_update;
    string tag;
    tag = $sformatf("PIX_RESET written in cycle %0d after MBIST %s", k, at_done ? "ends" : "starts");
    t_update = $realtime + 6000 + 300;
    fork
      spi_write_at(REG_CONTROL, 32'h1, t_update + (k + (at_done ? MBIST_STOPPED_CYCLES : 0) - REG_WRITE_CYCLES)
                                       * clk_period);
      begin
        delay_until(t_update - 300);
        mbist_start_stop();
      end
      begin
        delay_until(t_update);
        led_checks_pending++;
        blank_check({"blank transfer at the MBIST start, ", tag}, t_update,
                    t_update + MBIST_START_CYCLES * clk_period, lmon.link_epoch);
      end
    join
    mbist_status(tag, 1'b1);
    reg_read(REG_CONTROL, control);
    if (!at_done) check_equal({tag, ": CONTROL"}, control, 3);
    else if (control != 3 && control != 1) fail($sformatf("%s: CONTROL %0h", tag, control));
    sweep_points++;
  endtask

  task automatic mbist_sweeps();
    bit [3:0] captured;
    bit [31:0] control;
    int first_late;
    int count;
    count = sweep_points;
    stop_video();
    pmon.suspend();
    close_field(1'b0);
    pix_held = 1;
    solver_held = 1;
    tap_idle(2);
    tap_ir(4'b1000, captured);
    for (int k = -4; k <= 6; k++) mbist_rst_n_sweep(1'b0, k);
    for (int k = -4; k <= 4; k++) mbist_rst_n_sweep(1'b1, k);
    for (int k = -4; k <= 6; k++) mbist_control_sweep(1'b0, k, control);

    // The write stands from some cycle after the end on, and loses to the end before it
    first_late = 1000;
    for (int k = -4; k <= 4; k++) begin
      mbist_control_sweep(1'b1, k, control);
      if (control == 1 && first_late > k) first_late = k;
      if (control == 3 && first_late < k)
        fail($sformatf("CONTROL written in cycle %0d after MBIST ends lost to the end, in cycle %0d it stood", k, first_late));
    end
    if (first_late > 4 || first_late < -3)
      fail($sformatf("CONTROL writes stand from cycle %0d after the expected end of MBIST on", first_late));
    $display("resets: %0d MBIST sweep points, CONTROL writes stand from cycle %0d after the end on (t=%0t)",
             sweep_points - count, first_late, $realtime);
  endtask

  task automatic test_resets();
    bit [31:0] words [$];
    bit [31:0] value;
    int count;
    int last;
    small_format();
    with_settings(0, 16'hFFFF, 0, 1000);
    pictures = '{101};

    // Flops that no clock edge has reached yet, then a minimum rst_n from this random state. The
    // simulator applies an asynchronous reset at its falling edge or at a clock edge, where the
    // silicon holds the flops at the level. So rst_n and jtag_trst_n fall after time 0, spi_sclk
    // and jtag_tck pulse once within them, and assertions wait until the synchronized resets are low.
    $assertoff;
    $display("resets: at power-up pnl_data %02h pnl_field %0d pnl_de/hsync/vsync %b%b%b led_clk %b led_data %h led_latch %b spi_miso %b",
             pnl_data, pnl_field, pnl_de, pnl_hsync, pnl_vsync, led_clk, led_data, led_latch, spi_miso);
    lmon.hold_link("power-up");
    rst_n = 1;
    jtag_trst_n = 1;
    #0.5;
    lmon.release_link();
    fork
      begin
        #0.1;
        jtag_trst_n = 0;
        spi_sclk = 1;
        jtag_tck = 1;
        #1;
        spi_sclk = 0;
        jtag_tck = 0;
        #(200);
        $asserton;
      end
    join_none
    chip_reset(RST_N_LEAST_NS);

    // DR-1: write on the first SCLK edge of the first frame 1 us after a minimum rst_n
    #(1000 - 40 * clk_period);
    reg_write(REG_TARGET_MIX, 32'h5A);
    reg_expect("TARGET_MIX written in the first frame after rst_n", REG_TARGET_MIX, 32'h5A, 32'hFF);

    // rst_n in the middle of a data word: the rest of the frame is ignored
    words = '{32'h0000_1111, 32'h0000_0022, 32'h0000_3333, 32'h0000_0044};
    spi_lock();
    spi_header(8'h02, REG_MEAN_MUL);
    for (int w = 0; w < 4; w++)
      for (int i = 31; i >= 0; i--) begin
        bit unused;
        if (w == 1 && i == 15) begin
          rst_n = 0;
          #1000;
          rst_n = 1;
        end
        spi_clock(words[w][i], unused);
      end
    spi_end();
    spi_unlock();
    #(1000);
    spi_read(REG_MEAN_MUL, 4, words);
    check_equal("MEAN_MUL after rst_n in a frame", words[0] & 32'hFFFF, 6991);
    check_equal("TARGET_MIX after rst_n in a frame", words[1] & 32'hFF, 0);
    check_equal("DEFAULT_BL after rst_n in a frame", words[2] & 32'hFFFF, 16'hFFFF);
    check_equal("LATCH_LINE after rst_n in a frame", words[3] & 32'h3FF, 0);

    // spi_cs_n high in mid-word drops the word; the next frame starts clean
    spi_lock();
    spi_header(8'h02, REG_TARGET_MIX);
    for (int i = 31; i >= 16; i--) begin
      bit unused;
      spi_clock(1'b1, unused);
    end
    spi_cs_n = 1;
    #100;
    spi_unlock();
    reg_write(REG_DEFAULT_BL, 32'h1234);
    spi_read(REG_TARGET_MIX, 2, words);
    check_equal("TARGET_MIX after an aborted frame", words[0] & 32'hFF, 0);
    check_equal("DEFAULT_BL after an aborted frame", words[1] & 32'hFFFF, 32'h1234);

    // SPI request and acknowledge against rst_n and spi_cs_n
    spi_sweeps();
    report_progress("resets, SPI sweeps");

    // Tables and video, then each register reset alone and both together, with the solver running
    bring_up();
    wait_fields(2);
    pixel_reset_pulse(32'h1, 2000);
    wait_fields(2);
    report_progress("resets, after PIX_RESET");
    @(field_started);
    #(1500 * clk_period);
    reg_write(REG_CONTROL, 32'h2);
    solver_held = 1;
    sched.reset_solver($realtime);
    reg_write(REG_CONTROL, 32'h0);
    solver_held = 0;
    reg_expect("CONTROL after SOLVER_RESET", REG_CONTROL, 32'h0, 32'h3);
    wait_fields(3);
    report_progress("resets, after SOLVER_RESET");
    pixel_reset_pulse(32'h3, 2000);
    wait_fields(3);
    check_status("resets");
    check_flags("resets");
    report_progress("resets, after both");

    // Sweep fields with the solver held. The pixel-FIFO word of the line's first pixel is written
    // and read within 12 cycles, and its panel-FIFO word lives from cycle 20 to its read on
    // vid_clk, 28 vid_clk cycles after the input. The sweep ends 30 vid_clk cycles after the pixel.
    stop_video();
    pmon.suspend();
    close_field(1'b0);
    pix_held = 1;
    solver_held = 1;
    sweep_pix_reset();
    sched.reset_pixel_path();
    sched.reset_solver($realtime);
    fmt_h_total = 176;
    fmt_v_start = 2;
    fmt_active = SWEEP_LINE - 1;
    sweep_release();
    count = sweep_points;
    last = int'(30 * vid_period / clk_period);
    for (int what = 0; what < 2; what++)
      for (int k = -2; k <= last; k++)
        if (k <= 12 || k >= 20) pixel_sweep_field(what, k);
    pixel_sweep_field(-1, 0);
    reg_read(REG_FLAGS, value);
    judge_flags("after the sweep fields", value);
    $display("resets: %0d sweep points on the first pixel of a line (t=%0t)", sweep_points - count, $realtime);
    report_progress("resets, pixel and panel FIFO sweeps");

    // First word of an LED transfer against PIX_RESET, then against rst_n
    pixel_reset_now();
    count = sweep_points;
    for (int k = -2; k <= 150; k++) led_pix_sweep_field(k, k == 150);
    reg_read(REG_FLAGS, value);
    judge_flags("after the LED sweep with PIX_RESET", value);
    rst_n_pulse(RST_N_LEAST_NS);
    for (int k = 1; k <= 170; k++) begin
      at_cycle(t_rst_n_rose, k);
      rst_n_pulse(RST_N_LEAST_NS);
      sweep_points++;
    end
    #(5000 * clk_period);
    reg_read(REG_FLAGS, value);
    judge_flags("after the LED sweep with rst_n", value);
    $display("resets: %0d sweep points on the first word of an LED transfer, %0d bits judged before the cuts (t=%0t)",
             sweep_points - count, lmon.bits_before_cut, $realtime);
    report_progress("resets, LED sweeps");

    // MBIST start and end, last because the runs overwrite the tables
    mbist_sweeps();
    $display("resets: %0d sweep points in all", sweep_points);
  endtask

  // ------------------------------------------------------------------
  // PIX_RESET during video

  // Register change this many clk cycles after the VSYNC: past the field's transfer and latch,
  // and within the transfer
  localparam int PIX_IDLE_CYCLES = 4600;
  localparam int PIX_CUT_CYCLES = 2000;

  // Panel outputs judged low from this many clk cycles after the write
  localparam int PANEL_DARK_CYCLES = 24;

  // Register changes near the end of a field transfer, in clk cycles after led_latch falls, in
  // pairs where the outcome on the link changes: the last bit (-18, -17), the rise of led_latch
  // (-10, -9) and its fall (-2 to 1). The points after the fall come first, while the field
  // transfers are still lit.
  localparam int PIX_END_POINTS [8] = '{0, 1, -18, -17, -10, -9, -2, -1};

  // LED drivers: a shift register on each lane, taken into the intensities at the rising latch
  bit [511:0] driver_shift [4];
  zone_vec_t driver_shown;
  realtime driver_latch_time [$];

  always @(posedge led_clk)
    for (int lane = 0; lane < 4; lane++) driver_shift[lane] = {driver_shift[lane][510:0], led_data[lane]};

  always @(posedge led_latch) begin
    for (int z = 0; z < ZONES; z++) driver_shown[z] = driver_shift[z / 32][511 - 16 * (z % 32) -: 16];
    driver_latch_time.push_back($realtime);
  end

  function automatic int lit_zones(zone_vec_t words);
    int count;
    count = 0;
    foreach (words[z])
      if (words[z] != 0) count++;
    return count;
  endfunction

  function automatic void field_words(field_context ctx, output zone_vec_t words);
    for (int z = 0; z < ZONES; z++) words[z] = ctx.use_solution ? ctx.solution[z] : 16'd0;
  endfunction

  // Rising led_clk edges in [lo, hi) and latch edges in (lo, hi]
  function automatic int samples_between(realtime lo, realtime hi);
    return lmon.index_at(hi) - lmon.index_at(lo);
  endfunction

  function automatic int latches_between(realtime lo, realtime hi);
    int count;
    count = 0;
    for (int i = 0; i < lmon.latch_time.size(); i++)
      if (lmon.latch_time[i] > lo && lmon.latch_time[i] <= hi) count++;
    return count;
  endfunction

  // Panel outputs while PIX_RESET holds the pixel path
  bit panel_dark_check = 0;
  string panel_dark_tag = "";
  int panel_dark_samples = 0;
  int panel_dark_errors = 0;

  always @(negedge vid_clk)
    if (panel_dark_check) begin
      panel_dark_samples++;
      if ({pnl_data, pnl_field, pnl_de, pnl_hsync, pnl_vsync} !== 13'h0) begin
        panel_dark_errors++;
        if (panel_dark_errors <= 3)
          fail($sformatf("%s: panel data %02h field %0d de/hsync/vsync %b%b%b while PIX_RESET is set",
                         panel_dark_tag, pnl_data, pnl_field, pnl_de, pnl_hsync, pnl_vsync));
        else errors++;
      end
    end

  // A solve that PIX_RESET meets completes, and sets its FIELD_VALID bit only if the release came first
  realtime pix_solve_from = -1;
  int pix_solve_colour = 0;

  // Write CONTROL = 1 with the last rising SCLK edge at t_edge and follow the pixel-path reset in
  // the bench from the register change on. Returns the field in flight, unless close_field
  // judges it (judge_field), and the time of the register change.
  task automatic pix_reset_at(string tag, realtime t_edge, bit judge_field, output field_context ctx,
                              output realtime t_reg);
    field_context cut;
    realtime t_change;
    cut = null;
    t_change = -1;
    fork
      spi_write_at(REG_CONTROL, 32'h1, t_edge);
      begin
        delay_until(t_edge - 4 * clk_period);
        pmon.suspend();
        delay_until(t_edge);
        repeat (REG_WRITE_CYCLES) @(posedge clk);
        t_change = $realtime;
        pix_solve_from = -1;
        if (cur_ctx != null && sched.busy_until > t_field_start) begin
          pix_solve_from = t_field_start;
          pix_solve_colour = (cur_ctx.colour + 2) % 3;
        end
        if (judge_field) close_field(1'b0);
        else cut = cur_ctx;
        cur_ctx = null;
        pix_held = 1;
        sched.reset_pixel_path();
        delay_until(t_edge + PANEL_DARK_CYCLES * clk_period);
        panel_dark_tag = tag;
        panel_dark_check = 1;
      end
    join
    ctx = cut;
    t_reg = t_change;
  endtask

  // Clear CONTROL with the last rising SCLK edge at t_edge
  task automatic pix_release_at(string tag, realtime t_edge);
    realtime t_release;
    spi_write_at(REG_CONTROL, 32'h0, t_edge);
    panel_dark_check = 0;
    if (panel_dark_samples == 0) fail($sformatf("%s: panel outputs never judged while PIX_RESET was set", tag));
    $display("%s: panel outputs judged in %0d vid_clk cycles while PIX_RESET was set, %0d of them not low (t=%0t)",
             tag, panel_dark_samples, panel_dark_errors, $realtime);
    panel_dark_samples = 0;
    panel_dark_errors = 0;
    t_release = t_edge + REG_WRITE_CYCLES * clk_period;
    pix_held = 0;
    sched.reset_pixel_path();
    panel_resume_pending = 1;
    if (pix_solve_from >= 0) begin
      if (t_release + 64 * clk_period < pix_solve_from + solve_least() * clk_period) begin
        sched.field_valid[pix_solve_colour] = 1;
        $display("%s: the solve of colour %0d ends after the release and sets its FIELD_VALID bit", tag,
                 pix_solve_colour);
      end else if (t_release < pix_solve_from + (solve_ceiling() + 300) * clk_period) begin
        fail($sformatf("bench: %s: release too close to the end of the solve of colour %0d", tag, pix_solve_colour));
      end
    end
    pix_solve_from = -1;
  endtask

  // Judge the link after PIX_RESET rose at t_reg with the write that ended at t_edge: a blank transfer
  // of 512 zeros from at most PIX_BLANK_START_CYCLES after the edge, latched at once. A field transfer
  // that began at t_vs (ctx, null if judged elsewhere) is dropped unlatched if it was still running,
  // and with must_cut it must have been. Returns the bits that field sent, its latch and the blank's
  // last bit and latch (-1 where there is none).
  task automatic judge_pix_blank(string tag, realtime t_edge, realtime t_reg, field_context ctx, realtime t_vs,
                                 bit must_cut, output int sent, output realtime t_field_latch,
                                 output realtime t_last, output realtime t_latch);
    zone_vec_t zeros;
    zone_vec_t words;
    int start;
    int latch_index;
    int first;
    int stop;
    int index;
    bit [4:0] want;
    realtime gap;
    realtime t_stop;
    string outcome;
    sent = 0;
    t_field_latch = -1;
    t_last = -1;
    t_latch = -1;
    foreach (zeros[z]) zeros[z] = 0;
    lmon.wait_until(t_edge + (PIX_BLANK_START_CYCLES + 512 * 8 + 16) * clk_period);

    // Blank transfer
    start = lmon.find_frame(t_edge, zeros, 1'b1, latch_index);
    if (start < 0) begin
      fail($sformatf("%s: no blank transfer of 512 zeros latched at once after the write of PIX_RESET that ended at t=%0t (%0d rising led_clk and %0d latches since)",
                     tag, t_edge, samples_between(t_edge, $realtime), latches_between(t_edge, $realtime)));
      stop = lmon.index_at($realtime);
      t_stop = $realtime;
    end else begin
      if (lmon.sample_time[start] > t_edge + PIX_BLANK_START_CYCLES * clk_period)
        fail($sformatf("%s: first bit of the blank transfer %0.1f clk cycles after the write, expected at most %0d",
                       tag, (lmon.sample_time[start] - t_edge) / clk_period, PIX_BLANK_START_CYCLES));
      lmon.claim_frame(start, latch_index);
      t_last = lmon.sample_time[start + 511];
      t_latch = lmon.latch_time[latch_index];
      stop = start;
      t_stop = lmon.sample_time[start];
      $display("%s: blank transfer from %0.1f clk cycles after the write, latched %0.1f cycles after it (t=%0t)",
               tag, (lmon.sample_time[start] - t_edge) / clk_period, (t_latch - t_edge) / clk_period, $realtime);
    end

    // Field transfer up to the blank one
    if (ctx != null) begin
      field_words(ctx, words);
      first = lmon.index_at(t_vs);
      sent = stop - first;
      if (sent <= 0 || lmon.sample_time[first] > t_vs + FIELD_START_CYCLES * clk_period) begin
        fail($sformatf("%s: no LED transfer of field %0d after its VSYNC at t=%0t", tag, ctx.index, t_vs));
        sent = 0;
      end
      for (int i = 0; i < sent && i < 512; i++) begin
        index = first + i;
        want[4] = 1'b0;
        for (int lane = 0; lane < 4; lane++) want[lane] = words[32 * lane + i / 16][15 - i % 16];
        if (lmon.sample_bits[index] != want) begin
          fail($sformatf("%s: bit %0d of the transfer of field %0d is %05b, expected %05b (t=%0t)", tag, i,
                         ctx.index, lmon.sample_bits[index], want, lmon.sample_time[index]));
          break;
        end
        if (i > 0) begin
          gap = (lmon.sample_time[index] - lmon.sample_time[index - 1]) / clk_period;
          if (gap < 7.5 || gap > 8.5) begin
            fail($sformatf("%s: bit %0d of the transfer of field %0d %0.1f clk cycles after the one before", tag, i,
                           ctx.index, gap));
            break;
          end
        end
        lmon.sample_claimed[index] = 1;
      end
      if (sent > 512) fail($sformatf("%s: %0d bits in the transfer of field %0d", tag, sent, ctx.index));
      if (sent > 0) begin
        index = lmon.latch_between(lmon.sample_time[first], t_stop);
        if (index >= 0 && sent < 512) begin
          fail($sformatf("%s: transfer of field %0d latched at t=%0t after %0d bits", tag, ctx.index,
                         lmon.latch_time[index], sent));
        end else if (index >= 0) begin
          t_field_latch = lmon.latch_time[index];
          if (t_field_latch > lmon.sample_time[first + 511] + 8.5 * clk_period)
            fail($sformatf("%s: transfer of field %0d latched %0.1f clk cycles after its last bit", tag, ctx.index,
                           (t_field_latch - lmon.sample_time[first + 511]) / clk_period));

          // The blank request reaches the link one clk cycle after the register change, so a latch
          // after that edge belongs to a transfer that should have been dropped
          if (t_field_latch > t_reg + 1.5 * clk_period)
            fail($sformatf("%s: transfer of field %0d latched %0.1f clk cycles after PIX_RESET rose, after the blank request",
                           tag, ctx.index, (t_field_latch - t_reg) / clk_period));
          lmon.latch_claimed[index] = 1;
          lmon.latches_checked++;
          lmon.frames_checked++;
        end
        if (must_cut && sent >= 512)
          fail($sformatf("%s: transfer of field %0d ran to its end, although PIX_RESET rose during it", tag, ctx.index));
        else if (must_cut && lmon.sample_time[first + sent - 1] < t_edge + (REG_WRITE_CYCLES - 9) * clk_period)
          fail($sformatf("%s: transfer of field %0d stopped at t=%0t, before PIX_RESET rose", tag, ctx.index,
                         lmon.sample_time[first + sent - 1]));
      end
      outcome = t_field_latch >= 0 ? "latched" : "not latched";
      $display("%s: transfer of field %0d (colour %0d, %0d lit zones) sent %0d bits, %s (t=%0t)", tag, ctx.index,
               ctx.colour, lit_zones(words), sent, outcome, $realtime);
    end

    // No other latch up to the blank one
    for (int i = 0; i < lmon.latch_time.size(); i++)
      if (lmon.latch_time[i] > t_edge && lmon.latch_time[i] != t_field_latch && lmon.latch_time[i] != t_latch
          && (t_latch < 0 || lmon.latch_time[i] < t_latch))
        fail($sformatf("%s: latch at t=%0t after the write of PIX_RESET", tag, lmon.latch_time[i]));
  endtask

  // After the blank transfer's latch at t_from nothing more is sent and the LEDs stay dark up to the
  // first field after the release. With whole, that field's transfer must then show on the LEDs as
  // the model says; without, the task returns at its VSYNC. Returns that VSYNC and the time from
  // it to the latch.
  task automatic judge_restart(string tag, realtime t_from, bit want_lit, bit whole, output realtime t_vs,
                               output realtime lag);
    field_context ctx;
    zone_vec_t words;
    int extra;
    int latches;
    int wrong;
    int lit;
    realtime t_seen;
    lag = -1;
    wait_fields(1);
    ctx = cur_ctx;
    t_vs = t_field_start;
    extra = samples_between(t_from, t_vs);
    latches = latches_between(t_from, t_vs);
    if (extra > 0 || latches > 0)
      fail($sformatf("%s: %0d rising led_clk and %0d latches after the blank transfer up to the first field after the release at t=%0t",
                     tag, extra, latches, t_vs));
    lit = lit_zones(driver_shown);
    if (lit > 0)
      fail($sformatf("%s: LEDs not dark at the first VSYNC after the release, %0d zones lit (t=%0t)", tag, lit, t_vs));
    else
      $display("%s: LEDs dark up to the first VSYNC after the release, nothing sent since the blank transfer (t=%0t)",
               tag, t_vs);
    if (!whole) return;

    // The first field after the release
    lmon.wait_until(t_vs + (FIELD_START_CYCLES + 512 * 8 + 64) * clk_period);
    field_words(ctx, words);
    latches = 0;
    t_seen = -1;
    foreach (driver_latch_time[i])
      if (driver_latch_time[i] > t_vs) begin
        latches++;
        if (t_seen < 0) t_seen = driver_latch_time[i];
      end
    if (latches != 1) begin
      fail($sformatf("pixblank e: %s: %0d latches in the first field after the release, expected 1 (t=%0t)", tag,
                     latches, $realtime));
      return;
    end
    lag = t_seen - t_vs;
    wrong = 0;
    foreach (words[z])
      if (driver_shown[z] != words[z]) begin
        if (wrong == 0)
          fail($sformatf("pixblank e: %s: zone %0d shows %04h after the first field after the release, model %04h",
                         tag, z, driver_shown[z], words[z]));
        wrong++;
      end
    lit = lit_zones(words);
    if (want_lit && lit == 0) fail($sformatf("bench: pixblank e: %s: the model leaves the first field after the release dark", tag));
    if (wrong == 0)
      $display("pixblank e: %s: the first field after the release (colour %0d) lights %0d zones as the model, latched %0.1f clk cycles after its VSYNC (t=%0t)",
               tag, ctx.colour, lit, lag / clk_period, $realtime);
  endtask

  // Wait for a field whose transfer lights the LEDs, of one colour or of any (-1)
  task automatic wait_lit_field(string tag, int colour);
    zone_vec_t words;
    for (int i = 0; i < 12; i++) begin
      wait_fields(1);
      field_words(cur_ctx, words);
      if ((colour < 0 || cur_ctx.colour == colour) && lit_zones(words) > 0) return;
    end
    fail($sformatf("bench: %s: no lit field of colour %0d in 12 fields", tag, colour));
  endtask

  // PIX_RESET in mid-field with the link idle, in field G while the solve of R runs, so that the
  // first field after the release is lit
  task automatic pixblank_idle();
    field_context ctx;
    realtime t_vs;
    realtime t_edge;
    realtime t_reg;
    realtime t_field_latch;
    realtime t_last;
    realtime t_latch;
    realtime t_next;
    realtime lag;
    int sent;
    wait_lit_field("pixblank a", 1);
    t_vs = t_field_start;
    t_edge = t_vs + (PIX_IDLE_CYCLES - REG_WRITE_CYCLES) * clk_period;
    pix_reset_at("pixblank a", t_edge, 1'b1, ctx, t_reg);
    if (lmon.latch_between(t_vs, t_edge) < 0 || samples_between(t_edge - 16 * clk_period, t_reg) > 0)
      fail("bench: pixblank a: the field's LED transfer was not over at the write");
    if (lit_zones(driver_shown) == 0) fail("bench: pixblank a: LEDs dark before PIX_RESET");
    $display("pixblank a: PIX_RESET set %0.0f clk cycles after the VSYNC of field %0d, link idle, %0d zones lit (t=%0t)",
             (t_reg - t_vs) / clk_period, field_index - 1, lit_zones(driver_shown), t_reg);
    #(2000);
    pix_release_at("pixblank a", $realtime + 5700);
    judge_pix_blank("pixblank a", t_edge, t_reg, null, t_vs, 1'b0, sent, t_field_latch, t_last, t_latch);
    if (lit_zones(driver_shown) > 0)
      fail($sformatf("pixblank a: LEDs not dark one LED frame after PIX_RESET rose, %0d zones lit (t=%0t)",
                     lit_zones(driver_shown), $realtime));
    else if (t_latch >= 0)
      $display("pixblank a: LEDs latched to zero %0.1f clk cycles after the write (t=%0t)", (t_latch - t_edge) / clk_period,
               $realtime);
    judge_restart("pixblank a", t_latch >= 0 ? t_latch : $realtime, 1'b1, 1'b1, t_next, lag);
  endtask

  // PIX_RESET while the field transfer is on the link
  task automatic pixblank_transfer();
    field_context ctx;
    realtime t_vs;
    realtime t_edge;
    realtime t_reg;
    realtime t_field_latch;
    realtime t_last;
    realtime t_latch;
    realtime t_next;
    realtime lag;
    int sent;
    wait_lit_field("pixblank b", -1);
    t_vs = t_field_start;
    t_edge = t_vs + (PIX_CUT_CYCLES - REG_WRITE_CYCLES) * clk_period;
    pix_reset_at("pixblank b", t_edge, 1'b0, ctx, t_reg);
    $display("pixblank b: PIX_RESET set %0.0f clk cycles after the VSYNC of field %0d, %0d bits of its transfer sent (t=%0t)",
             (t_reg - t_vs) / clk_period, ctx.index, samples_between(t_vs, t_reg), t_reg);
    #(2000);
    pix_release_at("pixblank b", $realtime + 5700);
    judge_pix_blank("pixblank b", t_edge, t_reg, ctx, t_vs, 1'b1, sent, t_field_latch, t_last, t_latch);
    if (lit_zones(driver_shown) > 0)
      fail($sformatf("pixblank b: LEDs not dark one LED frame after PIX_RESET rose, %0d zones lit (t=%0t)",
                     lit_zones(driver_shown), $realtime));
    judge_restart("pixblank b", t_latch >= 0 ? t_latch : $realtime, 1'b0, 1'b1, t_next, lag);
  endtask

  // CONTROL = 1 written again during the blank transfer and after its latch
  task automatic pixblank_repeat();
    field_context ctx;
    realtime t_vs;
    realtime t_edge;
    realtime t_reg;
    realtime t_field_latch;
    realtime t_last;
    realtime t_latch;
    realtime t_next;
    realtime lag;
    int sent;
    int latches;
    wait_lit_field("pixblank d", -1);
    t_vs = t_field_start;
    t_edge = t_vs + (PIX_IDLE_CYCLES - REG_WRITE_CYCLES) * clk_period;
    pix_reset_at("pixblank d", t_edge, 1'b1, ctx, t_reg);
    spi_write_at(REG_CONTROL, 32'h1, t_edge + 6500);
    $display("pixblank d: CONTROL = 1 written again %0.0f clk cycles after the first write (t=%0t)",
             6500 / clk_period, $realtime);
    spi_write_at(REG_CONTROL, 32'h1, t_edge + (PIX_BLANK_START_CYCLES + 512 * 8 + 200) * clk_period);
    $display("pixblank d: CONTROL = 1 written again %0d clk cycles after the first write (t=%0t)",
             PIX_BLANK_START_CYCLES + 512 * 8 + 200, $realtime);
    #(2000);
    pix_release_at("pixblank d", $realtime + 5700);
    judge_pix_blank("pixblank d", t_edge, t_reg, null, t_vs, 1'b0, sent, t_field_latch, t_last, t_latch);
    judge_restart("pixblank d", t_latch >= 0 ? t_latch : $realtime, 1'b0, 1'b1, t_next, lag);
    sent = samples_between(t_edge, t_next);
    latches = latches_between(t_edge, t_next);
    if (sent != 512 || latches != 1)
      fail($sformatf("pixblank d: %0d rising led_clk and %0d latches from the first write to the first field after the release, expected one blank transfer (512 and 1)",
                     sent, latches));
    else
      $display("pixblank d: one blank transfer for three writes of PIX_RESET (t=%0t)", $realtime);
  endtask

  // PIX_RESET around the end of a field transfer. The first bit of the field's transfer is seen
  // before the write starts, and the latch follows it after a fixed time, taken from the field
  // before the sweep. The register change is then placed on the clk cycle of each point. Each
  // point takes the first field after the release of the one before, so that field's transfer is
  // judged against the model up to the cut or its latch, and on the LEDs only after the last point.
  task automatic pixblank_transfer_end();
    field_context ctx;
    realtime t_vs;
    realtime t_first;
    realtime t_edge;
    realtime t_reg;
    realtime t_fall;
    realtime t_field_latch;
    realtime t_last;
    realtime t_latch;
    realtime t_next;
    realtime tail;
    realtime lag;
    string tag;
    string outcome;
    int sent;
    int offset;
    int first;
    int index;
    int latched;
    int cut;
    int k;
    bit reached [2];

    // Time from the first bit of a field transfer to its latch
    t_vs = t_field_start;
    lmon.wait_until(t_vs + (FIELD_START_CYCLES + 512 * 8 + 64) * clk_period);
    first = lmon.index_at(t_vs);
    index = lmon.latch_between(t_vs, $realtime);
    if (index < 0 || first >= lmon.sample_time.size()) begin
      fail("bench: pixblank c: no latched field transfer to time the sweep");
      return;
    end
    tail = lmon.latch_time[index] - lmon.sample_time[first];
    $display("pixblank c: the latch of a field transfer follows its first bit after %0.1f clk cycles (t=%0t)",
             tail / clk_period, $realtime);

    latched = 0;
    cut = 0;
    reached = '{0, 0};
    wait_fields(1);
    foreach (PIX_END_POINTS[point]) begin
      k = PIX_END_POINTS[point];
      tag = $sformatf("pixblank c, cycle %0d", k);
      t_vs = t_field_start;
      lmon.wait_until(t_vs + FIELD_START_CYCLES * clk_period);
      first = lmon.index_at(t_vs);
      if (first >= lmon.sample_time.size()) begin
        fail($sformatf("%s: no LED transfer after the VSYNC at t=%0t", tag, t_vs));
        return;
      end
      t_first = lmon.sample_time[first];
      t_fall = t_first + tail + 8 * clk_period;
      t_edge = t_fall + (k - REG_WRITE_CYCLES + 0.5) * clk_period;
      pix_reset_at(tag, t_edge, 1'b0, ctx, t_reg);
      #(2000);
      pix_release_at(tag, $realtime + 5700);
      judge_pix_blank(tag, t_edge, t_reg, ctx, t_vs, t_reg < t_first + (511 * 8 - 16) * clk_period, sent,
                      t_field_latch, t_last, t_latch);

      // Expect the latch of a transfer whose latch was due by the cycle after the register change
      if (t_field_latch >= 0) begin
        t_fall = t_field_latch + 8 * clk_period;
        latched++;
        outcome = "fell";
      end else begin
        cut++;
        outcome = "would have fallen";
        if (t_reg > t_fall - 9.5 * clk_period)
          fail($sformatf("%s: transfer of field %0d not latched, although its latch was due %0.1f clk cycles after PIX_RESET rose",
                         tag, ctx.index, (t_fall - 8 * clk_period - t_reg) / clk_period));
      end
      offset = int'($floor((t_reg - t_fall) / clk_period + 0.5));
      if (offset == 0 || offset == 1) reached[offset] = 1;
      $display("%s: PIX_RESET set in clk cycle %0d after led_latch %s in field %0d, which sent %0d bits (t=%0t)",
               tag, offset, outcome, ctx.index, sent, $realtime);
      judge_restart(tag, t_latch >= 0 ? t_latch : $realtime, 1'b0, point == $size(PIX_END_POINTS) - 1, t_next,
                    lag);
    end
    $display("pixblank c: %0d points, %0d with the field transfer latched and %0d with it dropped (t=%0t)",
             $size(PIX_END_POINTS), latched, cut, $realtime);
    if (!reached[0] || !reached[1])
      fail($sformatf("bench: pixblank c: the sweep never set PIX_RESET in clk cycle %s after led_latch fell",
                     !reached[0] ? "0" : "1"));
  endtask

  task automatic test_pixblank();
    small_format();
    with_settings(0, 16'hFFFF, 64, 1000);
    pictures = '{110};
    bring_up();
    wait_fields(4);
    read_solve_cycles();
    check_status("pixblank, video running");
    check_flags("pixblank, video running");
    report_progress("pixblank, video running");
    pixblank_idle();
    report_progress("pixblank a and e");
    pixblank_transfer();
    report_progress("pixblank b");
    pixblank_repeat();
    report_progress("pixblank d");
    pixblank_transfer_end();
    report_progress("pixblank c");
    wait_fields(3);
    check_status("pixblank at the end");
    check_flags("pixblank at the end");
  endtask

  // ------------------------------------------------------------------
  // Short gaps before VSYNC, and TAP updates on the falling TCK edge

  // Field with its DE lines at the end, the next VSYNC gap vid_clk cycles after its last pixel,
  // and at least 88 clk cycles over the least field period
  function automatic field_shape_t gap_shape(int active, int gap);
    field_shape_t shape;
    real least;
    int last;
    least = (MIN_FIELD_CYCLES + 88) * clk_period / vid_period;
    last = fmt_h_start + 16 * zone_w_reg - 1 + gap;
    shape.lines = int'($ceil((least - last) / fmt_h_total)) + 1;
    shape.v_start = shape.lines - active;
    shape.active = active;
    shape.gap = gap;
    return shape;
  endfunction

  // Judge the solve that the VSYNC just accepted asks for: the solver busy 3,000 clk cycles after
  // it (or SOLVE_CYCLES moved), and once it has ended, the colour's FIELD_VALID bit set. The LED
  // transfer of the next field of that colour is judged against the model as in every run.
  task automatic gap_solve_check(string tag, inout bit [15:0] solve_cycles);
    bit [31:0] busy;
    bit [31:0] status;
    bit [31:0] value;
    realtime t_vs;
    int colour;
    bit lit;
    t_vs = t_field_start;
    colour = (sched.field_id + 2) % 3;
    if (!sched.field_valid[colour]) fail($sformatf("bench: %s: the schedule asks for no solve of colour %0d", tag, colour));
    lit = 0;
    for (int z = 0; z < ZONES; z++)
      if (sched.solution[colour][z] != 0) lit = 1;
    if (!lit) fail($sformatf("bench: %s: the model solves colour %0d to all zeros", tag, colour));

    delay_until(t_vs + 3000 * clk_period);
    reg_read(REG_STATUS, busy);
    if (!busy[3]) begin
      reg_read(REG_SOLVE_CYCLES, value);
      if (value[15:0] == solve_cycles)
        fail($sformatf("%s: colour %0d not solved, STATUS %04h 3000 clk cycles after the VSYNC (SOLVER_BUSY 0, STATS_VALID %06b), SOLVE_CYCLES still %0d",
                       tag, colour, busy[15:0], busy[13:8], value[15:0]));
    end

    wait_settled();
    reg_read(REG_STATUS, status);
    if (status[3]) fail($sformatf("%s: STATUS.SOLVER_BUSY still set after the solve", tag));
    if (!status[5 + colour]) fail($sformatf("%s: FIELD_VALID of colour %0d clear after the solve (STATUS %04h)", tag, colour, status[15:0]));
    judge_status(tag, status);
    reg_read(REG_SOLVE_CYCLES, value);
    $display("gaps: %s: colour %0d, STATUS %04h in the solve and %04h after it, SOLVE_CYCLES %0d (t=%0t)", tag,
             colour, busy[15:0], status[15:0], value[15:0], $realtime);
    if (status[5 + colour]) check_solve_cycles(tag, value[15:0], solve_ceiling());
    solve_cycles = value[15:0];
  endtask

  // Solves after VSYNCs 2 to 8 pixel clocks behind the last pixel, at ZONE_W 4 and ZONE_H 2, then
  // ZONE_H 4 written in the DE lines of a field that ends 2 pixel clocks before its VSYNC
  task automatic gaps_solve();
    int gaps [$] = '{2, 3, 4, 5, 6, 7, 8};
    bit [15:0] solve_cycles;
    bit [31:0] value;
    field_shape_t shape;
    realtime t_edge;
    int base;

    // Start-up with zones of 4 x 2, lines of 64 pixels at 68 vid_clk cycles
    want_zone_w = 4;
    want_zone_h = 2;
    fmt_h_total = 68;
    fmt_h_start = 2;
    fmt_len = -1;
    with_settings(0, 16'hFFFF, 96, 1000);
    spread_style = 1;
    coef_style = 0;
    pictures = '{202, 203};
    chip_reset(1000);
    tap_reset_trst();
    read_config();
    write_settings();
    fill_model_tables();
    fill_spread(zone_w_reg, zone_h_reg);
    model.clear_needs();

    // Mark the table entries of both zone sizes. Fields of 4 x 4 show solutions of 4 x 2 zones,
    // which the prepass does not pair, so the recip and panel tables are loaded whole.
    zone_h_reg = 4;
    fmt_active = 32;
    prepass();
    zone_h_reg = 2;
    fmt_active = 16;
    prepass();
    need_pixel_tables();
    load_needed();

    shape = gap_shape(16, 2);
    fmt_lines = shape.lines;
    fmt_v_start = shape.v_start;
    fmt_gap = shape.gap;
    $display("gaps: fields of %0d lines of %0d vid_clk cycles, 16 DE lines at the end (t=%0t)", fmt_lines,
             fmt_h_total, $realtime);
    video_on = 1;
    release_resets();

    // Field R and the six after it end with the gaps in turn, the next with ZONE_SIZE changed
    foreach (gaps[i]) shape_plan.push_back(gap_shape(16, gaps[i]));
    shape_plan.push_back(gap_shape(16, 2));
    repeat (3) shape_plan.push_back(gap_shape(32, 2));
    base = accepted_fields;
    wait (accepted_fields == base + 1);
    reg_read(REG_SOLVE_CYCLES, value);
    solve_cycles = value[15:0];
    report_progress("gaps, field R");

    foreach (gaps[i]) begin
      wait (accepted_fields == base + 2 + i);
      gap_solve_check($sformatf("gap of %0d pixel clocks", gaps[i]), solve_cycles);
    end
    report_progress("gaps of 2 to 8 pixel clocks");

    // ZONE_SIZE to 4 x 4 in DE line 8 of the field, MEAN_MUL after it (65535 for both sizes)
    t_edge = t_field_start + ((fmt_v_start + 8) * fmt_h_total + fmt_h_start) * vid_period;
    spi_write_at(REG_ZONE_SIZE, (32'd4 << 16) | 32'd4, t_edge);
    zone_h_reg = 4;
    reg_write(REG_MEAN_MUL, 32'(model.mean_mul));
    $display("gaps: ZONE_SIZE 4 x 4 written in DE line 8 of field %0d, MEAN_MUL %0d (t=%0t)", cur_ctx.index,
             model.mean_mul, $realtime);
    if (vid_vsync || cur_y >= 16) fail("bench: the ZONE_SIZE and MEAN_MUL writes outlasted their field");

    wait (accepted_fields == base + 2 + gaps.size());
    gap_solve_check("ZONE_SIZE written in the field, gap of 2 pixel clocks", solve_cycles);
    for (int i = 0; i < 2; i++) begin
      wait (accepted_fields == base + 3 + gaps.size() + i);
      gap_solve_check("zones of 4 x 4, gap of 2 pixel clocks", solve_cycles);
    end
    check_flags("gaps");
    report_progress("gaps, ZONE_SIZE change");
  endtask

  // MBIST START from Update-DR with TCK stopped low after its falling edge
  task automatic tap_update_dr_edge();
    bit [3:0] captured;
    bit [63:0] out;
    bit [31:0] status;
    realtime t_fall;
    realtime t_read;
    int count;
    int polls;
    chip_reset(1000);
    tap_reset_trst();
    #(4400 * clk_period);
    tap_idle(1);
    tap_ir(4'b1000, captured);
    check_equal("Capture-IR before MBIST_CTRL", captured, 4'b0001);

    // Select-DR, Capture-DR, Shift-DR, START, STOP_REQ into Exit1-DR, Update-DR, then TCK low
    tap_walk("100011", 64'h1, out, count);
    if (tap_state != TAP_UPDATE_DR) fail($sformatf("bench: TAP in %s, not Update-DR", TAP_NAMES[tap_state]));
    jtag_tck = 0;
    t_fall = $realtime;
    #10;
    tdo_check_low();
    led_checks_pending++;
    fork
      blank_check("blank transfer at MBIST start on the falling edge in Update-DR", t_fall,
                  t_fall + MBIST_START_CYCLES * clk_period, lmon.link_epoch);
    join_none

    // STATUS fetched at the 24th rising SCLK edge, about 4.4 us after the edge
    delay_until(t_fall + 2000);
    t_read = $realtime + 2400;
    reg_read(REG_STATUS, status);
    $display("tap: STATUS %04h read %0.2f us after the falling TCK edge in Update-DR, TCK held low (t=%0t)",
             status[15:0], (t_read - t_fall) / 1000.0, $realtime);
    if (!status[4]) fail("STATUS.MBIST_ACTIVE 0 with TCK stopped low after Update-DR with START");

    // TCK again: Run-Test/Idle, then poll until the run is done
    tap_idle(1);
    tap_ir(4'b1001, captured);
    polls = 0;
    do begin
      #(5000);
      tap_dr(27, 64'h0, out);
      polls++;
    end while (!out[0] && polls < 40);
    $display("tap: MBIST status %07h after %0d polls (t=%0t)", out[26:0], polls, $realtime);
    if (!out[0]) fail("MBIST never set DONE");
    if (out[26] || out[12:2] != 0) fail($sformatf("MBIST fails %03h", out[12:2]));
    report_progress("tap, MBIST start in Update-DR");
  endtask

  // SCAN from Update-IR with TCK stopped low after its falling edge. In scan the chains run from
  // vid_data[7:0] to pnl_data, so shift clocks bring a pattern on the inputs to those pads.
  task automatic tap_update_ir_edge();
    bit [7:0] patterns [2] = '{8'hC3, 8'h5A};
    bit [63:0] out;
    int count;
    int cycles;
    lmon.phase_check = 0;
    lmon.hold_link("scan mode, where every flop shifts");
    tap_reset_trst();
    tap_idle(1);
    test_mode = 1;
    vid_data[7:0] = patterns[0];
    vid_de = 1;

    // Select-DR, Select-IR, Capture-IR, Shift-IR, SCAN (1010) into Exit1-IR, Update-IR
    tap_walk("110000011", 64'b1010, out, count);
    check_equal("Capture-IR before SCAN", out[3:0], 4'b0001);
    if (tap_state != TAP_UPDATE_IR) fail($sformatf("bench: TAP in %s, not Update-IR", TAP_NAMES[tap_state]));
    #(100);
    if (pnl_data === patterns[0]) fail("scan path at pnl_data before the falling TCK edge in Update-IR");
    jtag_tck = 0;
    #10;
    tdo_check_low();

    // Shift with TCK held low until each pattern reaches pnl_data
    foreach (patterns[p]) begin
      vid_data[7:0] = patterns[p];
      cycles = 0;
      while (pnl_data !== patterns[p] && cycles < 6000) begin
        spi_sclk = 1;
        #20;
        spi_sclk = 0;
        #20;
        cycles++;
      end
      if (pnl_data !== patterns[p])
        fail($sformatf("scan_mode not set with TCK stopped low after Update-IR with SCAN: pattern %02h not at pnl_data after %0d shifts (pnl_data %02h)",
                       patterns[p], cycles, pnl_data));
      else $display("tap: pattern %02h at pnl_data after %0d shifts, TCK held low in Update-IR (t=%0t)",
                    patterns[p], cycles, $realtime);
    end

    // Leave test mode: rst_n with test_mode low clears scan_mode
    vid_de = 0;
    vid_data = 0;
    test_mode = 0;
    rst_n = 0;
    lmon.release_link();
    #1000;
    rst_n = 1;
    #500;
    lmon.phase_check = 1;
    report_progress("tap, SCAN in Update-IR");
  endtask

  task automatic test_gaps();
    stop_video();
    tap_update_dr_edge();
    tap_update_ir_edge();
    gaps_solve();
  endtask

  // ------------------------------------------------------------------
  // Main

  real watchdog_ms = 60.0;
  string then_name = "";

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "fields": test_fields();
      "fifo": test_fifo();
      "overrun": test_overrun();
      "startup": test_startup();
      "dim": test_dim();
      "solver": test_solver();
      "format": test_format();
      "spi": test_spi();
      "mbist": test_mbist();
      "resets": test_resets();
      "jtag": test_jtag();
      "pixblank": test_pixblank();
      "gaps": test_gaps();
      "dense": test_dense();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("watchdog_ms=%f", watchdog_ms));
    #(watchdog_ms * 1e6);
    $display("ERROR: watchdog after %0.1f ms of simulated time", watchdog_ms);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int total;
    model = new();
    sched = new(model);
    pmon.model = model;
    cur_ctx = null;
    void'($value$plusargs("period_ns=%f", clk_period));
    set_clk_period(clk_period);
    $display("bench: test %s, clk period %0.3f ns", test_name, clk_period);
    model_selftest();
    fork
      video_loop();
    join_none
    run_test(test_name);

    // A second test in the same run, which starts with its own chip reset
    if ($value$plusargs("then=%s", then_name)) begin
      report_progress($sformatf("%s done, then test %s", test_name, then_name));
      run_test(then_name);
    end
    end_run();
    total = errors + pmon.errors + lmon.errors + model.errors;
    $display("bench: %0d fields, %0d panel lines (%0d pixels), %0d LED frames, %0d latches, %0d SPI table words",
             accepted_fields, pmon.lines_checked, pmon.pixels_checked, lmon.frames_checked,
             lmon.latches_checked, words_loaded);
    $display("FIGURE cycles %0d", clk_cycles);
    if (total == 0) $display("BENCH PASS");
    else begin
      $display("bench: %0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
