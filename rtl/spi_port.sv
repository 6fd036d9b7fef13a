// SPI slave port

module spi_port (
  // Core side
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        rst_n,
  input  logic        scan_active,

  // Pins
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // Register bus (clk)
  output logic        bus_req,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata
);

  typedef enum logic [2:0] {
    PHASE_COMMAND,
    PHASE_ADDRESS,
    PHASE_DUMMY,
    PHASE_DATA,
    PHASE_IGNORE
  } phase_t;

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  logic        spi_hold;
  logic        cs_n_seen;
  logic        frame_rst_n;

  phase_t      phase;
  logic [4:0]  bit_count;
  logic        is_read;
  logic [30:0] shift_in;
  logic [15:0] address;
  logic [31:0] shift_out;
  logic [7:0]  command;
  logic [15:0] address_in;
  logic [31:0] word_in;
  logic        issue_write;
  logic        issue_read;
  logic        load_word;

  logic        request_toggle;
  logic        request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        ack_seen;

  logic        request_seen;
  logic        request_last;
  logic        ack_toggle;
  logic [31:0] read_word;

  // Hold the frame logic from core reset to the first spi_cs_n high
  sync_bit #(.RESET_VALUE(1'b0)) u_cs_n_sync (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .data_in (spi_cs_n),
    .data_out(cs_n_seen)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spi_hold <= 1'b1;
    end else if (cs_n_seen) begin
      spi_hold <= 1'b0;
    end
  end

  // Reset the frame logic between frames; scan takes it from rst_n alone.
  // Written as AND-OR so that rst_n passes without a hazard.
  assign frame_rst_n = rst_n && (scan_active || (!spi_cs_n && !spi_hold));

  // Assemble fields from the bits already shifted in
  assign command = {shift_in[6:0], spi_mosi};
  assign address_in = {shift_in[14:0], spi_mosi};
  assign word_in = {shift_in[30:0], spi_mosi};

  assign issue_write = (phase == PHASE_DATA) && !is_read && (bit_count == 5'd31);
  assign issue_read = ((phase == PHASE_ADDRESS) && is_read && (bit_count == 5'd15)) ||
                      ((phase == PHASE_DATA) && is_read && (bit_count == 5'd23));
  assign load_word = ((phase == PHASE_DUMMY) && (bit_count == 5'd7)) ||
                     ((phase == PHASE_DATA) && is_read && (bit_count == 5'd31));

  // Frame sequence on rising SCLK
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      phase <= PHASE_COMMAND;
      bit_count <= 5'd0;
      is_read <= 1'b0;
      shift_in <= '0;
      address <= '0;
    end else begin
      shift_in <= word_in[30:0];
      bit_count <= bit_count + 5'd1;

      case (phase)
        PHASE_COMMAND: begin
          if (bit_count == 5'd7) begin
            bit_count <= 5'd0;
            is_read <= (command == COMMAND_READ);
            if (command == COMMAND_WRITE || command == COMMAND_READ) begin
              phase <= PHASE_ADDRESS;
            end else begin
              phase <= PHASE_IGNORE;
            end
          end
        end

        PHASE_ADDRESS: begin
          if (bit_count == 5'd15) begin
            bit_count <= 5'd0;
            address <= is_read ? address_in + 16'd1 : address_in;
            phase <= is_read ? PHASE_DUMMY : PHASE_DATA;
          end
        end

        PHASE_DUMMY: begin
          if (bit_count == 5'd7) begin
            bit_count <= 5'd0;
            phase <= PHASE_DATA;
          end
        end

        PHASE_DATA: begin
          if (issue_write || issue_read) begin
            address <= address + 16'd1;
          end
        end

        default: begin
          bit_count <= 5'd0;
        end
      endcase
    end
  end

  // Launch MISO on rising SCLK, one period ahead of the host's sample
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_out <= '0;
    end else if (load_word) begin
      shift_out <= (ack_seen == request_toggle) ? read_word : 32'd0;
    end else begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[31];

  // Hold each request across the crossing; only rst_n clears it, so a
  // request issued on the last edge of a frame survives spi_cs_n rising
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_we <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else if (issue_write) begin
      request_toggle <= !request_toggle;
      request_we <= 1'b1;
      request_addr <= address;
      request_wdata <= word_in;
    end else if (issue_read) begin
      request_toggle <= !request_toggle;
      request_we <= 1'b0;
      request_addr <= (phase == PHASE_ADDRESS) ? address_in : address;
    end
  end

  sync_bit #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk     (spi_sclk),
    .rst_n   (rst_n),
    .data_in (ack_toggle),
    .data_out(ack_seen)
  );

  // Take each request into clk once its toggle has crossed
  sync_bit #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .data_in (request_toggle),
    .data_out(request_seen)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_last <= 1'b0;
      bus_req <= 1'b0;
      bus_we <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
      ack_toggle <= 1'b0;
      read_word <= '0;
    end else if (bus_req) begin
      if (bus_ack) begin
        bus_req <= 1'b0;
        read_word <= bus_rdata;
        ack_toggle <= !ack_toggle;
      end
    end else if (request_seen != request_last) begin
      request_last <= request_seen;
      bus_req <= 1'b1;
      bus_we <= request_we;
      bus_addr <= request_addr;
      bus_wdata <= request_wdata;
    end
  end

endmodule
