// Solver unit testbench

`timescale 1ns / 1ps

module solver_tb;
  import tcon_pkg::*;

  localparam int TIMEOUT_CYCLES = 20000;
  localparam int SOLVE_GOAL = 8 * 128 * 13 + 64;

  real period_ns = 8.333;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        test_cg = 1'b0;
  logic        solve_req = 1'b0;
  logic [1:0]  solve_colour = '0;
  logic        solve_stats_ram = 1'b0;
  logic [7:0]  target_mix = '0;
  logic        solve_done;
  logic [1:0]  done_colour;
  logic        busy;
  logic        overrun;
  logic [15:0] solve_cycles;
  logic        host_req = 1'b0;
  logic [2:0]  host_table = '0;
  logic        host_we = 1'b0;
  logic [9:0]  host_index = '0;
  logic [63:0] host_wdata = '0;
  logic        host_ack;
  logic [63:0] host_rdata;
  logic        st_req;
  logic        st_ram;
  logic [8:0]  st_addr;
  logic        st_gnt = 1'b1;
  logic        st_rvalid = 1'b0;
  logic [31:0] st_rdata = '0;
  logic        fb_req;
  logic [8:0]  fb_addr;
  logic [15:0] fb_data;
  logic        fb_gnt = 1'b1;
  bist_ctl_t   bist = '0;
  logic [3:0]  bist_err;

  solver dut (.*);

  // Clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("solver_tb: clock period %0.3f ns", period_ns);
    end
    forever #(period_ns / 2.0) clk = !clk;
  end

  // Memories of the bench
  logic [31:0] stats_mem [2][512];
  logic [15:0] field_mem [512];
  logic [63:0] coef_mem [1024];
  logic [15:0] expected [128];

  int errors = 0;
  int field_writes = 0;
  int stats_reads = 0;
  int host_acks = 0;
  int overruns = 0;
  int dones = 0;
  int solve_colour_now = 0;

  // Grant patterns
  int st_gnt_percent = 100;
  int fb_gnt_percent = 100;
  int st_gap = 0;
  int fb_gap = 0;

  task automatic fail(input string message);
    errors++;
    $display("solver_tb: ERROR at %0t: %s", $time, message);
  endtask

  // Drive grants, with occasional long gaps
  always @(negedge clk) begin
    if (st_gap > 0) begin
      st_gap--;
      st_gnt <= 1'b0;
    end else begin
      if (st_gnt_percent < 100 && $urandom_range(0, 199) == 0) st_gap = $urandom_range(10, 60);
      st_gnt <= $urandom_range(0, 99) < st_gnt_percent;
    end
    if (fb_gap > 0) begin
      fb_gap--;
      fb_gnt <= 1'b0;
    end else begin
      if (fb_gnt_percent < 100 && $urandom_range(0, 299) == 0) fb_gap = $urandom_range(10, 60);
      fb_gnt <= $urandom_range(0, 99) < fb_gnt_percent;
    end
  end

  // Statistics RAM: data two cycles after a grant
  logic       st_pipe_valid = 1'b0;
  logic [8:0] st_pipe_addr = '0;
  logic       st_pipe_ram = 1'b0;

  always @(posedge clk) begin
    st_pipe_valid <= st_req && st_gnt;
    st_pipe_addr <= st_addr;
    st_pipe_ram <= st_ram;
    st_rvalid <= st_pipe_valid;
    st_rdata <= st_pipe_valid ? stats_mem[st_pipe_ram][st_pipe_addr] : $urandom;
    if (st_req && st_gnt) begin
      stats_reads++;
      if (st_addr[8:7] != 2'(solve_colour_now)) fail($sformatf("stats read outside the colour region: %0d", st_addr));
    end
  end

  // Field RAM
  always @(posedge clk) begin
    if (fb_req && fb_gnt) begin
      field_mem[fb_addr] <= fb_data;
      field_writes++;
      if (fb_addr[8:7] != 2'(solve_colour_now)) fail($sformatf("field write outside the colour region: %0d", fb_addr));
    end
    if (host_ack) host_acks++;
    if (overrun) overruns++;
    if (solve_done) dones++;
    if (bist_err != 0) fail("bist_err raised in functional mode");
  end

  // Host table bus
  task automatic host_access(input logic write, input logic [2:0] table_id, input logic [9:0] index,
                             input logic [63:0] wdata, output logic [63:0] rdata);
    int wait_cycles = 0;
    @(negedge clk);
    host_req = 1'b1;
    host_table = table_id;
    host_we = write;
    host_index = index;
    host_wdata = wdata;
    @(negedge clk);
    while (!host_ack) begin
      wait_cycles++;
      if (wait_cycles > 20) begin
        fail("host access not acknowledged");
        break;
      end
      @(negedge clk);
    end
    rdata = host_rdata;
    host_req = 1'b0;
    host_wdata = $urandom;
  endtask

  task automatic coef_write(input int index, input logic [63:0] data);
    logic [63:0] unused;
    host_access(1'b1, TABLE_COEF, 10'(index), data, unused);
    coef_mem[index] = data;
  endtask

  task automatic coef_check(input int index);
    logic [63:0] data;
    host_access(1'b0, TABLE_COEF, 10'(index), 64'd0, data);
    if (data !== coef_mem[index]) fail($sformatf("coef %0d read %h, expected %h", index, data, coef_mem[index]));
  endtask

  // Coefficient sets: 0 random, 1 strong left neighbour, 2 large reciprocals
  function automatic logic [63:0] coef_word(input int kind, input int k);
    logic [15:0] slot [4];
    for (int s = 0; s < 4; s++) begin
      int j = 4 * k + s;
      if (j == 24) begin
        case (kind)
          1: slot[s] = 16'($urandom_range(3000, 5000));
          2: slot[s] = 16'($urandom_range(4096, 65535));
          default: slot[s] = 16'($urandom_range(2048, 6144));
        endcase
      end else if (j > 24) begin
        slot[s] = '0;
      end else if (j == 23 && kind == 1) begin
        slot[s] = 16'($urandom_range(40000, 65535));
      end else begin
        case (kind)
          1: slot[s] = 16'($urandom_range(0, 1000));
          2: slot[s] = 16'($urandom_range(0, 65535));
          default: slot[s] = 16'($urandom_range(0, 4095));
        endcase
      end
    end
    return {slot[3], slot[2], slot[1], slot[0]};
  endfunction

  task automatic load_coefs(input int kind);
    $display("solver_tb: loading coefficient set %0d", kind);
    for (int i = 0; i < 1024; i++) begin
      coef_write(i, (i < 896) ? coef_word(kind, i % 7) : {$urandom, $urandom});
    end
    for (int n = 0; n < 48; n++) begin
      coef_check((n < 24) ? $urandom_range(0, 511) : $urandom_range(512, 1023));
    end
  endtask

  // Random statistics for both RAMs
  task automatic fill_stats();
    for (int r = 0; r < 2; r++) begin
      for (int a = 0; a < 512; a++) begin
        logic [15:0] zmax = 16'($urandom);
        logic [15:0] mean = ($urandom_range(0, 3) == 0) ? 16'($urandom) : 16'($urandom_range(0, zmax));
        stats_mem[r][a] = {mean, zmax};
      end
    end
  endtask

  // Reference solve from the formulas of the specification
  function automatic logic [15:0] coef_slot(input int zone, input int slot);
    logic [63:0] word = coef_mem[7 * zone + slot / 4];
    return word[16 * (slot % 4) +: 16];
  endfunction

  task automatic reference(input int colour, input int ram, input logic [7:0] mix);
    longint target [128];
    longint x [128];
    for (int z = 0; z < 128; z++) begin
      logic [31:0] word = stats_mem[ram][colour * 128 + z];
      longint zmax = word[15:0];
      longint mean = word[31:16];
      longint excess = (zmax > mean) ? zmax - mean : 0;
      target[z] = zmax - ((excess * mix) >> 8);
      x[z] = 0;
    end
    for (int sweep = 1; sweep <= 8; sweep++) begin
      for (int z = 0; z < 128; z++) begin
        int zr = z / 16;
        int zc = z % 16;
        longint sum = 0;
        longint difference;
        longint value;
        for (int j = 0; j < 24; j++) begin
          int p = (j < 11) ? j : (j < 23) ? j + 2 : 11;
          int nr = zr + p / 5 - 2;
          int nc = zc + p % 5 - 2;
          if (nr >= 0 && nr < 8 && nc >= 0 && nc < 16) begin
            sum += longint'(coef_slot(z, j)) * x[nr * 16 + nc];
          end
        end
        difference = target[z] - (sum >> 16);
        value = (difference * longint'(coef_slot(z, 24))) >>> 12;
        x[z] = (value < 0) ? 0 : (value > 65535) ? 65535 : value;
      end
    end
    for (int z = 0; z < 128; z++) expected[z] = 16'(x[z]);
  endtask

  // Solve requests
  task automatic request(input int colour, input int ram, input logic [7:0] mix);
    @(negedge clk);
    if (busy) fail("request while busy");
    solve_req = 1'b1;
    solve_colour = 2'(colour);
    solve_stats_ram = ram[0];
    target_mix = mix;
    solve_colour_now = colour;
    @(negedge clk);
    solve_req = 1'b0;
    target_mix = 8'($urandom);
    if (!busy) fail("busy not raised after a request");
  endtask

  task automatic wait_done(input int colour, output int cycles);
    int waited = 0;
    while (!solve_done) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail("solve did not complete");
        cycles = -1;
        return;
      end
    end
    if (done_colour != 2'(colour)) fail($sformatf("done_colour %0d, expected %0d", done_colour, colour));
    if (busy) fail("busy still high with solve_done");
    cycles = solve_cycles;
  endtask

  task automatic compare(input string name, input int colour);
    int mismatches = 0;
    int clamped_low = 0;
    int clamped_high = 0;
    for (int z = 0; z < 128; z++) begin
      if (field_mem[colour * 128 + z] !== expected[z]) begin
        mismatches++;
        if (mismatches <= 8) begin
          $display("solver_tb:   zone %0d: %0d, expected %0d", z, field_mem[colour * 128 + z], expected[z]);
        end
      end
      if (expected[z] == 0) clamped_low++;
      if (expected[z] == 16'hFFFF) clamped_high++;
    end
    if (mismatches != 0) fail($sformatf("%s: %0d of 128 zones differ", name, mismatches));
    else $display("solver_tb: %s: 128 zones match (%0d at 0, %0d at 65535)", name, clamped_low, clamped_high);
  endtask

  task automatic solve_and_check(input string name, input int colour, input int ram, input logic [7:0] mix);
    int cycles;
    int writes_before = field_writes;
    for (int z = 0; z < 128; z++) field_mem[colour * 128 + z] = 16'($urandom);
    reference(colour, ram, mix);
    request(colour, ram, mix);
    wait_done(colour, cycles);
    @(negedge clk);
    if (field_writes - writes_before != 128) fail($sformatf("%s: %0d field writes", name, field_writes - writes_before));
    $display("solver_tb: %s: colour %0d, stats RAM %0d, mix %0d, solve_cycles %0d", name, colour, ram, mix, cycles);
    compare(name, colour);
  endtask

  // Watchdog
  initial begin
    #(period_ns * 400000);
    $display("solver_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Tests
  initial begin
    logic [63:0] data;
    int cycles;
    int count_before;

    fill_stats();
    repeat (5) @(negedge clk);
    core_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (busy || st_req || fb_req || solve_done || overrun || host_ack) fail("outputs active after reset");

    $display("solver_tb: other tables get no acknowledge");
    @(negedge clk);
    host_req = 1'b1;
    host_table = TABLE_SPREAD;
    repeat (8) @(negedge clk);
    host_req = 1'b0;
    if (host_acks != 0) fail("acknowledge for a table the solver does not own");

    $display("solver_tb: coefficient access with the solver in reset");
    rst_n = 1'b0;
    coef_write(5, 64'h0123_4567_89AB_CDEF);
    coef_write(600, 64'hFEDC_BA98_7654_3210);
    coef_check(5);
    coef_check(600);
    rst_n = 1'b1;

    // Nominal solve with full grants
    load_coefs(0);
    solve_and_check("nominal", 0, 0, 8'd128);
    cycles = solve_cycles;
    $display("FIGURE solve_cycles %0d", cycles);
    if (cycles > SOLVE_GOAL) fail($sformatf("solve_cycles %0d above the goal %0d", cycles, SOLVE_GOAL));

    // Other colours and stats RAMs, with random grants
    st_gnt_percent = 70;
    fb_gnt_percent = 40;
    solve_and_check("random grants", 1, 1, 8'($urandom));
    solve_and_check("random grants, mix 255", 2, 0, 8'd255);
    st_gnt_percent = 15;
    fb_gnt_percent = 10;
    solve_and_check("sparse grants", 0, 1, 8'd0);
    st_gnt_percent = 100;
    fb_gnt_percent = 100;

    // Strong left-neighbour coupling
    load_coefs(1);
    solve_and_check("left coupling", 2, 1, 8'($urandom));
    fb_gnt_percent = 60;
    solve_and_check("left coupling, random field grants", 1, 0, 8'($urandom));
    fb_gnt_percent = 100;

    // Wide reciprocals and couplings
    load_coefs(2);
    solve_and_check("wide coefficients", 0, 0, 8'($urandom));

    // Rounding edge: zone 1 sees P = 65535 from its left neighbour alone
    $display("solver_tb: loading the rounding case");
    for (int i = 0; i < 896; i++) coef_write(i, (i % 7 == 6) ? 64'd4096 : 64'd0);
    coef_write(6, 64'hFFFF);
    coef_write(7 + 5, {16'd1, 48'd0});
    stats_mem[1][256] = {16'd60000, 16'd60000};
    stats_mem[1][257] = {16'd60000, 16'd60000};
    solve_and_check("rounding edge", 2, 1, 8'd0);
    if (field_mem[257] !== 16'd60000) fail("rounding edge: zone 1 is not 60000");

    // A request while busy is dropped and flagged
    $display("solver_tb: overrun");
    load_coefs(0);
    for (int z = 0; z < 128; z++) field_mem[128 + z] = 16'($urandom);
    reference(1, 1, 8'd77);
    count_before = overruns;
    request(1, 1, 8'd77);
    repeat (3000) @(negedge clk);
    solve_req = 1'b1;
    solve_colour = 2'd2;
    @(negedge clk);
    solve_req = 1'b0;
    if (!overrun) fail("no overrun pulse for a request while busy");
    @(negedge clk);
    if (overrun) fail("overrun longer than one cycle");
    wait_done(1, cycles);
    @(negedge clk);
    compare("overrun", 1);
    repeat (50) @(negedge clk);
    if (overruns - count_before != 1) fail($sformatf("%0d overrun pulses", overruns - count_before));
    if (busy) fail("the dropped request started a solve");

    // Host reads and same-value writes during a solve keep the result
    $display("solver_tb: host accesses during a solve");
    st_gnt_percent = 80;
    fb_gnt_percent = 80;
    for (int z = 0; z < 128; z++) field_mem[z] = 16'($urandom);
    reference(0, 0, 8'd200);
    request(0, 0, 8'd200);
    while (busy) begin
      automatic int index = $urandom_range(0, 1023);
      if ($urandom_range(0, 1)) coef_check(index);
      else coef_write(index, coef_mem[index]);
      repeat ($urandom_range(0, 30)) @(negedge clk);
    end
    count_before = field_writes;
    compare("host during solve", 0);
    cycles = solve_cycles;
    $display("solver_tb: host during solve: solve_cycles %0d", cycles);
    st_gnt_percent = 100;
    fb_gnt_percent = 100;

    // A changed coefficient during a solve: completion only
    $display("solver_tb: coefficient write during a solve");
    request(2, 1, 8'd10);
    repeat (2000) @(negedge clk);
    coef_write(300, coef_word(0, 300 % 7));
    coef_write(800, coef_word(0, 800 % 7));
    wait_done(2, cycles);
    $display("solver_tb: changed coefficients: completed, solve_cycles %0d", cycles);

    // Back-to-back request right after completion
    solve_and_check("after write", 2, 1, 8'd10);

    repeat (20) @(negedge clk);
    $display("solver_tb: %0d stats reads, %0d field writes, %0d host acknowledges", stats_reads, field_writes, host_acks);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
