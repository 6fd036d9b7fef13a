// Control units testbench
`timescale 1ns / 1ps

module control_tb;
  import tcon_pkg::*;

  localparam real CLK_HALF_NS = 4.1665;
  localparam real SCLK_HALF_NS = 50.0;
  localparam real TCK_HALF_NS = 25.0;

  int errors = 0;

  // Clocks and pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_trst_n = 1'b0;
  logic        jtag_tdo;
  logic        vid_de = 1'b0;
  logic [7:0]  vid_data = 8'h00;
  logic [7:0]  pnl_data_func = 8'h00;

  always #(CLK_HALF_NS) clk = !clk;

  // Core nets
  logic        core_rst_n;
  logic        scan_mode;
  logic        scan_active;
  logic        scan_en;
  logic        test_cg;
  logic        reset_bypass;
  logic        test_rst_n;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [7:0]  pnl_data;

  logic        bus_req;
  logic        bus_we;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;

  logic [6:0]  zone_w_cfg;
  logic [6:0]  zone_h_cfg;
  logic [15:0] mean_mul;
  logic [7:0]  target_mix;
  logic [15:0] default_bl;
  logic [9:0]  latch_line;
  logic [15:0] vsync_timeout;
  logic        pix_reset;
  logic        solver_reset;
  logic        field_resync;

  logic [1:0]  field_id = 2'd2;
  logic        frame_parity = 1'b1;
  logic        solver_busy = 1'b0;
  logic [2:0]  field_valid = 3'b101;
  logic [5:0]  stats_valid = 6'b100110;
  logic [15:0] solve_cycles = 16'd7168;
  logic [7:0]  flag_pulses = 8'd0;

  logic        host_req;
  logic [2:0]  host_table;
  logic        host_we;
  logic [9:0]  host_index;
  logic [63:0] host_wdata;
  logic [3:0]  owner_ack;
  logic [63:0] owner_rdata;

  logic        mbist_start;
  logic        mbist_stop;
  bist_ctl_t   bist_ctl;
  logic [BIST_MACROS-1:0] bist_err;
  logic        mbist_done;
  logic        mbist_running;
  logic [10:0] mbist_fail;
  logic [8:0]  mbist_fail_addr;
  logic [3:0]  mbist_fail_macro;
  logic        mbist_reset_req;
  logic        mbist_active;
  logic        mbist_start_pulse;
  logic        mbist_done_event;

  // Units under test
  sync_reset u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_bypass(reset_bypass),
    .test_rst_n (test_rst_n),
    .rst_out_n  (core_rst_n)
  );

  test_ctrl u_test_ctrl (
    .test_mode    (test_mode),
    .scan_mode    (scan_mode),
    .rst_n        (rst_n),
    .vid_de       (vid_de),
    .vid_data     (vid_data),
    .pnl_data_func(pnl_data_func),
    .scan_active  (scan_active),
    .scan_en      (scan_en),
    .test_cg      (test_cg),
    .reset_bypass (reset_bypass),
    .test_rst_n   (test_rst_n),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .pnl_data     (pnl_data)
  );

  spi_port u_spi_port (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .rst_n      (rst_n),
    .scan_active(scan_active),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .bus_req    (bus_req),
    .bus_we     (bus_we),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_ack    (bus_ack),
    .bus_rdata  (bus_rdata)
  );

  regs u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .bus_req              (bus_req),
    .bus_we               (bus_we),
    .bus_addr             (bus_addr),
    .bus_wdata            (bus_wdata),
    .bus_ack              (bus_ack),
    .bus_rdata            (bus_rdata),
    .zone_w_cfg           (zone_w_cfg),
    .zone_h_cfg           (zone_h_cfg),
    .mean_mul             (mean_mul),
    .target_mix           (target_mix),
    .default_bl           (default_bl),
    .latch_line           (latch_line),
    .vsync_timeout        (vsync_timeout),
    .pix_reset            (pix_reset),
    .solver_reset         (solver_reset),
    .field_resync         (field_resync),
    .field_id             (field_id),
    .frame_parity         (frame_parity),
    .solver_busy          (solver_busy),
    .mbist_active         (mbist_active),
    .field_valid          (field_valid),
    .stats_valid          (stats_valid),
    .solve_cycles         (solve_cycles),
    .overrun              (flag_pulses[0]),
    .short_line           (flag_pulses[1]),
    .long_line            (flag_pulses[2]),
    .short_field          (flag_pulses[3]),
    .long_field           (flag_pulses[4]),
    .early_vsync          (flag_pulses[5]),
    .video_timeout        (flag_pulses[6]),
    .panel_underflow      (flag_pulses[7]),
    .mbist_done_event     (mbist_done_event),
    .host_req             (host_req),
    .host_table           (host_table),
    .host_we              (host_we),
    .host_index           (host_index),
    .host_wdata           (host_wdata),
    .host_ack_degamma     (owner_ack[0]),
    .host_rdata_degamma   (owner_rdata),
    .host_ack_backlight   (owner_ack[1]),
    .host_rdata_backlight (owner_rdata),
    .host_ack_compensate  (owner_ack[2]),
    .host_rdata_compensate(owner_rdata),
    .host_ack_solver      (owner_ack[3]),
    .host_rdata_solver    (owner_rdata)
  );

  jtag_tap u_jtag_tap (
    .jtag_tck        (jtag_tck),
    .jtag_trst_n     (jtag_trst_n),
    .jtag_tms        (jtag_tms),
    .jtag_tdi        (jtag_tdi),
    .jtag_tdo        (jtag_tdo),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_mode       (scan_mode),
    .mbist_start     (mbist_start),
    .mbist_stop      (mbist_stop),
    .mbist_done      (mbist_done),
    .mbist_running   (mbist_running),
    .mbist_fail      (mbist_fail),
    .mbist_fail_addr (mbist_fail_addr),
    .mbist_fail_macro(mbist_fail_macro)
  );

  mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .start_request    (mbist_start),
    .stop_request     (mbist_stop),
    .bist_ctl         (bist_ctl),
    .bist_err         (bist_err),
    .done             (mbist_done),
    .running          (mbist_running),
    .fail             (mbist_fail),
    .fail_addr        (mbist_fail_addr),
    .fail_macro       (mbist_fail_macro),
    .mbist_reset_req  (mbist_reset_req),
    .mbist_active     (mbist_active),
    .mbist_start_pulse(mbist_start_pulse),
    .mbist_done_event (mbist_done_event)
  );

  // Eleven macros in contract order, function ports idle
  localparam int RAM_WORDS[BIST_MACROS] = '{256, 512, 512, 512, 512, 512, 512, 512, 512, 512, 512};
  localparam int RAM_BITS[BIST_MACROS] = '{48, 32, 32, 64, 64, 16, 16, 16, 64, 32, 64};

  for (genvar macro = 0; macro < BIST_MACROS; macro++) begin : g_ram
    logic [RAM_BITS[macro]-1:0] dout;

    sram_1p #(.WORDS(RAM_WORDS[macro]), .BITS(RAM_BITS[macro])) u_ram (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .test_cg (test_cg),
      .men     (1'b0),
      .wen     (1'b0),
      .ren     (1'b0),
      .addr    ('0),
      .din     ('0),
      .dout    (dout),
      .bist    (bist_ctl),
      .bist_err(bist_err[macro])
    );
  end

  // Inject a stuck-at-1 cell into the spread macro on request
  logic inject_fault = 1'b0;

  always @(negedge clk) begin
    if (inject_fault) begin
      g_ram[BIST_SPREAD].u_ram.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300][5] = 1'b1;
    end
  end

  // Table owners with a programmable answer delay
  logic [63:0] table_memory [5][1024];
  int          ack_delay = 2;
  int          ack_delay_once = 0;
  int          host_requests = 0;
  int          bus_requests = 0;
  int          resync_pulses = 0;
  int          start_pulses = 0;
  int          done_events = 0;
  logic [3:0]  owner_of_table [5] = '{4'b0001, 4'b1000, 4'b0010, 4'b0100, 4'b0100};

  logic owner_busy = 1'b0;
  int   owner_count = 0;

  initial begin
    owner_ack = 4'd0;
    owner_rdata = 64'd0;
  end

  always @(posedge clk) begin
    owner_ack <= 4'd0;
    if (owner_busy) begin
      owner_count <= owner_count - 1;
      if (owner_count == 1) begin
        owner_busy <= 1'b0;
        if (host_we) begin
          table_memory[host_table][host_index] = host_wdata;
          if (host_table == TABLE_DEGAMMA) begin
            table_memory[host_table][host_index][63:48] = 16'd0;
          end
        end
        owner_rdata <= table_memory[host_table][host_index];
        owner_ack <= owner_of_table[host_table];
      end
    end else if (host_req && owner_ack == 4'd0) begin
      host_requests++;
      owner_busy <= 1'b1;
      owner_count <= (ack_delay_once > 0) ? ack_delay_once : ack_delay;
      ack_delay_once = 0;
    end
  end

  logic bus_req_last = 1'b0;

  always @(posedge clk) begin
    bus_req_last <= bus_req;
    if (bus_req && !bus_req_last) begin
      bus_requests++;
    end
    if (field_resync) begin
      resync_pulses++;
    end
    if (mbist_start_pulse) begin
      start_pulses++;
    end
    if (mbist_done_event) begin
      done_events++;
    end
  end

  // MISO moves only on rising SCLK or by the frame reset
  always @(spi_miso) begin
    if (!spi_sclk && !spi_cs_n && rst_n) begin
      $display("  MISS MISO changed away from a rising SCLK edge at %0t", $time);
      errors++;
    end
  end

  // Checks
  task automatic check(input string what, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected) begin
      $display("  MISS %s: got 0x%0h, expected 0x%0h", what, got, expected);
      errors++;
    end else begin
      $display("  ok   %s = 0x%0h", what, got);
    end
  endtask

  // SPI host, mode 0 at 10 MHz
  task automatic spi_edge(input logic mosi, output logic miso);
    spi_mosi = mosi;
    #(SCLK_HALF_NS);
    miso = spi_miso;
    spi_sclk = 1'b1;
    #(SCLK_HALF_NS);
    spi_sclk = 1'b0;
  endtask

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input int words,
                           input logic [31:0] wdata [8], output logic [31:0] rdata [8]);
    logic miso;
    logic [31:0] word;
    spi_cs_n = 1'b0;
    #(SCLK_HALF_NS);
    for (int index = 7; index >= 0; index--) spi_edge(command[index], miso);
    for (int index = 15; index >= 0; index--) spi_edge(address[index], miso);
    if (command == 8'h03) begin
      for (int index = 0; index < 8; index++) spi_edge(1'b0, miso);
      for (int word_index = 0; word_index < words; word_index++) begin
        for (int index = 31; index >= 0; index--) begin
          spi_edge(1'b0, miso);
          word[index] = miso;
        end
        rdata[word_index] = word;
      end
    end else begin
      for (int word_index = 0; word_index < words; word_index++) begin
        for (int index = 31; index >= 0; index--) spi_edge(wdata[word_index][index], miso);
      end
    end
    #(SCLK_HALF_NS);
    spi_cs_n = 1'b1;
    #(4 * SCLK_HALF_NS);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] wdata [8];
    logic [31:0] rdata [8];
    wdata[0] = value;
    spi_frame(8'h02, address, 1, wdata, rdata);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] wdata [8];
    logic [31:0] rdata [8];
    spi_frame(8'h03, address, 1, wdata, rdata);
    value = rdata[0];
  endtask

  task automatic spi_expect(input string what, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    spi_read(address, value);
    check(what, value, expected);
  endtask

  // JTAG host at 20 MHz, TDO sampled one falling edge after its change
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF_NS);
    tdo = jtag_tdo;
    jtag_tck = 1'b1;
    #(TCK_HALF_NS);
    jtag_tck = 1'b0;
  endtask

  task automatic tap_reset_to_idle();
    logic tdo;
    for (int index = 0; index < 5; index++) tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle, shift the IR and return to Run-Test/Idle
  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic tdo;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int index = 0; index < 4; index++) begin
      tck_cycle(index == 3, instruction[index], tdo);
      captured[index] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tck_cycle(index == length - 1, data_in[index], tdo);
      data_out[index] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
  endtask

  task automatic read_status(output logic [31:0] status);
    tap_ir(4'b1001);
    tap_shift_dr(27, 32'd0, status);
  endtask

  task automatic wait_done(input int limit_us);
    logic [31:0] status;
    int polls = 0;
    do begin
      #(1000);
      read_status(status);
      polls++;
    end while (!status[0] && polls < limit_us);
  endtask

  task automatic core_reset(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // Watchdog
  initial begin
    #(2_000_000);
    $display("  MISS watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [31:0] value;
    logic [31:0] wdata [8];
    logic [31:0] rdata [8];
    logic [31:0] status;
    logic [3:0]  captured;
    realtime     started;
    int          count_before;

    // Power up: TAP reset, then a minimum-length rst_n
    $display("test: reset and first SPI edge after rst_n");
    #(200);
    jtag_trst_n = 1'b1;
    core_reset(1000.0);
    #(1000);
    wdata[0] = 32'h0000_005A;
    spi_frame(8'h02, 16'h0007, 1, wdata, rdata);
    check("TARGET_MIX written on the first frame", 64'(target_mix), 64'h5A);
    spi_expect("TARGET_MIX read back", 16'h0007, 32'h5A);

    // A shorter wait than the specification asks, to show the margin
    core_reset(1000.0);
    #(150);
    spi_write(16'h0007, 32'h0000_0033);
    spi_expect("TARGET_MIX 150 ns after rst_n", 16'h0007, 32'h33);

    $display("test: reset values and read-only registers");
    core_reset(1000.0);
    #(1000);
    spi_expect("ID", 16'h0000, 32'h54434F4E);
    spi_expect("CONFIG", 16'h0001, 32'd4);
    spi_expect("CONTROL", 16'h0002, 32'h3);
    spi_expect("STATUS", 16'h0003, {18'd0, 6'b100110, 3'b101, 1'b0, 1'b0, 1'b1, 2'd2});
    spi_expect("FLAGS", 16'h0004, 32'h0);
    spi_expect("ZONE_SIZE", 16'h0005, (32'd60 << 16) | 32'd40);
    spi_expect("MEAN_MUL", 16'h0006, 32'd6991);
    spi_expect("TARGET_MIX", 16'h0007, 32'd0);
    spi_expect("DEFAULT_BL", 16'h0008, 32'hFFFF);
    spi_expect("LATCH_LINE", 16'h0009, 32'd0);
    spi_expect("VSYNC_TIMEOUT", 16'h000A, 32'd1000);
    spi_expect("SOLVE_CYCLES", 16'h000B, 32'd7168);
    spi_expect("undefined 0x000C", 16'h000C, 32'd0);
    spi_expect("undefined 0x0FFF", 16'h0FFF, 32'd0);
    spi_expect("undefined 0x7000", 16'h7000, 32'd0);
    spi_write(16'h0000, 32'hFFFF_FFFF);
    spi_expect("ID after a write", 16'h0000, 32'h54434F4E);

    $display("test: burst write and burst read with auto-increment");
    wdata[0] = 32'h00FF_00FF;
    wdata[1] = 32'h0000_1234;
    wdata[2] = 32'hFFFF_FFA5;
    wdata[3] = 32'h0001_8001;
    wdata[4] = 32'hFFFF_FFFF;
    wdata[5] = 32'h0000_BEEF;
    spi_frame(8'h02, 16'h0005, 6, wdata, rdata);
    spi_frame(8'h03, 16'h0005, 6, wdata, rdata);
    check("ZONE_SIZE", rdata[0], 32'h007F_007F);
    check("MEAN_MUL", rdata[1], 32'h1234);
    check("TARGET_MIX", rdata[2], 32'hA5);
    check("DEFAULT_BL", rdata[3], 32'h8001);
    check("LATCH_LINE", rdata[4], 32'h3FF);
    check("VSYNC_TIMEOUT", rdata[5], 32'hBEEF);
    check("zone_w_cfg port", 64'(zone_w_cfg), 64'h7F);
    check("latch_line port", 64'(latch_line), 64'h3FF);

    $display("test: CONTROL and sticky FLAGS");
    spi_write(16'h0002, 32'h0000_0000);
    check("pix_reset cleared", 64'(pix_reset), 64'd0);
    check("solver_reset cleared", 64'(solver_reset), 64'd0);
    count_before = resync_pulses;
    spi_write(16'h0002, 32'h0000_0006);
    check("FIELD_RESYNC pulses", 64'(resync_pulses - count_before), 64'd1);
    spi_expect("CONTROL reads without FIELD_RESYNC", 16'h0002, 32'h2);
    spi_write(16'h0002, 32'h0000_0000);
    @(posedge clk);
    flag_pulses <= 8'b1010_0101;
    @(posedge clk);
    flag_pulses <= 8'd0;
    spi_expect("FLAGS set", 16'h0004, 32'hA5);
    spi_write(16'h0004, 32'h0000_0081);
    spi_expect("FLAGS after clearing bits 0 and 7", 16'h0004, 32'h24);
    spi_write(16'h0004, 32'hFFFF_FFFF);
    spi_expect("FLAGS all cleared", 16'h0004, 32'h0);

    $display("test: table windows");
    ack_delay = 8;
    wdata[0] = 32'h1111_2222;
    wdata[1] = 32'hABCD_3333;
    spi_frame(8'h02, 16'h1006, 2, wdata, rdata);
    check("degamma[3] in the table", table_memory[TABLE_DEGAMMA][3], 64'h0000_3333_1111_2222);
    spi_frame(8'h03, 16'h1006, 2, wdata, rdata);
    check("degamma[3] low half (ack after 8 clk)", rdata[0], 32'h1111_2222);
    check("degamma[3] high half", rdata[1], 32'h0000_3333);

    wdata[0] = 32'h0102_0304;
    wdata[1] = 32'h0506_0708;
    wdata[2] = 32'h090A_0B0C;
    wdata[3] = 32'h0D0E_0F10;
    spi_frame(8'h02, 16'h2000 + 16'd2 * 16'd700, 4, wdata, rdata);
    check("coef[700]", table_memory[TABLE_COEF][700], 64'h0506_0708_0102_0304);
    check("coef[701]", table_memory[TABLE_COEF][701], 64'h0D0E_0F10_090A_0B0C);
    spi_frame(8'h03, 16'h2000 + 16'd2 * 16'd700, 4, wdata, rdata);
    check("coef[700] low", rdata[0], 32'h0102_0304);
    check("coef[700] high", rdata[1], 32'h0506_0708);
    check("coef[701] low", rdata[2], 32'h090A_0B0C);
    check("coef[701] high", rdata[3], 32'h0D0E_0F10);

    wdata[0] = 32'hCAFE_0001;
    wdata[1] = 32'h0000_0055;
    spi_frame(8'h02, 16'h3000 + 16'd2 * 16'd511, 2, wdata, rdata);
    check("spread[511]", table_memory[TABLE_SPREAD][511], 64'h0000_0055_CAFE_0001);

    count_before = host_requests;
    wdata[0] = 32'h1234_5678;
    wdata[1] = 32'h9999_9999;
    spi_frame(8'h02, 16'h4000 + 16'd2 * 16'd9, 2, wdata, rdata);
    check("recip[9] written by its even address", table_memory[TABLE_RECIP][9], 64'h1234_5678);
    check("recip odd write makes no access", 64'(host_requests - count_before), 64'd1);
    spi_frame(8'h03, 16'h4000 + 16'd2 * 16'd9, 2, wdata, rdata);
    check("recip[9] even", rdata[0], 32'h1234_5678);
    check("recip[9] odd reads 0", rdata[1], 32'h0);

    wdata[0] = 32'h7777_8888;
    wdata[1] = 32'h5555_6666;
    spi_frame(8'h02, 16'h5000 + 16'd2 * 16'd100, 2, wdata, rdata);
    spi_frame(8'h03, 16'h5001 + 16'd2 * 16'd100, 1, wdata, rdata);
    check("panel[100] high half alone", rdata[0], 32'h5555_6666);

    count_before = host_requests;
    spi_write(16'h1000 + 16'd2 * 16'd300 + 16'd1, 32'h1);
    spi_expect("degamma entry 300 is beyond the table", 16'h1000 + 16'd2 * 16'd300, 32'h0);
    check("no access beyond a table", 64'(host_requests - count_before), 64'd0);

    // An access that misses its launch edge reads 0; the next word still lands
    ack_delay_once = 150;
    spi_frame(8'h03, 16'h2000 + 16'd2 * 16'd700, 2, wdata, rdata);
    check("late table word reads 0", rdata[0], 32'h0);
    check("following word", rdata[1], 32'h0506_0708);

    $display("test: rst_n in mid-frame");
    begin
      logic miso;
      logic [95:0] frame_bits;
      int seen_requests;
      // the bits after rst_n rises would form a complete write frame
      frame_bits = {8'h02, 16'h0006, 16'h1234, 8'h02, 16'h0007, 32'h0000_00C3};
      spi_cs_n = 1'b0;
      #(SCLK_HALF_NS);
      for (int index = 0; index < 96; index++) begin
        if (index == 30) rst_n = 1'b0;
        if (index == 40) begin
          rst_n = 1'b1;
          seen_requests = bus_requests;
        end
        spi_edge(frame_bits[95 - index], miso);
      end
      // keep clocking a second frame's worth of bits inside the same select
      for (int index = 0; index < 88; index++) begin
        spi_edge((index % 3) == 0, miso);
        if (miso) begin
          $display("  MISS MISO driven during an ignored frame");
          errors++;
        end
      end
      #(SCLK_HALF_NS);
      spi_cs_n = 1'b1;
      #(4 * SCLK_HALF_NS);
      check("no request from the rest of the frame", 64'(bus_requests - seen_requests), 64'd0);
      check("TARGET_MIX back at reset", 64'(target_mix), 64'd0);
      check("MEAN_MUL back at reset", 64'(mean_mul), 64'd6991);
      spi_write(16'h0007, 32'h0000_0069);
      spi_expect("next frame works", 16'h0007, 32'h69);
    end

    // A read frame cut by rst_n returns nothing and the next read works
    begin
      logic miso;
      logic [7:0] read_command;
      read_command = 8'h03;
      spi_cs_n = 1'b0;
      #(SCLK_HALF_NS);
      for (int index = 0; index < 120; index++) begin
        if (index == 20) rst_n = 1'b0;
        if (index == 28) rst_n = 1'b1;
        spi_edge((index < 8) ? read_command[7 - index] : 1'b0, miso);
        if (index > 30 && miso) begin
          $display("  MISS MISO driven after rst_n in a read frame");
          errors++;
        end
      end
      #(SCLK_HALF_NS);
      spi_cs_n = 1'b1;
      #(4 * SCLK_HALF_NS);
      spi_expect("read after an interrupted read", 16'h0000, 32'h54434F4E);
    end

    $display("test: unknown command ignored");
    count_before = bus_requests;
    wdata[0] = 32'h0000_0011;
    spi_frame(8'h0B, 16'h0007, 1, wdata, rdata);
    check("no request from command 0x0B", 64'(bus_requests - count_before), 64'd0);

    $display("test: TAP IDCODE, IR capture and BYPASS at 20 MHz");
    jtag_trst_n = 1'b0;
    #(60);
    jtag_trst_n = 1'b1;
    tck_cycle(1'b0, 1'b0, captured[0]);
    tap_shift_dr(32, 32'd0, value);
    check("IDCODE on the first TCK edge after TRST", value, 32'h1057C0DB);
    tap_shift_ir(4'b1111, captured);
    check("Capture-IR", 64'(captured), 64'b0001);
    tap_shift_dr(8, 32'h0000_00B5, value);
    check("BYPASS delays by one", 64'(value[7:0]), 64'h6A);
    tap_shift_ir(4'b0011, captured);
    tap_shift_dr(8, 32'h0000_00C9, value);
    check("unknown code acts as BYPASS", 64'(value[7:0]), 64'h92);
    tap_reset_to_idle();
    tap_shift_dr(32, 32'd0, value);
    check("IDCODE after TMS reset", value, 32'h1057C0DB);

    $display("test: MBIST through the TAP");
    spi_write(16'h0002, 32'h0);
    count_before = start_pulses;
    tap_ir(4'b1000);
    started = $realtime;
    tap_shift_dr(2, 32'b01, value);
    #(2000);
    check("start pulse", 64'(start_pulses - count_before), 64'd1);
    check("MBIST_ACTIVE in STATUS", 64'(mbist_active), 64'd1);
    count_before = host_requests;
    spi_write(16'h3000, 32'h1);
    spi_write(16'h3001, 32'h2);
    spi_expect("table read blocked during MBIST", 16'h2000 + 16'd2 * 16'd700, 32'h0);
    check("no host access during MBIST", 64'(host_requests - count_before), 64'd0);
    spi_expect("STATUS.MBIST_ACTIVE", 16'h0003, {18'd0, 6'b100110, 3'b101, 1'b1, 1'b0, 1'b1, 2'd2});
    read_status(status);
    check("RUNNING while running", 64'(status[1:0]), 64'b10);
    wait_done(200);
    $display("  run took %0.1f us", ($realtime - started) / 1000.0);
    read_status(status);
    check("MBIST_STATUS clean run", 64'(status[26:0]), 64'h1);
    check("CONTROL set again by the end of MBIST", 64'({solver_reset, pix_reset}), 64'b11);
    check("table spread[511] still in the owner", table_memory[TABLE_SPREAD][511], 64'h0000_0055_CAFE_0001);

    $display("test: MBIST with a stuck-at-1 cell in the spread macro");
    inject_fault = 1'b1;
    tap_ir(4'b1000);
    tap_shift_dr(2, 32'b01, value);
    wait_done(200);
    read_status(status);
    check("DONE", 64'(status[0]), 64'd1);
    check("FAIL per macro", 64'(status[12:2]), 64'(11'b1 << BIST_SPREAD));
    check("first fail address", 64'(status[21:13]), 64'd300);
    check("first fail macro", 64'(status[25:22]), 64'(BIST_SPREAD));
    check("ANY_FAIL", 64'(status[26]), 64'd1);
    inject_fault = 1'b0;

    $display("test: TRST during MBIST requests a stop");
    count_before = done_events;
    tap_ir(4'b1000);
    started = $realtime;
    tap_shift_dr(2, 32'b01, value);
    #(5000);
    check("running count_before TRST", 64'(mbist_running), 64'd1);
    jtag_trst_n = 1'b0;
    #(60);
    jtag_trst_n = 1'b1;
    wait (!mbist_running);
    $display("  stopped %0.1f us after start", ($realtime - started) / 1000.0);
    check("stopped early", 64'(($realtime - started) < 30000.0), 64'd1);
    check("A_BIST_EN low after the stop", 64'(bist_ctl.mode), 64'd0);
    #(200);
    check("done event", 64'(done_events - count_before), 64'd1);
    tck_cycle(1'b0, 1'b0, captured[0]);
    read_status(status);
    check("DONE after a stop", 64'(status[1:0]), 64'b01);

    $display("test: STOP_REQ through MBIST_CTRL");
    tap_ir(4'b1000);
    started = $realtime;
    tap_shift_dr(2, 32'b01, value);
    #(3000);
    tap_shift_dr(2, 32'b10, value);
    wait (!mbist_running);
    check("STOP_REQ stopped early", 64'(($realtime - started) < 30000.0), 64'd1);

    $display("test: rst_n aborts MBIST and clears the TAP start");
    tap_shift_dr(2, 32'b01, value);
    #(3000);
    core_reset(1000.0);
    check("A_BIST_EN dropped by rst_n", 64'(bist_ctl.mode), 64'd0);
    #(3000);
    check("no run after rst_n", 64'(mbist_active), 64'd0);
    read_status(status);
    check("status cleared by rst_n", 64'(status[26:0]), 64'd0);

    $display("test: SCAN instruction and rst_n in test mode");
    tap_ir(4'b1010);
    check("SCAN ignored with test_mode low", 64'(scan_mode), 64'd0);
    test_mode = 1'b1;
    tap_ir(4'b1010);
    check("scan_mode set", 64'(scan_mode), 64'd1);
    check("scan_active", 64'(scan_active), 64'd1);
    core_reset(1000.0);
    check("scan_mode kept through rst_n in test mode", 64'(scan_mode), 64'd1);
    vid_data = 8'h96;
    pnl_data_func = 8'h3C;
    vid_de = 1'b1;
    #(10);
    check("pnl_data carries scan_out", 64'(pnl_data), 64'h96);
    check("scan_en follows vid_de", 64'(scan_en), 64'd1);
    check("test_cg", 64'(test_cg), 64'd1);
    check("reset bypass", 64'(reset_bypass), 64'd1);
    vid_de = 1'b0;
    #(10);
    check("scan_en low with vid_de low", 64'(scan_en), 64'd0);
    tap_ir(4'b0001);
    check("another instruction clears scan_mode", 64'(scan_mode), 64'd0);
    check("pnl_data carries the function", 64'(pnl_data), 64'h3C);
    tap_ir(4'b1010);
    test_mode = 1'b0;
    #(10);
    check("scan_active needs test_mode", 64'(scan_active), 64'd0);
    core_reset(1000.0);
    check("rst_n with test_mode low clears scan_mode", 64'(scan_mode), 64'd0);
    test_mode = 1'b1;
    tap_ir(4'b1010);
    jtag_trst_n = 1'b0;
    #(60);
    jtag_trst_n = 1'b1;
    check("TRST clears scan_mode", 64'(scan_mode), 64'd0);
    test_mode = 1'b0;

    #(1000);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks missed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
