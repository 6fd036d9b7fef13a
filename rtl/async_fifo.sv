// Asynchronous FIFO with Gray-coded pointers

module async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_BITS = 3
) (
  // Write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  // Read side, data shown ahead of rd_en
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic             rd_empty,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0]   memory [DEPTH];
  logic [ADDR_BITS:0] wr_binary;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_binary_next;
  logic [ADDR_BITS:0] rd_binary;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_binary_next;
  logic [ADDR_BITS:0] rd_gray_at_writer;
  logic [ADDR_BITS:0] wr_gray_at_reader;
  logic               write;
  logic               read;

  // Write pointer and storage
  assign wr_full = (wr_gray == {~rd_gray_at_writer[ADDR_BITS:ADDR_BITS-1],
                                rd_gray_at_writer[ADDR_BITS-2:0]});
  assign write = wr_en && !wr_full;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        memory[i] <= '0;
      end
    end else if (write) begin
      memory[wr_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // Read pointer
  assign rd_empty = (rd_gray == wr_gray_at_reader);
  assign read = rd_en && !rd_empty;
  assign rd_binary_next = rd_binary + 1'b1;
  assign rd_data = memory[rd_binary[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (read) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // Pointer synchronizers
  for (genvar i = 0; i <= ADDR_BITS; i++) begin : g_sync
    sync_bit u_wr_to_rd (
      .clk     (rd_clk),
      .rst_n   (rd_rst_n),
      .data_in (wr_gray[i]),
      .data_out(wr_gray_at_reader[i])
    );

    sync_bit u_rd_to_wr (
      .clk     (wr_clk),
      .rst_n   (wr_rst_n),
      .data_in (rd_gray[i]),
      .data_out(rd_gray_at_writer[i])
    );
  end

endmodule
