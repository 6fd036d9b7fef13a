// Register file and table windows

module regs
  import tcon_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Register bus from spi_port
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,

  // Settings
  output logic [6:0]  zone_w_cfg,
  output logic [6:0]  zone_h_cfg,
  output logic [15:0] mean_mul,
  output logic [7:0]  target_mix,
  output logic [15:0] default_bl,
  output logic [9:0]  latch_line,
  output logic [15:0] vsync_timeout,
  output logic        pix_reset,
  output logic        solver_reset,
  output logic        field_resync,

  // Status
  input  logic [1:0]  field_id,
  input  logic        frame_parity,
  input  logic        solver_busy,
  input  logic        mbist_active,
  input  logic [2:0]  field_valid,
  input  logic [5:0]  stats_valid,
  input  logic [15:0] solve_cycles,

  // Flag pulses
  input  logic        overrun,
  input  logic        short_line,
  input  logic        long_line,
  input  logic        short_field,
  input  logic        long_field,
  input  logic        early_vsync,
  input  logic        video_timeout,
  input  logic        panel_underflow,
  input  logic        mbist_done_event,

  // Host table bus
  output logic        host_req,
  output logic [2:0]  host_table,
  output logic        host_we,
  output logic [9:0]  host_index,
  output logic [63:0] host_wdata,
  input  logic        host_ack_degamma,
  input  logic [63:0] host_rdata_degamma,
  input  logic        host_ack_backlight,
  input  logic [63:0] host_rdata_backlight,
  input  logic        host_ack_compensate,
  input  logic [63:0] host_rdata_compensate,
  input  logic        host_ack_solver,
  input  logic [63:0] host_rdata_solver
);

  localparam logic [31:0] ID_VALUE = 32'h54434F4E;

  logic [7:0]  flags;
  logic [31:0] staging;
  logic        host_half;

  logic        start;
  logic        is_register;
  logic        is_window;
  logic [2:0]  window_table;
  logic [10:0] window_entry;
  logic        half;
  logic        entry_valid;
  logic        table_wide;
  logic        table_access;
  logic        table_write;
  logic [31:0] register_value;
  logic [7:0]  flag_pulses;
  logic [7:0]  flag_clear;

  logic        owner_ack;
  logic [63:0] owner_rdata;

  // Decode the address
  assign start = bus_req && !bus_ack && !host_req;
  assign is_register = (bus_addr[15:12] == 4'h0);
  assign is_window = (bus_addr[15:12] >= 4'h1) && (bus_addr[15:12] <= 4'h5);
  assign window_table = bus_addr[14:12] - 3'd1;
  assign window_entry = bus_addr[11:1];
  assign half = bus_addr[0];

  always_comb begin
    case (window_table)
      TABLE_DEGAMMA: entry_valid = (window_entry < 11'd256);
      TABLE_COEF:    entry_valid = (window_entry < 11'd1024);
      default:       entry_valid = (window_entry < 11'd512);
    endcase
  end

  assign table_wide = (window_table != TABLE_RECIP);

  // Only whole-word writes and reads of a present half reach a table
  assign table_write = bus_we && (table_wide ? half : !half);
  assign table_access = is_window && entry_valid && !mbist_active &&
                        (bus_we ? table_write : (table_wide || !half));

  // Read registers
  always_comb begin
    register_value = 32'd0;
    if (bus_addr[11:4] == 8'h00) begin
      case (bus_addr[3:0])
        4'h0: register_value = ID_VALUE;
        4'h1: register_value = MAC_LANES;
        4'h2: register_value = {30'd0, solver_reset, pix_reset};
        4'h3: register_value = {18'd0, stats_valid, field_valid, mbist_active, solver_busy,
                                frame_parity, field_id};
        4'h4: register_value = {24'd0, flags};
        4'h5: register_value = {9'd0, zone_h_cfg, 9'd0, zone_w_cfg};
        4'h6: register_value = {16'd0, mean_mul};
        4'h7: register_value = {24'd0, target_mix};
        4'h8: register_value = {16'd0, default_bl};
        4'h9: register_value = {22'd0, latch_line};
        4'hA: register_value = {16'd0, vsync_timeout};
        4'hB: register_value = {16'd0, solve_cycles};
        default: register_value = 32'd0;
      endcase
    end
  end

  // Write registers
  logic write_register;
  logic [3:0] register_index;

  assign write_register = start && bus_we && is_register && (bus_addr[11:4] == 8'h00);
  assign register_index = bus_addr[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_w_cfg <= 7'd40;
      zone_h_cfg <= 7'd60;
      mean_mul <= 16'd6991;
      target_mix <= 8'd0;
      default_bl <= 16'hFFFF;
      latch_line <= 10'd0;
      vsync_timeout <= 16'd1000;
      pix_reset <= 1'b1;
      solver_reset <= 1'b1;
      field_resync <= 1'b0;
    end else begin
      field_resync <= write_register && (register_index == 4'h2) && bus_wdata[2];

      if (write_register) begin
        case (register_index)
          4'h2: begin
            pix_reset <= bus_wdata[0];
            solver_reset <= bus_wdata[1];
          end
          4'h5: begin
            zone_w_cfg <= bus_wdata[6:0];
            zone_h_cfg <= bus_wdata[22:16];
          end
          4'h6: mean_mul <= bus_wdata[15:0];
          4'h7: target_mix <= bus_wdata[7:0];
          4'h8: default_bl <= bus_wdata[15:0];
          4'h9: latch_line <= bus_wdata[9:0];
          4'hA: vsync_timeout <= bus_wdata[15:0];
          default: ;
        endcase
      end

      // Set both resets again when MBIST ends
      if (mbist_done_event) begin
        pix_reset <= 1'b1;
        solver_reset <= 1'b1;
      end
    end
  end

  // Keep flags until written with ones; a new event wins
  assign flag_pulses = {panel_underflow, video_timeout, early_vsync, long_field, short_field,
                        long_line, short_line, overrun};
  assign flag_clear = (write_register && (register_index == 4'h4)) ? bus_wdata[7:0] : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 8'd0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_pulses;
    end
  end

  // Stage the low half of a wide table write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= 32'd0;
    end else if (start && bus_we && is_window && table_wide && !half) begin
      staging <= bus_wdata;
    end
  end

  // Select the answering owner
  always_comb begin
    case (host_table)
      TABLE_DEGAMMA: begin
        owner_ack = host_ack_degamma;
        owner_rdata = host_rdata_degamma;
      end
      TABLE_COEF: begin
        owner_ack = host_ack_solver;
        owner_rdata = host_rdata_solver;
      end
      TABLE_SPREAD: begin
        owner_ack = host_ack_backlight;
        owner_rdata = host_rdata_backlight;
      end
      default: begin
        owner_ack = host_ack_compensate;
        owner_rdata = host_rdata_compensate;
      end
    endcase
  end

  // Serve the bus; MBIST drops a table access that is waiting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ack <= 1'b0;
      bus_rdata <= 32'd0;
      host_req <= 1'b0;
      host_table <= 3'd0;
      host_we <= 1'b0;
      host_index <= 10'd0;
      host_wdata <= 64'd0;
      host_half <= 1'b0;
    end else begin
      bus_ack <= 1'b0;

      if (host_req) begin
        if (owner_ack) begin
          host_req <= 1'b0;
          bus_ack <= 1'b1;
          bus_rdata <= host_half ? owner_rdata[63:32] : owner_rdata[31:0];
          if (host_half && host_table == TABLE_DEGAMMA) begin
            bus_rdata <= {16'd0, owner_rdata[47:32]};
          end
        end else if (mbist_active) begin
          host_req <= 1'b0;
          bus_ack <= 1'b1;
          bus_rdata <= 32'd0;
        end
      end else if (start) begin
        if (table_access) begin
          host_req <= 1'b1;
          host_table <= window_table;
          host_we <= bus_we;
          host_index <= window_entry[9:0];
          host_wdata <= {bus_wdata, staging};
          host_half <= half;
          if (window_table == TABLE_RECIP) begin
            host_wdata <= {32'd0, bus_wdata};
          end
        end else begin
          bus_ack <= 1'b1;
          bus_rdata <= (is_register && !bus_we) ? register_value : 32'd0;
        end
      end
    end
  end

endmodule
