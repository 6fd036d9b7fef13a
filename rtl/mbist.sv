// March C- controller for all macros

module mbist
  import tcon_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // TAP requests (jtag_tck domain)
  input  logic                   start_request,
  input  logic                   stop_request,

  // Collars
  output bist_ctl_t              bist_ctl,
  input  logic [BIST_MACROS-1:0] bist_err,

  // Status to the TAP
  output logic                   done,
  output logic                   running,
  output logic [BIST_MACROS-1:0] fail,
  output logic [8:0]             fail_addr,
  output logic [3:0]             fail_macro,

  // Core
  output logic                   mbist_reset_req,
  output logic                   mbist_active,
  output logic                   mbist_start_pulse,
  output logic                   mbist_done_event
);

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_QUIET,
    STEP_ENTER,
    STEP_MARCH,
    STEP_LEAVE,
    STEP_RELEASE
  } step_t;

  localparam logic [8:0] LAST_ADDR = 9'd511;

  step_t      step;
  logic [3:0] wait_count;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;
  logic       stop_pending;
  logic       start_seen;
  logic       start_last;
  logic       stop_seen;

  logic       element_down;
  logic       element_reads;
  logic       element_writes;
  logic       read_expect;
  logic       write_value;
  logic       op_read;
  logic       last_op;
  logic       element_end;

  logic       access_mode;
  logic       access_men;
  logic       access_wen;
  logic       access_ren;
  logic [8:0] access_addr;
  logic       access_data;
  logic       compare;
  logic [8:0] compare_addr;
  logic       compare_expect;

  logic       read_stage;
  logic [8:0] read_addr_stage;
  logic       read_expect_stage;
  logic [8:0] error_addr;
  logic       any_error;
  logic [3:0] first_macro;

  // Bring the TAP requests into clk
  sync_bit #(.RESET_VALUE(1'b0)) u_start_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (start_request),
    .data_out(start_seen)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_stop_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (stop_request),
    .data_out(stop_seen)
  );

  // Describe the March elements
  always_comb begin
    element_down = 1'b0;
    element_reads = 1'b1;
    element_writes = 1'b1;
    read_expect = 1'b0;
    write_value = 1'b0;
    case (element)
      3'd0: element_reads = 1'b0;
      3'd1: write_value = 1'b1;
      3'd2: read_expect = 1'b1;
      3'd3: begin
        element_down = 1'b1;
        write_value = 1'b1;
      end
      3'd4: begin
        element_down = 1'b1;
        read_expect = 1'b1;
      end
      default: element_writes = 1'b0;
    endcase
  end

  assign op_read = element_reads && !second_op;
  assign last_op = !(element_reads && element_writes) || second_op;
  assign element_end = last_op && (address == (element_down ? 9'd0 : LAST_ADDR));

  // Sequence the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      wait_count <= 4'd0;
      element <= 3'd0;
      address <= 9'd0;
      second_op <= 1'b0;
      stop_pending <= 1'b0;
      start_last <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      mbist_active <= 1'b0;
      mbist_start_pulse <= 1'b0;
      mbist_done_event <= 1'b0;
      access_mode <= 1'b0;
      access_men <= 1'b0;
      access_wen <= 1'b0;
      access_ren <= 1'b0;
      access_addr <= 9'd0;
      access_data <= 1'b0;
    end else begin
      start_last <= start_seen;
      mbist_start_pulse <= 1'b0;
      mbist_done_event <= 1'b0;
      wait_count <= wait_count + 4'd1;
      access_men <= 1'b0;
      access_wen <= 1'b0;
      access_ren <= 1'b0;

      if (running && stop_seen) begin
        stop_pending <= 1'b1;
      end

      case (step)
        // Reset the users of the macros and block the host
        STEP_IDLE: begin
          if (start_seen && !start_last) begin
            step <= STEP_QUIET;
            wait_count <= 4'd0;
            running <= 1'b1;
            done <= 1'b0;
            stop_pending <= 1'b0;
            mbist_active <= 1'b1;
            mbist_start_pulse <= 1'b1;
          end
        end

        // Let the function ports go idle, then raise A_BIST_EN
        STEP_QUIET: begin
          if (wait_count == 4'd3) begin
            access_mode <= 1'b1;
            step <= STEP_ENTER;
            wait_count <= 4'd0;
          end
        end

        STEP_ENTER: begin
          if (wait_count == 4'd1) begin
            step <= STEP_MARCH;
            element <= 3'd0;
            address <= 9'd0;
            second_op <= 1'b0;
          end
        end

        // One access a cycle
        STEP_MARCH: begin
          access_men <= 1'b1;
          access_ren <= op_read;
          access_wen <= !op_read;
          access_addr <= address;
          access_data <= op_read ? read_expect : write_value;
          second_op <= element_reads && element_writes && !second_op;

          if (element_end) begin
            second_op <= 1'b0;
            if (element == 3'd5 || stop_pending) begin
              step <= STEP_LEAVE;
              wait_count <= 4'd0;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDR : 9'd0;
            end
          end else if (last_op) begin
            address <= element_down ? address - 9'd1 : address + 9'd1;
          end
        end

        // Idle, drop A_BIST_EN, and wait for the last compares
        STEP_LEAVE: begin
          if (wait_count == 4'd1) begin
            access_mode <= 1'b0;
          end
          if (wait_count == 4'd6) begin
            step <= STEP_RELEASE;
            wait_count <= 4'd0;
            running <= 1'b0;
            done <= 1'b1;
            mbist_done_event <= 1'b1;
          end
        end

        // Release the users once the register file has set its resets
        STEP_RELEASE: begin
          if (wait_count == 4'd2) begin
            step <= STEP_IDLE;
            mbist_active <= 1'b0;
          end
        end

        default: step <= STEP_IDLE;
      endcase
    end
  end

  assign mbist_reset_req = mbist_active;

  // Broadcast to the collars
  assign bist_ctl = '{
    mode:         access_mode,
    men:          access_men,
    wen:          access_wen,
    ren:          access_ren,
    addr:         access_addr,
    data:         access_data,
    compare:      compare,
    compare_addr: compare_addr,
    expect_bit:   compare_expect
  };

  // Compare two cycles after each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      read_addr_stage <= 9'd0;
      read_expect_stage <= 1'b0;
      compare <= 1'b0;
      compare_addr <= 9'd0;
      compare_expect <= 1'b0;
      error_addr <= 9'd0;
    end else begin
      read_stage <= access_men && access_ren;
      read_addr_stage <= access_addr;
      read_expect_stage <= access_data;
      compare <= read_stage;
      compare_addr <= read_addr_stage;
      compare_expect <= read_expect_stage;
      error_addr <= compare_addr;
    end
  end

  // Keep fail flags and the first failure until the next start
  assign any_error = |bist_err;

  always_comb begin
    first_macro = 4'd0;
    for (int index = BIST_MACROS - 1; index >= 0; index--) begin
      if (bist_err[index]) begin
        first_macro = 4'(index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
      fail_addr <= 9'd0;
      fail_macro <= 4'd0;
    end else if (step == STEP_IDLE && start_seen && !start_last) begin
      fail <= '0;
      fail_addr <= 9'd0;
      fail_macro <= 4'd0;
    end else if (running) begin
      fail <= fail | bist_err;
      if (any_error && fail == '0) begin
        fail_addr <= error_addr;
        fail_macro <= first_macro;
      end
    end
  end

endmodule
