// Zone target copy from the statistics RAM

module solver_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        enable,
  input  logic [7:0]  target_mix,

  // Statistics read port
  output logic        st_req,
  output logic [6:0]  st_zone,
  input  logic        st_gnt,
  input  logic        st_rvalid,
  input  logic [31:0] st_rdata,

  // Target writes into the iterate RAM
  input  logic        write_allow,
  output logic        write_en,
  output logic [6:0]  write_zone,
  output logic [15:0] write_data,
  output logic [7:0]  written
);

  localparam int QUEUE_DEPTH = 4;

  logic [7:0]  issued;
  logic [2:0]  outstanding;
  logic [7:0]  mix;
  logic        granted;
  logic        stats_valid;
  logic [15:0] stats_max;
  logic [15:0] stats_mean;
  logic        excess_valid;
  logic [15:0] excess;
  logic [15:0] excess_max;
  logic        target_valid;
  logic [15:0] target;
  logic [23:0] excess_scaled;
  logic        queue_empty;

  // Request while the queue can take every word in flight
  assign st_req = enable && !issued[7] && outstanding < 3'(QUEUE_DEPTH);
  assign st_zone = issued[6:0];
  assign granted = st_req && st_gnt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
      outstanding <= '0;
      written <= '0;
      mix <= '0;
    end else if (start) begin
      issued <= '0;
      outstanding <= '0;
      written <= '0;
      mix <= target_mix;
    end else begin
      if (granted) issued <= issued + 1'b1;
      if (write_en) written <= written + 1'b1;
      outstanding <= outstanding + 3'(granted) - 3'(write_en);
    end
  end

  // Register the statistics word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_valid <= 1'b0;
      stats_max <= '0;
      stats_mean <= '0;
    end else begin
      stats_valid <= st_rvalid && !start;
      if (st_rvalid) begin
        stats_max <= st_rdata[15:0];
        stats_mean <= st_rdata[31:16];
      end
    end
  end

  // Take the excess of the maximum over the mean
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      excess_valid <= 1'b0;
      excess <= '0;
      excess_max <= '0;
    end else begin
      excess_valid <= stats_valid && !start;
      if (stats_valid) begin
        excess <= (stats_max > stats_mean) ? stats_max - stats_mean : 16'd0;
        excess_max <= stats_max;
      end
    end
  end

  // Blend the target between maximum and mean
  assign excess_scaled = excess * mix;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      target <= '0;
    end else begin
      target_valid <= excess_valid && !start;
      if (excess_valid) begin
        target <= excess_max - excess_scaled[23:8];
      end
    end
  end

  // Queue targets until the iterate RAM is free
  solver_fifo #(.WIDTH(16), .DEPTH(QUEUE_DEPTH)) u_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (start),
    .push     (target_valid),
    .push_data(target),
    .pop      (write_en),
    .head     (write_data),
    .empty    (queue_empty),
    .full     ()
  );

  assign write_en = write_allow && !queue_empty;
  assign write_zone = written[6:0];

endmodule
