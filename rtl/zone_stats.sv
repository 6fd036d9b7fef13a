// Zone statistics

module zone_stats
  import tcon_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        pix_rst_n,
  input  logic        test_cg,

  // Linear pixel stream from degamma
  input  logic        dg_valid,
  input  logic [15:0] dg_lin,
  input  logic [1:0]  dg_colour,
  input  logic        dg_parity,
  input  logic        dg_in_grid,
  input  logic [3:0]  dg_zc,
  input  logic [6:0]  dg_ux,
  input  logic [2:0]  dg_zr,
  input  logic [6:0]  dg_uy,
  input  logic        dg_line_last,
  input  logic        dg_zone_last,
  input  logic        dg_row_last,

  // Configuration
  input  logic [15:0] mean_mul,

  // Collection status to frame_ctrl
  output logic        stats_done,
  output logic        stats_done_ram,
  output logic [1:0]  stats_done_colour,

  // Solver read port
  input  logic        solve_stats_ram,
  input  logic        st_req,
  input  logic [8:0]  st_addr,
  output logic        st_gnt,
  output logic        st_rvalid,
  output logic [31:0] st_rdata,

  // MBIST: [0] stats0, [1] stats1
  input  bist_ctl_t   bist,
  output logic [1:0]  bist_err
);

  // Segment event queued for the accumulator engine
  typedef struct packed {
    logic [22:0] sum;
    logic [15:0] max;
    logic [3:0]  zc;
    logic [2:0]  zr;
    logic [1:0]  colour;
    logic        parity;
    logic        first;
    logic        last;
    logic        done;
  } segment_t;

  logic [22:0] seg_sum;
  logic [15:0] seg_max;
  logic [22:0] seg_sum_next;
  logic [15:0] seg_max_next;
  logic        seg_start;
  logic        seg_end;
  logic        pixel_in;
  segment_t    new_segment;

  segment_t    queue [2];
  logic [1:0]  queue_count;
  logic        push;
  logic        pop;
  logic        drop;

  segment_t    current;
  logic        frame_active;
  logic [1:0]  slot;
  logic        cur_middle;
  logic        cur_last_only;
  logic        cur_both;
  logic        head_middle;
  logic        result_busy;

  logic        eng_access;
  logic        eng_we;
  logic [8:0]  eng_addr;
  logic [31:0] eng_din;
  logic        eng_ram;
  logic        frame_op;
  logic        posted_write;

  logic        mean1_valid;
  logic [27:0] mean1_total;
  logic [15:0] mean1_max;
  logic        mean1_use_dout;
  logic [8:0]  mean1_addr;
  logic        mean1_parity;
  logic        mean1_done;
  logic        mean1_load;
  logic [27:0] mean1_total_next;

  logic        mean2_valid;
  logic [35:0] mean2_low;
  logic [35:0] mean2_high;
  logic [15:0] mean2_max;
  logic [8:0]  mean2_addr;
  logic        mean2_parity;
  logic        mean2_done;
  logic [43:0] mean_product;
  logic [15:0] mean_value;

  logic        posted_valid;
  logic [31:0] posted_word;
  logic [8:0]  posted_addr;
  logic        posted_parity;
  logic        posted_done;

  logic [31:0] ram_dout [2];
  logic [31:0] eng_dout;
  logic [1:0]  ram_men;
  logic [1:0]  ram_wen;
  logic [8:0]  ram_addr [2];
  logic [1:0]  st_pipe;
  logic [1:0]  st_sel_pipe;

  // Accumulate the zone segment of the current line
  assign pixel_in = dg_valid && dg_in_grid;
  assign seg_start = dg_ux == 7'd0;
  assign seg_sum_next = (seg_start ? 23'd0 : seg_sum) + 23'(dg_lin);
  assign seg_max_next = (seg_start || dg_lin > seg_max) ? dg_lin : seg_max;
  assign seg_end = pixel_in && (dg_zone_last || dg_line_last);

  always_ff @(posedge clk) begin
    if (pixel_in) begin
      seg_sum <= seg_sum_next;
      seg_max <= seg_max_next;
    end
  end

  assign new_segment.sum = seg_sum_next;
  assign new_segment.max = seg_max_next;
  assign new_segment.zc = dg_zc;
  assign new_segment.zr = dg_zr;
  assign new_segment.colour = dg_colour;
  assign new_segment.parity = dg_parity;
  assign new_segment.first = dg_uy == 7'd0;
  assign new_segment.last = dg_row_last;
  assign new_segment.done = new_segment.last && dg_zr == 3'd7 && (dg_zc == 4'd15 || dg_line_last);

  // Queue two segments; a third one is dropped
  assign drop = seg_end && queue_count == 2'd2 && !pop;
  assign push = seg_end && !drop;

  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue[0] <= queue[1];
    end
    if (push) begin
      queue[1'(queue_count - 2'(pop))] <= new_segment;
    end
  end

  // Start a four-slot frame for the head segment
  assign head_middle = !queue[0].first && !queue[0].last;
  assign cur_middle = !current.first && !current.last;
  assign cur_last_only = current.last && !current.first;
  assign cur_both = current.first && current.last;
  assign result_busy = posted_valid || mean1_valid || mean2_valid
                    || (frame_active && current.last);
  assign pop = queue_count != 2'd0 && (!frame_active || slot == 2'd3)
            && !(head_middle && result_busy);

  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      frame_active <= 1'b0;
      slot <= '0;
    end else begin
      if (pop) begin
        frame_active <= 1'b1;
        slot <= '0;
      end else if (frame_active) begin
        slot <= slot + 2'd1;
        frame_active <= slot != 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      current <= queue[0];
    end
  end

  // Decode the frame's RAM operation in this slot
  assign eng_dout = current.parity ? ram_dout[1] : ram_dout[0];

  always_comb begin
    frame_op = 1'b0;
    eng_we = 1'b0;
    eng_addr = {4'b1100, current.zc, slot[0]};
    eng_din = '0;
    if (frame_active) begin
      case (slot)
        2'd0: begin
          frame_op = !cur_both;
          eng_we = current.first;
          eng_din = {9'd0, current.sum};
        end
        2'd1: begin
          frame_op = !cur_both;
          eng_we = current.first;
          eng_din = {16'd0, current.max};
        end
        2'd2: begin
          frame_op = cur_middle;
          eng_we = 1'b1;
          eng_din = {4'd0, eng_dout[27:0] + 28'(current.sum)};
        end
        default: begin
          frame_op = cur_middle;
          eng_we = 1'b1;
          eng_din = {16'd0, (eng_dout[15:0] > current.max) ? eng_dout[15:0] : current.max};
        end
      endcase
    end
    posted_write = posted_valid && !frame_op;
    if (posted_write) begin
      eng_we = 1'b1;
      eng_addr = posted_addr;
      eng_din = posted_word;
    end
  end

  assign eng_access = frame_op || posted_write;
  assign eng_ram = posted_write ? posted_parity : current.parity;

  // Sum the row and scale it by MEAN_MUL
  assign mean1_load = frame_active && ((slot == 2'd2 && cur_last_only) || (slot == 2'd0 && cur_both));
  assign mean1_total_next = cur_both ? 28'(current.sum) : eng_dout[27:0] + 28'(current.sum);

  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      mean1_valid <= 1'b0;
      mean2_valid <= 1'b0;
      posted_valid <= 1'b0;
    end else begin
      mean1_valid <= mean1_load;
      mean2_valid <= mean1_valid;
      posted_valid <= mean2_valid || (posted_valid && !posted_write);
    end
  end

  always_ff @(posedge clk) begin
    if (mean1_load) begin
      mean1_total <= mean1_total_next;
      mean1_max <= current.max;
      mean1_use_dout <= !cur_both;
      mean1_addr <= {current.colour, current.zr, current.zc};
      mean1_parity <= current.parity;
      mean1_done <= current.done;
    end
    if (mean1_valid) begin
      mean2_low <= mean1_total * mean_mul[7:0];
      mean2_high <= mean1_total * mean_mul[15:8];
      mean2_max <= (mean1_use_dout && eng_dout[15:0] > mean1_max) ? eng_dout[15:0] : mean1_max;
      mean2_addr <= mean1_addr;
      mean2_parity <= mean1_parity;
      mean2_done <= mean1_done;
    end
    if (mean2_valid) begin
      posted_word <= {mean_value, mean2_max};
      posted_addr <= mean2_addr;
      posted_parity <= mean2_parity;
      posted_done <= mean2_done;
    end
  end

  assign mean_product = {mean2_high, 8'd0} + 44'(mean2_low);
  assign mean_value = (mean_product[43:40] != 4'd0) ? 16'hFFFF : mean_product[39:24];

  // Report the end of zone row 7
  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      stats_done <= 1'b0;
      stats_done_ram <= 1'b0;
      stats_done_colour <= '0;
    end else begin
      stats_done <= (posted_write && posted_done) || (drop && new_segment.done);
      if (posted_write && posted_done) begin
        stats_done_ram <= posted_parity;
        stats_done_colour <= posted_addr[8:7];
      end else if (drop && new_segment.done) begin
        stats_done_ram <= new_segment.parity;
        stats_done_colour <= new_segment.colour;
      end
    end
  end

  // Grant the solver any cycle the engine leaves its RAM alone
  assign st_gnt = st_req && !(eng_access && eng_ram == solve_stats_ram);

  for (genvar r = 0; r < 2; r++) begin : g_port
    logic engine_here;
    logic solver_here;

    assign engine_here = eng_access && eng_ram == 1'(r);
    assign solver_here = st_gnt && solve_stats_ram == 1'(r);
    assign ram_men[r] = engine_here || solver_here;
    assign ram_wen[r] = engine_here && eng_we;
    assign ram_addr[r] = engine_here ? eng_addr : st_addr;
  end

  sram_1p #(.WORDS(512), .BITS(32)) u_stats_ram0 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .test_cg (test_cg),
    .men     (ram_men[0]),
    .wen     (ram_wen[0]),
    .ren     (ram_men[0] && !ram_wen[0]),
    .addr    (ram_addr[0]),
    .din     (eng_din),
    .dout    (ram_dout[0]),
    .bist    (bist),
    .bist_err(bist_err[0])
  );

  sram_1p #(.WORDS(512), .BITS(32)) u_stats_ram1 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .test_cg (test_cg),
    .men     (ram_men[1]),
    .wen     (ram_wen[1]),
    .ren     (ram_men[1] && !ram_wen[1]),
    .addr    (ram_addr[1]),
    .din     (eng_din),
    .dout    (ram_dout[1]),
    .bist    (bist),
    .bist_err(bist_err[1])
  );

  // Return solver read data two cycles after the grant
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      st_pipe <= '0;
      st_sel_pipe <= '0;
    end else begin
      st_pipe <= {st_pipe[0], st_gnt};
      st_sel_pipe <= {st_sel_pipe[0], solve_stats_ram};
    end
  end

  assign st_rvalid = st_pipe[1];
  assign st_rdata = st_sel_pipe[1] ? ram_dout[1] : ram_dout[0];

  // Check that a finished mean never waits behind another
  property result_not_lost;
    @(posedge clk) disable iff (!pix_rst_n)
      !(mean2_valid && posted_valid && !posted_write);
  endproperty

  assert property (result_not_lost)
    else $error("zone_stats: result overwritten before its write");

endmodule
