// LED serial link

module led_link (
  input  logic        clk,
  input  logic        core_rst_n,

  // Transfer requests
  input  logic        led_send,
  input  logic [1:0]  led_send_colour,
  input  logic        led_send_zeros,
  input  logic        led_blank,
  input  logic        led_latch_req,

  // Field RAM read port
  output logic        lk_req,
  output logic [8:0]  lk_addr,
  input  logic        lk_gnt,
  input  logic        lk_rvalid,
  input  logic [15:0] lk_rdata,

  // LED pins
  output logic        led_clk,
  output logic [3:0]  led_data,
  output logic        led_latch
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SHIFT,
    FINISH,
    WAIT_LATCH,
    LATCH
  } state_t;

  state_t           state;
  logic [2:0]       phase;
  logic [2:0]       phase_next;
  logic             tick;
  logic             request;
  logic [1:0]       colour;
  logic             zeros;
  logic             blank;
  logic             latch_seen;
  logic [7:0]       fetch_count;
  logic [1:0]       fetch_lane;
  logic             fetch_busy;
  logic             fetch;
  logic [3:0]       next_valid;
  logic [3:0][15:0] next_word;
  logic [3:0][15:0] shift;
  logic [8:0]       bit_count;
  logic             ready;
  logic             shifting;
  logic             clock_run;
  logic             word_start;
  logic             read_d1;
  logic             read_d2;
  logic [1:0]       lane_d1;
  logic [1:0]       lane_d2;

  // Bit clock: led_clk high in phases 0 to 3, data moves at the end of phase 3
  // Start in phase 4 so that the first high period after reset is a full one
  // Pulse led_clk only after a frame bit, so that a receiver's shift register holds the frame until the latch
  assign phase_next = phase + 1'b1;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= 3'd4;
      clock_run <= 1'b0;
      led_clk <= 1'b0;
    end else begin
      phase <= phase_next;
      if (tick) begin
        clock_run <= shifting && !request;
      end
      led_clk <= !phase_next[2] && clock_run;
    end
  end

  assign tick = (phase == 3'd3);
  assign request = led_send || led_blank;

  // Fetch words in lane order, one word a lane ahead of the shifter
  assign fetch_lane = fetch_count[1:0];
  assign fetch_busy = (read_d1 && lane_d1 == fetch_lane) || (read_d2 && lane_d2 == fetch_lane);
  assign lk_req = (state == LOAD || state == SHIFT) && !zeros && !fetch_count[7]
                  && !next_valid[fetch_lane] && !fetch_busy;
  assign lk_addr = {colour, fetch_lane, fetch_count[6:2]};
  assign fetch = lk_req && lk_gnt;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
      lane_d1 <= '0;
      lane_d2 <= '0;
    end else begin
      read_d1 <= fetch && !request;
      read_d2 <= read_d1 && !request;
      lane_d1 <= fetch_lane;
      lane_d2 <= lane_d1;
    end
  end

  // Shift one bit a lane at each tick
  assign ready = zeros || (next_valid == 4'hf);
  assign shifting = tick && (state == SHIFT || (state == LOAD && ready));
  assign word_start = (bit_count[3:0] == 4'd0);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_valid <= '0;
      next_word <= '0;
      shift <= '0;
    end else if (request) begin
      next_valid <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (shifting && word_start) begin
          shift[lane] <= (zeros || !next_valid[lane]) ? 16'd0 : {next_word[lane][14:0], 1'b0};
          next_valid[lane] <= 1'b0;
        end else if (shifting) begin
          shift[lane] <= {shift[lane][14:0], 1'b0};
        end
        if (read_d2 && lk_rvalid && lane_d2 == 2'(lane)) begin
          next_word[lane] <= lk_rdata;
          next_valid[lane] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      led_data <= '0;
    end else if (tick) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!shifting || request) begin
          led_data[lane] <= 1'b0;
        end else if (word_start) begin
          led_data[lane] <= !zeros && next_valid[lane] && next_word[lane][15];
        end else begin
          led_data[lane] <= shift[lane][15];
        end
      end
    end
  end

  // Transfer sequence; a new request restarts it
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      colour <= '0;
      zeros <= 1'b0;
      blank <= 1'b0;
      latch_seen <= 1'b0;
      fetch_count <= '0;
      bit_count <= '0;
      led_latch <= 1'b0;
    end else if (request) begin
      state <= LOAD;
      colour <= led_send_colour;
      zeros <= led_blank || led_send_zeros;
      blank <= led_blank;
      latch_seen <= 1'b0;
      fetch_count <= '0;
      bit_count <= '0;
      if (tick) begin
        led_latch <= 1'b0;
      end
    end else begin
      if (fetch) begin
        fetch_count <= fetch_count + 1'b1;
      end
      if (led_latch_req && state != IDLE && state != LATCH) begin
        latch_seen <= 1'b1;
      end
      if (tick) begin
        case (state)
          LOAD: begin
            led_latch <= 1'b0;
            if (ready) begin
              state <= SHIFT;
              bit_count <= 9'd1;
            end
          end
          SHIFT: begin
            bit_count <= bit_count + 1'b1;
            if (bit_count == 9'd511) begin
              state <= FINISH;
            end
          end
          FINISH: begin
            if (blank || latch_seen || led_latch_req) begin
              led_latch <= 1'b1;
              state <= LATCH;
            end else begin
              state <= WAIT_LATCH;
            end
          end
          WAIT_LATCH: begin
            if (latch_seen || led_latch_req) begin
              led_latch <= 1'b1;
              state <= LATCH;
            end
          end
          LATCH: begin
            led_latch <= 1'b0;
            state <= IDLE;
          end
          default: begin
            led_latch <= 1'b0;
          end
        endcase
      end
    end
  end

  // Data and latch move only in the phase where led_clk falls or would fall (multicycle clk to led_clk)
  property data_moves_with_falling_clock;
    @(posedge clk) disable iff (!core_rst_n)
      !$stable({led_data, led_latch}) |-> (phase == 3'd4) && !led_clk;
  endproperty

  assert property (data_moves_with_falling_clock)
    else $error("led_link: data or latch changed away from the falling led_clk");

  // Rise only in phase 0, four cycles before the data can move
  property clock_rise;
    @(posedge clk) disable iff (!core_rst_n)
      $rose(led_clk) |-> phase == 3'd0;
  endproperty

  assert property (clock_rise)
    else $error("led_link: led_clk rose away from phase 0");

  // Stay high four cycles
  property clock_shape;
    @(posedge clk) disable iff (!core_rst_n)
      $fell(led_clk) |-> $past(led_clk, 4) && !$past(led_clk, 5);
  endproperty

  assert property (clock_shape)
    else $error("led_link: led_clk is not high four and low four");

endmodule
