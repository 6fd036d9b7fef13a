// Scan shift test of the chip netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int SEGMENT = 800;
  localparam int CYCLES = 5 * SEGMENT;
  localparam int WALKING_ZERO = 2 * SEGMENT + 100;
  localparam realtime SHIFT_PERIOD = 40.0;
  localparam realtime TCK_PERIOD = 50.0;

  wire         clk;
  logic        rst_n = 0;
  logic        test_mode = 1;
  wire         vid_clk;
  logic [23:0] vid_data = '0;
  logic        vid_de = 0;
  logic        vid_hsync = 0;
  logic        vid_vsync = 0;
  wire         spi_sclk;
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

  logic shift_clock = 0;
  assign clk = shift_clock;
  assign vid_clk = shift_clock;
  assign spi_sclk = shift_clock;

  int expected_length [CHAINS];
  int measured_length [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  logic stream [CHAINS][CYCLES];
  logic [7:0] captured [CYCLES];
  int errors = 0;

  // Follow the TAP state from TMS: only Shift-IR and Shift-DR may drive TDO
  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  localparam string TAP_NAMES [16] = '{"Test-Logic-Reset", "Run-Test/Idle", "Select-DR", "Capture-DR",
                                       "Shift-DR", "Exit1-DR", "Pause-DR", "Exit2-DR", "Update-DR",
                                       "Select-IR", "Capture-IR", "Shift-IR", "Exit1-IR", "Pause-IR",
                                       "Exit2-IR", "Update-IR"};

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

  int tdo_errors = 0;

  function automatic void tdo_expect_z(input string where);
    if (jtag_tdo !== 1'bz) begin
      if (tdo_errors < 10) begin
        $display("scan: ERROR %t: jtag_tdo is %b %s, expected z", $realtime, jtag_tdo, where);
      end
      tdo_errors++;
    end
  endfunction

  // Step TCK once: TDO is taken before the rising edge, and judged against the TAP state
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD / 2);
    tdo = jtag_tdo;
    if (!(tap_state inside {TAP_SHIFT_IR, TAP_SHIFT_DR})) begin
      tdo_expect_z({"in ", TAP_NAMES[tap_state]});
    end else if ($isunknown(tdo)) begin
      $display("scan: ERROR %t: jtag_tdo is %b in %s, expected a driven bit", $realtime, tdo,
               TAP_NAMES[tap_state]);
      tdo_errors++;
    end
    jtag_tck = 1;
    #(TCK_PERIOD / 2);
    jtag_tck = 0;
  endtask

  // Load an instruction from Run-Test/Idle and return to it
  task automatic load_instruction(input logic [3:0] code, output logic [3:0] captured_ir);
    logic tdo;
    tck_cycle(1, 0, tdo);
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
    tck_cycle(0, 0, tdo);
    for (int index = 0; index < 4; index++) begin
      tck_cycle(index == 3, code[index], tdo);
      captured_ir[index] = tdo;
    end
    tck_cycle(1, 0, tdo);
    tck_cycle(0, 0, tdo);
  endtask

  // Build each chain's stream: zeros, a walking one, ones with a walking zero, random, zeros
  function automatic void build_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [15:0] lfsr = 16'hACE1 ^ (16'h1111 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < SEGMENT) begin
          stream[chain][cycle] = 1'b0;
        end else if (cycle < 2 * SEGMENT) begin
          stream[chain][cycle] = (cycle == SEGMENT);
        end else if (cycle < 3 * SEGMENT) begin
          stream[chain][cycle] = (cycle != WALKING_ZERO);
        end else if (cycle < 4 * SEGMENT) begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          stream[chain][cycle] = lfsr[0];
        end else begin
          stream[chain][cycle] = 1'b0;
        end
      end
    end
  endfunction

  initial begin
    logic [3:0] captured_ir;
    logic tdo;
    realtime shift_start;
    int early_unknowns;

    $timeformat(-9, 0, " ns", 0);

    // Hold spi_cs_n low with +spi_cs_low: in scan the SPI reset must follow rst_n alone
    if ($test$plusargs("spi_cs_low")) begin
      spi_cs_n = 0;
    end
    $display("scan: spi_cs_n held at %b", spi_cs_n);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $display("scan: no +length%0d given", chain);
        $display("SCAN FAIL");
        $finish;
      end
      if (expected_length[chain] < 1 || expected_length[chain] >= SEGMENT - 50) begin
        $display("scan: chain %0d length %0d does not fit the test's segments of %0d cycles", chain,
                 expected_length[chain], SEGMENT);
        $display("SCAN FAIL");
        $finish;
      end
    end
    build_streams();

    // Reset the TAP and the core in test mode
    #100;
    jtag_trst_n = 1;
    #100;
    rst_n = 1;
    #100;
    tck_cycle(0, 0, tdo);

    // Enter scan through the TAP
    load_instruction(4'b1010, captured_ir);
    $display("scan: %t: SCAN loaded, Capture-IR gave %b", $realtime, captured_ir);
    if (captured_ir !== 4'b0001) begin
      $display("scan: ERROR Capture-IR read %b, expected 0001", captured_ir);
      errors++;
    end
    for (int index = 0; index < 4; index++) begin
      tck_cycle(0, 0, tdo);
    end

    // Shift every chain at once; inputs change and outputs are taken at the falling edge
    vid_de = 1;
    #(SHIFT_PERIOD / 2);
    shift_start = $realtime;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        vid_data[chain] = stream[chain][cycle];
      end
      #(SHIFT_PERIOD / 2);
      shift_clock = 1;
      #(SHIFT_PERIOD / 2);
      shift_clock = 0;
      captured[cycle] = pnl_data;
      tdo_expect_z("in Run-Test/Idle during the chain shift");
      if (cycle % SEGMENT == SEGMENT - 1) begin
        $display("scan: %t: %0d of %0d shift cycles", $realtime, cycle + 1, CYCLES);
      end
    end
    vid_de = 0;
    $display("scan: shifted %0d cycles in %0.1f us", CYCLES, ($realtime - shift_start) / 1000.0);

    // Measure each chain from its walking one, then compare the whole stream
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = expected_length[chain];
      measured_length[chain] = -1;
      for (int cycle = SEGMENT; cycle < CYCLES; cycle++) begin
        if (captured[cycle][chain] === 1'b1) begin
          measured_length[chain] = cycle - SEGMENT + 1;
          break;
        end
      end
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      early_unknowns = 0;
      for (int cycle = 0; cycle < length - 1 && cycle < CYCLES; cycle++) begin
        early_unknowns += $isunknown(captured[cycle][chain]);
      end
      for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
        automatic logic want = stream[chain][cycle - length + 1];
        automatic logic seen = captured[cycle][chain];
        if ($isunknown(seen)) begin
          if (unknowns[chain] < 3) begin
            $display("scan: ERROR chain %0d cycle %0d: output is %b after the flush", chain, cycle, seen);
          end
          unknowns[chain]++;
        end else if (seen !== want) begin
          if (mismatches[chain] < 3) begin
            $display("scan: ERROR chain %0d cycle %0d: read %b, expected %b", chain, cycle, seen, want);
          end
          mismatches[chain]++;
        end
      end
      $display("scan: chain %0d length %0d expected %0d mismatches %0d unknown %0d (%0d unknown before the flush)",
               chain, measured_length[chain], length, mismatches[chain], unknowns[chain], early_unknowns);
      if (measured_length[chain] != length || mismatches[chain] != 0 || unknowns[chain] != 0) begin
        errors++;
      end
    end

    $display("scan: jtag_tdo %0d errors", tdo_errors);
    errors += tdo_errors;

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #1ms;
    $display("scan: ERROR watchdog expired");
    $display("SCAN FAIL");
    $finish;
  end

endmodule
