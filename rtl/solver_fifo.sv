// Solver queue

module solver_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 4,
  localparam int PBITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [PBITS-1:0] read_ptr;
  logic [PBITS-1:0] write_ptr;
  logic [PBITS:0]   count;

  assign head = entries[read_ptr];
  assign empty = count == 0;
  assign full = count == (PBITS+1)'(DEPTH);

  // Store and release entries in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entries[i] <= '0;
      end
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else if (clear) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        entries[write_ptr] <= push_data;
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PBITS+1)'(push) - (PBITS+1)'(pop);
    end
  end

  property no_overflow;
    @(posedge clk) disable iff (!rst_n) push && full |-> pop;
  endproperty

  property no_underflow;
    @(posedge clk) disable iff (!rst_n) pop |-> !empty;
  endproperty

  assert property (no_overflow) else $error("solver_fifo: push into a full queue");
  assert property (no_underflow) else $error("solver_fifo: pop from an empty queue");

endmodule
