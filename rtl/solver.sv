// Gauss-Seidel LED solver

module solver
  import tcon_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_cg,

  // Solve requests
  input  logic        solve_req,
  input  logic [1:0]  solve_colour,
  input  logic        solve_stats_ram,
  input  logic [7:0]  target_mix,
  output logic        solve_done,
  output logic [1:0]  done_colour,
  output logic        busy,
  output logic        overrun,
  output logic [15:0] solve_cycles,

  // Host table bus
  input  logic        host_req,
  input  logic [2:0]  host_table,
  input  logic        host_we,
  input  logic [9:0]  host_index,
  input  logic [63:0] host_wdata,
  output logic        host_ack,
  output logic [63:0] host_rdata,

  // Statistics read port
  output logic        st_req,
  output logic        st_ram,
  output logic [8:0]  st_addr,
  input  logic        st_gnt,
  input  logic        st_rvalid,
  input  logic [31:0] st_rdata,

  // Field RAM write port
  output logic        fb_req,
  output logic [8:0]  fb_addr,
  output logic [15:0] fb_data,
  input  logic        fb_gnt,

  // MBIST
  input  bist_ctl_t   bist,
  output logic [3:0]  bist_err
);

  localparam int COEF_WORDS = 7 * ZONES;
  localparam logic [10:0] LAST_SWEEP_FIRST = 11'(7 * ZONES);
  localparam logic [10:0] SOLVE_ZONES = 11'(8 * ZONES);

  // Column destinations in solver_mac
  localparam logic [1:0] DEST_NEXT = 2'd0;
  localparam logic [1:0] DEST_ROW_COL0 = 2'd1;
  localparam logic [1:0] DEST_ROW_COL1 = 2'd2;

  logic        solver_clk;
  logic        start;
  logic        advance;
  logic        running;
  logic [1:0]  colour;

  // Zone counter: zone m (modulo 2048, 2047 before the first zone) and phase 0..12,
  // in which slots 2 phase and 2 phase + 1 of zone m are multiplied. Zone 1024 only
  // finishes zone 1023.
  logic [10:0] zone;
  logic [3:0]  phase;
  logic [10:0] zone_plus1;
  logic [10:0] zone_plus2;

  // Host access to the coefficient RAMs
  logic        host_take;
  logic        host_go;
  logic        host_wait;
  logic        host_rest;
  logic        host_ram_1;
  logic        host_ram_2;

  // Coefficient reads
  logic [9:0]  coef_index;
  logic        coef_issue;
  logic        coef_ram_1;
  logic        coef_ram_2;
  logic        coef_expect_1;
  logic        coef_expect_2;
  logic        coef_take;
  logic        coef_load;
  logic [63:0] coef_dout0;
  logic [63:0] coef_dout1;
  logic [63:0] coef_data;
  logic [63:0] coef_word;
  logic        zone_done;
  logic        coef0_men;
  logic        coef1_men;

  // Iterate RAM 0 (iterates) and 1 (targets)
  logic        column_slot;
  logic [10:0] column_zone;
  logic [2:0]  column_row;
  logic        column_prefetch;
  logic [3:0]  column_row_base;
  logic        column_first_sweep;
  logic signed [4:0] column_grid_row;
  logic [3:0]  column_col;
  logic        column_read;
  logic [1:0]  column_dest;
  logic        column_slot_1;
  logic        column_read_1;
  logic [1:0]  column_dest_1;
  logic [2:0]  column_row_1;
  logic        column_slot_2;
  logic        column_read_2;
  logic [1:0]  column_dest_2;
  logic [2:0]  column_row_2;
  logic [15:0] iter0_dout;
  logic [15:0] iter0_data;
  logic        iter0_write;
  logic        iter0_men;
  logic [8:0]  iter0_addr;
  logic        target_read;
  logic        target_expect_1;
  logic        target_expect_2;
  logic [15:0] iter1_dout;
  logic [15:0] iter1_data;
  logic        iter1_men;
  logic [8:0]  iter1_addr;
  logic        target_write;
  logic [6:0]  target_zone;
  logic [15:0] target_value;
  logic [7:0]  targets_written;
  logic [6:0]  st_zone;

  // Update and field writes
  logic [15:0] update;
  logic        field_push;
  logic        field_full;
  logic        field_empty;
  logic [7:0]  field_written;
  logic        field_write;

  // Stalls
  logic        target_stall;
  logic        field_stall;

  // Cycle count
  logic        counting;
  logic [15:0] cycle_count;

  // Gate the solver clock while idle; the host path and the macros run on clk
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (solve_req || busy || solve_done || overrun),
    .test_enable(test_cg),
    .gated_clk  (solver_clk)
  );

  // Take a host coefficient access into the next cycle, then wait for its data.
  // The registered slot keeps the host bus out of the solver's stall logic.
  assign host_take = host_req && host_table == TABLE_COEF && !host_go && !host_wait && !host_ack && !host_rest;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_go <= 1'b0;
      host_wait <= 1'b0;
      host_ack <= 1'b0;
      host_rest <= 1'b0;
      host_ram_1 <= 1'b0;
      host_ram_2 <= 1'b0;
    end else begin
      host_go <= host_take;
      host_wait <= host_go;
      host_ack <= host_wait;
      host_rest <= host_ack;
      if (host_go) host_ram_1 <= host_index[9];
      host_ram_2 <= host_ram_1;
    end
  end

  assign host_rdata = host_ram_2 ? coef_dout1 : coef_dout0;

  // Accept a request when idle, drop it when busy
  assign start = solve_req && !busy;

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      overrun <= 1'b0;
      solve_done <= 1'b0;
      done_colour <= '0;
      colour <= '0;
      st_ram <= 1'b0;
    end else begin
      overrun <= solve_req && busy;
      solve_done <= field_write && field_written == 8'(ZONES - 1);
      if (start) begin
        busy <= 1'b1;
        colour <= solve_colour;
        st_ram <= solve_stats_ram;
      end else if (field_write && field_written == 8'(ZONES - 1)) begin
        busy <= 1'b0;
        done_colour <= colour;
      end
    end
  end

  // Step the zone counter while no stall holds it
  assign advance = running && !host_go && !target_stall && !field_stall;
  assign zone_plus1 = zone + 11'd1;
  assign zone_plus2 = zone + 11'd2;

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      zone <= '0;
      phase <= '0;
    end else if (start) begin
      running <= 1'b1;
      zone <= '1;
      phase <= 4'd10;
    end else if (advance) begin
      if (zone == SOLVE_ZONES && phase == 4'd5) begin
        running <= 1'b0;
      end
      if (phase == 4'd12) begin
        phase <= '0;
        zone <= zone_plus1;
      end else begin
        phase <= phase + 1'b1;
      end
    end
  end

  // Read each word three cycles before its first multiply: words 2 to 6 of zone m in
  // the odd phases 1 to 9, words 0 and 1 of zone m + 1 in phases 10 and 12
  always_comb begin
    case (phase)
      4'd1, 4'd3, 4'd5, 4'd7, 4'd9: coef_issue = advance && !zone[10];
      4'd10, 4'd12: coef_issue = advance && !zone_plus1[10];
      default: coef_issue = 1'b0;
    endcase
  end

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_index <= '0;
    end else if (start) begin
      coef_index <= '0;
    end else if (coef_issue) begin
      coef_index <= (coef_index == 10'(COEF_WORDS - 1)) ? 10'd0 : coef_index + 1'b1;
    end
  end

  assign coef0_men = (host_go && !host_index[9]) || (coef_issue && !coef_index[9]);
  assign coef1_men = (host_go && host_index[9]) || (coef_issue && coef_index[9]);

  sram_1p #(.WORDS(512), .BITS(64)) u_coef_ram0 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .test_cg (test_cg),
    .men     (coef0_men),
    .wen     (host_go && host_we),
    .ren     (!(host_go && host_we)),
    .addr    (host_go ? host_index[8:0] : coef_index[8:0]),
    .din     (host_wdata),
    .dout    (coef_dout0),
    .bist    (bist),
    .bist_err(bist_err[0])
  );

  sram_1p #(.WORDS(512), .BITS(64)) u_coef_ram1 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .test_cg (test_cg),
    .men     (coef1_men),
    .wen     (host_go && host_we),
    .ren     (!(host_go && host_we)),
    .addr    (host_go ? host_index[8:0] : coef_index[8:0]),
    .din     (host_wdata),
    .dout    (coef_dout1),
    .bist    (bist),
    .bist_err(bist_err[1])
  );

  // Follow coefficient words to the lanes
  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_ram_1 <= 1'b0;
      coef_ram_2 <= 1'b0;
      coef_expect_1 <= 1'b0;
      coef_expect_2 <= 1'b0;
    end else begin
      coef_ram_1 <= coef_index[9];
      coef_ram_2 <= coef_ram_1;
      if (start) begin
        coef_expect_1 <= 1'b0;
        coef_expect_2 <= 1'b0;
      end else if (advance) begin
        coef_expect_1 <= coef_issue;
        coef_expect_2 <= coef_expect_1;
      end
    end
  end

  assign coef_take = advance && coef_expect_2;

  solver_skid #(.WIDTH(64)) u_coef_skid (
    .clk  (solver_clk),
    .rst_n(rst_n),
    .issue(coef_issue),
    .dout (coef_ram_2 ? coef_dout1 : coef_dout0),
    .take (coef_take),
    .data (coef_data)
  );

  // Register the word ahead of the multipliers and hold it for its two slot pairs
  assign coef_load = phase[0] || phase == 4'd12;

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_word <= '0;
    end else if (start) begin
      coef_word <= '0;
    end else if (advance && coef_load) begin
      coef_word <= coef_expect_2 ? coef_data : 64'd0;
    end
  end

  // Fetch the new window column: rows -2 and -1 in phases 10 and 11 for zone m + 2,
  // rows 0 to 2 in phases 0 to 2 for zone m + 1. For zone columns 14 and 15 the
  // slots fetch columns 0 and 1 of the next zone row instead.
  always_comb begin
    column_slot = 1'b0;
    column_row = 3'd0;
    column_zone = zone_plus1;
    case (phase)
      4'd10: begin column_slot = 1'b1; column_row = 3'd0; column_zone = zone_plus2; end
      4'd11: begin column_slot = 1'b1; column_row = 3'd1; column_zone = zone_plus2; end
      4'd0: begin column_slot = 1'b1; column_row = 3'd2; end
      4'd1: begin column_slot = 1'b1; column_row = 3'd3; end
      4'd2: begin column_slot = 1'b1; column_row = 3'd4; end
      default: ;
    endcase

    column_prefetch = column_zone[3:0] >= 4'd14;
    if (column_prefetch) begin
      column_row_base = {1'b0, column_zone[6:4]} + 4'd1;
      column_first_sweep = column_zone[10:7] == 4'd0 && column_zone[6:4] != 3'd7;
      column_col = {3'd0, column_zone[0]};
      column_dest = column_zone[0] ? DEST_ROW_COL1 : DEST_ROW_COL0;
    end else begin
      column_row_base = {1'b0, column_zone[6:4]};
      column_first_sweep = column_zone[10:7] == 4'd0;
      column_col = column_zone[3:0] + 4'd2;
      column_dest = DEST_NEXT;
    end
    column_grid_row = $signed({1'b0, column_row_base[2:0]}) + $signed({2'b0, column_row}) - 5'sd2;

    // Read only neighbours inside the grid that sweep 1 has already solved
    column_read = column_slot && !column_zone[10] && column_grid_row >= 0 && column_grid_row <= 7
                  && !(column_first_sweep && column_row >= 3'd2);
  end

  // Write the update of zone m - 1 in phase 5
  assign zone_done = zone != 11'd0 && zone <= SOLVE_ZONES;
  assign iter0_write = advance && phase == 4'd5 && zone_done;
  assign iter0_men = iter0_write || (advance && column_read);
  assign iter0_addr = iter0_write ? {2'b00, zone[6:0] - 7'd1}
                                  : {2'b00, column_grid_row[2:0], column_col};

  sram_1p #(.WORDS(512), .BITS(16)) u_iter_ram0 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .test_cg (test_cg),
    .men     (iter0_men),
    .wen     (iter0_write),
    .ren     (!iter0_write),
    .addr    (iter0_addr),
    .din     (update),
    .dout    (iter0_dout),
    .bist    (bist),
    .bist_err(bist_err[2])
  );

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_slot_1 <= 1'b0;
      column_read_1 <= 1'b0;
      column_dest_1 <= '0;
      column_row_1 <= '0;
      column_slot_2 <= 1'b0;
      column_read_2 <= 1'b0;
      column_dest_2 <= '0;
      column_row_2 <= '0;
    end else if (start) begin
      column_slot_1 <= 1'b0;
      column_read_1 <= 1'b0;
      column_slot_2 <= 1'b0;
      column_read_2 <= 1'b0;
    end else if (advance) begin
      column_slot_1 <= column_slot;
      column_read_1 <= column_read;
      column_dest_1 <= column_dest;
      column_row_1 <= column_row;
      column_slot_2 <= column_slot_1;
      column_read_2 <= column_read_1;
      column_dest_2 <= column_dest_1;
      column_row_2 <= column_row_1;
    end
  end

  solver_skid #(.WIDTH(16)) u_iter0_skid (
    .clk  (solver_clk),
    .rst_n(rst_n),
    .issue(advance && column_read),
    .dout (iter0_dout),
    .take (advance && column_slot_2 && column_read_2),
    .data (iter0_data)
  );

  // Read the target of zone m in phase 3; in sweep 1 wait until it has been copied
  assign target_read = advance && phase == 4'd3 && !zone[10];
  assign target_stall = phase == 4'd3 && zone[10:7] == 4'd0 && {1'b0, zone[6:0]} >= targets_written;

  solver_target u_target (
    .clk        (solver_clk),
    .rst_n      (rst_n),
    .start      (start),
    .enable     (busy),
    .target_mix (target_mix),
    .st_req     (st_req),
    .st_zone    (st_zone),
    .st_gnt     (st_gnt),
    .st_rvalid  (st_rvalid),
    .st_rdata   (st_rdata),
    .write_allow(!target_read && busy),
    .write_en   (target_write),
    .write_zone (target_zone),
    .write_data (target_value),
    .written    (targets_written)
  );

  assign st_addr = {colour, st_zone};
  assign iter1_men = target_read || target_write;
  assign iter1_addr = target_read ? {2'b00, zone[6:0]} : {2'b00, target_zone};

  sram_1p #(.WORDS(512), .BITS(16)) u_iter_ram1 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .test_cg (test_cg),
    .men     (iter1_men),
    .wen     (!target_read),
    .ren     (target_read),
    .addr    (iter1_addr),
    .din     (target_value),
    .dout    (iter1_dout),
    .bist    (bist),
    .bist_err(bist_err[3])
  );

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_expect_1 <= 1'b0;
      target_expect_2 <= 1'b0;
    end else if (start) begin
      target_expect_1 <= 1'b0;
      target_expect_2 <= 1'b0;
    end else if (advance) begin
      target_expect_1 <= target_read;
      target_expect_2 <= target_expect_1;
    end
  end

  solver_skid #(.WIDTH(16)) u_iter1_skid (
    .clk  (solver_clk),
    .rst_n(rst_n),
    .issue(target_read),
    .dout (iter1_dout),
    .take (advance && target_expect_2),
    .data (iter1_data)
  );

  // Window, lanes and zone update
  solver_mac u_mac (
    .clk           (solver_clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .clear         (start),
    .phase         (phase),
    .row_first     (zone[3:0] == 4'd0),
    .column_pair_first(zone[3:1] == 3'd0),
    .next_row_first(zone_plus1[3:0] == 4'd0),
    .coef          (coef_word),
    .column_load   (column_slot_2),
    .column_dest   (column_dest_2),
    .column_row    (column_row_2),
    .column_data   (column_read_2 ? iter0_data : 16'd0),
    .target_load   (target_expect_2),
    .target_data   (iter1_data),
    .update        (update)
  );

  // Queue the updates of sweep 8 for the field RAM
  assign field_push = advance && phase == 4'd5 && zone_done && zone > LAST_SWEEP_FIRST;
  assign field_stall = phase == 4'd5 && zone_done && zone > LAST_SWEEP_FIRST && field_full;
  assign field_write = fb_req && fb_gnt;

  solver_fifo #(.WIDTH(16), .DEPTH(4)) u_field_queue (
    .clk      (solver_clk),
    .rst_n    (rst_n),
    .clear    (start),
    .push     (field_push),
    .push_data(update),
    .pop      (field_write),
    .head     (fb_data),
    .empty    (field_empty),
    .full     (field_full)
  );

  assign fb_req = !field_empty;
  assign fb_addr = {colour, field_written[6:0]};

  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_written <= '0;
    end else if (start) begin
      field_written <= '0;
    end else if (field_write) begin
      field_written <= field_written + 1'b1;
    end
  end

  // Count cycles from the first statistics read to the last field write
  always_ff @(posedge solver_clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      cycle_count <= '0;
      solve_cycles <= '0;
    end else if (start) begin
      counting <= 1'b0;
      cycle_count <= '0;
    end else begin
      if (st_req && st_gnt && !counting) begin
        counting <= 1'b1;
        cycle_count <= 16'd1;
      end else if (counting && cycle_count != 16'hFFFF) begin
        cycle_count <= cycle_count + 1'b1;
      end
      if (field_write && field_written == 8'(ZONES - 1)) begin
        counting <= 1'b0;
        solve_cycles <= (cycle_count == 16'hFFFF) ? cycle_count : cycle_count + 1'b1;
      end
    end
  end

endmodule
