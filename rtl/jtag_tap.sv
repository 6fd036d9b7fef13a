// JTAG test access port

module jtag_tap (
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        jtag_tdo_en,

  // Core side
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        scan_mode,
  output logic        mbist_start,
  output logic        mbist_stop,

  // MBIST status (clk domain, frozen while done)
  input  logic        mbist_done,
  input  logic        mbist_running,
  input  logic [10:0] mbist_fail,
  input  logic [8:0]  mbist_fail_addr,
  input  logic [3:0]  mbist_fail_macro
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_SCAN = 4'b1010;
  localparam logic [31:0] IDCODE_VALUE = 32'h1057C0DB;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        core_rst_n;
  logic        start_pulse;
  logic        stop_pulse;
  logic        done_seen;
  logic        running_seen;
  logic [26:0] status_word;

  // Step the state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Shift the instruction register
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_IDCODE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {jtag_tdi, ir_shift[3:1]};
    end
  end

  // Latch the instruction on the falling edge in Update-IR, as IEEE 1149.1 requires
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Bring DONE and RUNNING over; the other fields only move while RUNNING
  sync_bit #(.RESET_VALUE(1'b0)) u_done_sync (
    .clk     (jtag_tck),
    .rst_n   (jtag_trst_n),
    .data_in (mbist_done),
    .data_out(done_seen)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_running_sync (
    .clk     (jtag_tck),
    .rst_n   (jtag_trst_n),
    .data_in (mbist_running),
    .data_out(running_seen)
  );

  assign status_word = done_seen ? {|mbist_fail, mbist_fail_macro, mbist_fail_addr, mbist_fail,
                                    running_seen, 1'b1}
                                 : {25'd0, running_seen, 1'b0};

  // Data registers share one shift register, filled at the selected length
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_STATUS: dr_shift <= {5'd0, status_word};
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {jtag_tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift <= {5'd0, jtag_tdi, dr_shift[26:1]};
        IR_MBIST_CTRL:   dr_shift <= {30'd0, jtag_tdi, dr_shift[1]};
        default:         dr_shift <= {31'd0, jtag_tdi};
      endcase
    end
  end

  // Drive TDO from the falling edge, and enable its pad only in Shift-IR and Shift-DR
  // IEEE 1149.1 keeps TDO inactive (high impedance) in every other state. The enable is a
  // register on the same falling edge as the data, so both reach the pad together.
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      jtag_tdo <= 1'b0;
      jtag_tdo_en <= 1'b0;
    end else begin
      jtag_tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
      case (state)
        SHIFT_IR: jtag_tdo <= ir_shift[0];
        SHIFT_DR: jtag_tdo <= dr_shift[0];
        default:  jtag_tdo <= 1'b0;
      endcase
    end
  end

  // Clear the core-side bits by rst_n too, outside test mode
  assign core_rst_n = jtag_trst_n && (rst_n || test_mode);

  // Update scan_mode and the MBIST requests on the falling edge in the update states
  // TCK may stop low in Update-IR or Update-DR, so the update must not wait for the edge that
  // leaves the state. Each request lasts one TCK period, from this edge to the next falling one,
  // for the crossing into clk.
  always_ff @(negedge jtag_tck or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scan_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      scan_mode <= 1'b0;
    end else if (state == UPDATE_IR) begin
      scan_mode <= (ir_shift == IR_SCAN) && test_mode;
    end
  end

  always_ff @(negedge jtag_tck or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_pulse <= 1'b0;
    end else begin
      start_pulse <= (state == UPDATE_DR) && (instruction == IR_MBIST_CTRL) && dr_shift[0];
    end
  end

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      stop_pulse <= 1'b0;
    end else begin
      stop_pulse <= (state == UPDATE_DR) && (instruction == IR_MBIST_CTRL) && dr_shift[1];
    end
  end

  assign mbist_start = start_pulse;

  // A TAP reset only asks MBIST to stop
  assign mbist_stop = stop_pulse || !jtag_trst_n;

endmodule
