// MBIST run through the TAP on the chip netlist

`timescale 1ns / 1ps

module mbist_tap_tb;

  localparam realtime VID_CLK_PERIOD = 13.333;
  localparam realtime TCK_PERIOD = 50.0;
  localparam int MACROS = 11;

  // The shortest rst_n is 1 us at any core clock, because it must span four cycles of a 4 MHz pixel clock
  localparam realtime RST_LENGTH = 1000.0;

  // Waits and bounds in clk cycles
  localparam int SETTLE_CYCLES = 240;
  localparam int DONE_TIMEOUT_CYCLES = 31680;
  localparam int STOP_BOUND_CYCLES = 4200;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        test_mode = 0;
  logic        vid_clk = 0;
  logic [23:0] vid_data = '0;
  logic        vid_de = 0;
  logic        vid_hsync = 0;
  logic        vid_vsync = 0;
  logic        spi_sclk = 0;
  logic        spi_cs_n = 1;
  logic        spi_mosi = 0;
  logic        jtag_tck = 0;
  logic        jtag_tms = 1;
  logic        jtag_tdi = 0;
  logic        jtag_trst_n = 0;

  wire         pnl_clk;
  wire  [7:0]  pnl_data;
  wire  [1:0]  pnl_field;
  wire         pnl_de;
  wire         pnl_hsync;
  wire         pnl_vsync;
  wire         led_clk;
  wire  [3:0]  led_data;
  wire         led_latch;
  wire         spi_miso;
  wire         jtag_tdo;

  tcon_chip dut (.*);

  realtime clk_period = 8.333;

  // Take the core clock period before the clock starts
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2) clk = !clk;
  end

  always #(VID_CLK_PERIOD / 2) vid_clk = !vid_clk;

  int errors = 0;

  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  localparam string TAP_NAMES [16] = '{"Test-Logic-Reset", "Run-Test/Idle", "Select-DR", "Capture-DR",
                                       "Shift-DR", "Exit1-DR", "Pause-DR", "Exit2-DR", "Update-DR",
                                       "Select-IR", "Capture-IR", "Shift-IR", "Exit1-IR", "Pause-IR",
                                       "Exit2-IR", "Update-IR"};

  // Step the testbench's own copy of the TAP state
  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms);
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
    if (!jtag_trst_n) begin
      tap_state <= TAP_RESET;
    end else begin
      tap_state <= tap_next(tap_state, jtag_tms);
    end
  end

  int tdo_released [16];
  int tdo_driven [16];
  int tdo_released_in_trst = 0;
  int tdo_held = 0;
  int tdo_errors = 0;

  function automatic void tdo_error(input string text);
    if (tdo_errors < 10) begin
      $display("mbist: ERROR %t: %s", $realtime, text);
    end
    tdo_errors++;
    errors++;
  endfunction

  // Judge TDO in a TCK low phase: high impedance outside Shift-IR and Shift-DR and while TRST is low
  function automatic void tdo_check_low();
    if (!jtag_trst_n) begin
      if (jtag_tdo !== 1'bz) begin
        tdo_error($sformatf("jtag_tdo is %b while jtag_trst_n is low, expected z", jtag_tdo));
      end else begin
        tdo_released_in_trst++;
      end
    end else if (tap_state inside {TAP_SHIFT_IR, TAP_SHIFT_DR}) begin
      if ($isunknown(jtag_tdo)) begin
        tdo_error($sformatf("jtag_tdo is %b in %s, expected a driven bit", jtag_tdo, TAP_NAMES[tap_state]));
      end else begin
        tdo_driven[tap_state]++;
      end
    end else begin
      if (jtag_tdo !== 1'bz) begin
        tdo_error($sformatf("jtag_tdo is %b in %s, expected z", jtag_tdo, TAP_NAMES[tap_state]));
      end else begin
        tdo_released[tap_state]++;
      end
    end
  endfunction

  function automatic void tdo_report();
    int other = 0;
    foreach (tdo_released[state]) begin
      if (!(state inside {TAP_RESET, TAP_IDLE, TAP_PAUSE_IR, TAP_PAUSE_DR})) begin
        other += tdo_released[state];
      end
    end
    $display("mbist: TDO z in Test-Logic-Reset %0d, Run-Test/Idle %0d, Pause-IR %0d, Pause-DR %0d, other states %0d, jtag_trst_n low %0d; driven in Shift-IR %0d, Shift-DR %0d; held %0d high phases; %0d errors",
             tdo_released[TAP_RESET], tdo_released[TAP_IDLE], tdo_released[TAP_PAUSE_IR],
             tdo_released[TAP_PAUSE_DR], other, tdo_released_in_trst, tdo_driven[TAP_SHIFT_IR],
             tdo_driven[TAP_SHIFT_DR], tdo_held, tdo_errors);
    foreach (tdo_released[state]) begin
      if (state inside {TAP_RESET, TAP_IDLE, TAP_PAUSE_IR, TAP_PAUSE_DR} && tdo_released[state] == 0) begin
        tdo_error($sformatf("TDO never judged in %s", TAP_NAMES[state]));
      end
    end
    if (tdo_released_in_trst == 0) begin
      tdo_error("TDO never judged with jtag_trst_n low");
    end
    if (tdo_driven[TAP_SHIFT_IR] == 0 || tdo_driven[TAP_SHIFT_DR] == 0) begin
      tdo_error("TDO never judged in Shift-IR and Shift-DR");
    end
  endfunction

  // Step TCK once: TDO is taken and judged before the rising edge, and must hold through the high phase
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD / 2);
    tdo = jtag_tdo;
    tdo_check_low();
    jtag_tck = 1;
    #(TCK_PERIOD / 4);
    if (jtag_tdo !== tdo) begin
      tdo_error($sformatf("jtag_tdo went from %b to %b after the rising TCK edge into %s", tdo, jtag_tdo,
                          TAP_NAMES[tap_state]));
    end else begin
      tdo_held++;
    end
    #(TCK_PERIOD / 4);
    jtag_tck = 0;
  endtask

  // Shift one register from Run-Test/Idle through Update and back to Run-Test/Idle, with a stop in
  // Pause for pause cycles after the first bits if first is not 0
  task automatic tap_shift(input logic ir, input int length, input logic [31:0] data_in,
                           output logic [31:0] data_out, input int first = 0, input int pause = 0);
    logic tdo;
    data_out = 'x;
    tck_cycle(1, 0, tdo);
    if (ir) begin
      tck_cycle(1, 0, tdo);
    end
    tck_cycle(0, 0, tdo);
    tck_cycle(0, 0, tdo);
    for (int index = 0; index < length; index++) begin
      tck_cycle(index == length - 1 || index == first - 1, data_in[index], tdo);
      data_out[index] = tdo;
      if (index == first - 1) begin
        tck_cycle(0, 0, tdo);
        for (int cycle = 0; cycle < pause; cycle++) begin
          tck_cycle(0, 0, tdo);
        end
        tck_cycle(1, 0, tdo);
        tck_cycle(0, 0, tdo);
      end
    end
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
  endtask

  task automatic load_instruction(input logic [3:0] code, input int first = 0, input int pause = 0);
    logic [31:0] captured;
    tap_shift(1, 4, {28'd0, code}, captured, first, pause);
    if (captured[3:0] !== 4'b0001) begin
      $display("mbist: ERROR Capture-IR read %b, expected 0001", captured[3:0]);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] unused;
    logic        tdo;
    int          expect_macro;
    int          expect_address;
    logic [10:0] expect_fail;
    bit          seen_running;
    realtime     start_time;
    realtime     done_time;
    int          polls;
    string       stop_kind;
    bit          stopped;
    realtime     stop_time;

    $timeformat(-9, 0, " ns", 0);
    expect_macro = -1;
    expect_address = 0;
    void'($value$plusargs("expect_macro=%d", expect_macro));
    void'($value$plusargs("expect_address=%h", expect_address));
    expect_fail = (expect_macro >= 0) ? 11'(1) << expect_macro : '0;
    stop_kind = "";
    void'($value$plusargs("stop=%s", stop_kind));
    stopped = 0;

    // Reset at the minimum lengths with the clocks running
    #(TCK_PERIOD);
    tdo_check_low();
    #(TCK_PERIOD);
    jtag_trst_n = 1;
    #(RST_LENGTH - 2 * TCK_PERIOD);
    rst_n = 1;

    // Let the core leave reset, and start the TAP on a whole TCK period
    #(TCK_PERIOD * $ceil(SETTLE_CYCLES * clk_period / TCK_PERIOD));
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);

    // Check the length of MBIST_CTRL: a marker must come out behind its 2 bits, and START stays 0.
    // Both shifts stop in Pause on the way.
    load_instruction(4'b1000, 2, 2);
    tap_shift(0, 8, 32'b00_110101, unused, 5, 3);
    if (unused[7:0] !== 8'b110101_00) begin
      $display("mbist: ERROR MBIST_CTRL shifted out %b, expected 11010100 for a 2-bit register", unused[7:0]);
      errors++;
    end

    // Start March C- with MBIST_CTRL.START
    tap_shift(0, 2, 32'b01, unused);
    start_time = $realtime;
    $display("mbist: %t: START written", $realtime);

    // Poll MBIST_STATUS until DONE, or for DONE_TIMEOUT_CYCLES of clk
    load_instruction(4'b1001);
    seen_running = 0;
    polls = 0;
    do begin
      #(100 * TCK_PERIOD);
      tap_shift(0, 27, '0, status);
      polls++;
      $display("mbist: %t: status %07h done %b running %b fail %011b", $realtime, status[26:0],
               status[0], status[1], status[12:2]);
      if (status[1] === 1'b1) begin
        seen_running = 1;
      end

      // Ask a running test to stop, by STOP_REQ or by the TAP reset
      if (stop_kind != "" && !stopped && status[1] === 1'b1) begin
        stopped = 1;
        stop_time = $realtime;
        if (stop_kind == "trst") begin
          jtag_trst_n = 0;
          #(TCK_PERIOD / 2);
          tdo_check_low();
          #(TCK_PERIOD / 2);
          jtag_trst_n = 1;
          tck_cycle(0, 0, tdo);
        end else begin
          load_instruction(4'b1000);
          tap_shift(0, 2, 32'b10, unused);
        end
        $display("mbist: %t: stop requested by %s", $realtime, stop_kind == "trst" ? "jtag_trst_n" : "STOP_REQ");
        load_instruction(4'b1001);
      end
    end while (status[0] !== 1'b1 && $realtime - start_time < DONE_TIMEOUT_CYCLES * clk_period);
    done_time = $realtime;

    if (stop_kind != "") begin
      if (!stopped || done_time - start_time > STOP_BOUND_CYCLES * clk_period) begin
        $display("mbist: ERROR the stop did not end the run early");
        errors++;
      end else begin
        $display("mbist: DONE seen %0.1f us after the stop request", (done_time - stop_time) / 1000.0);
      end
    end

    // Read the status once more, through Pause-DR: it must hold, with a marker behind its 27 bits
    tap_shift(0, 32, 32'b10011, unused, 14, 2);
    if (unused[26:0] !== status[26:0] || unused[31:27] !== 5'b10011) begin
      $display("mbist: ERROR second status read %b, expected the marker 10011 behind %b", unused, status[26:0]);
      errors++;
    end

    // Judge the final status
    if (status[0] !== 1'b1) begin
      $display("mbist: ERROR DONE not seen after %0d polls", polls);
      errors++;
    end
    if (!seen_running) begin
      $display("mbist: ERROR RUNNING never seen");
      errors++;
    end
    if ($isunknown(status[26:0])) begin
      $display("mbist: ERROR status holds unknown bits: %b", status[26:0]);
      errors++;
    end
    if (status[1] !== 1'b0) begin
      $display("mbist: ERROR RUNNING still set with DONE");
      errors++;
    end
    if (status[12:2] !== expect_fail) begin
      $display("mbist: ERROR FAIL is %011b, expected %011b", status[12:2], expect_fail);
      errors++;
    end
    if (status[26] !== (expect_macro >= 0)) begin
      $display("mbist: ERROR ANY_FAIL is %b", status[26]);
      errors++;
    end
    if (expect_macro >= 0 && (status[25:22] !== 4'(expect_macro) || status[21:13] !== 9'(expect_address))) begin
      $display("mbist: ERROR first fail macro %0d address 0x%03h, expected macro %0d address 0x%03h",
               status[25:22], status[21:13], expect_macro, expect_address);
      errors++;
    end
    $display("mbist: DONE %b ANY_FAIL %b FAIL %011b first fail macro %0d address 0x%03h, %0.1f us after START",
             status[0], status[26], status[12:2], status[25:22], status[21:13],
             (done_time - start_time) / 1000.0);

    tdo_report();

    if (errors == 0) begin
      $display("MBIST PASS");
    end else begin
      $display("MBIST FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #1ms;
    $display("mbist: ERROR watchdog expired");
    $display("MBIST FAIL");
    $finish;
  end

endmodule
