// Read-data skid for the stalling solver pipeline

module solver_skid #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             issue,
  input  logic [WIDTH-1:0] dout,
  input  logic             take,
  output logic [WIDTH-1:0] data
);

  // The macro word reaches dout two clock cycles after its read, stall or not, and a
  // later read (or a host read) replaces it. Words that the stalled consumer has not
  // taken yet are held here, at most two.
  logic             issued_1;
  logic             issued_2;
  logic [WIDTH-1:0] held_0;
  logic [WIDTH-1:0] held_1;
  logic [1:0]       count;
  logic             push;
  logic             pop;

  assign data = (count == 0) ? dout : held_0;
  assign pop = take && count != 0;
  assign push = issued_2 && !(take && count == 0);

  // Track reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_1 <= 1'b0;
      issued_2 <= 1'b0;
    end else begin
      issued_1 <= issue;
      issued_2 <= issued_1;
    end
  end

  // Hold words not yet taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_0 <= '0;
      held_1 <= '0;
      count <= '0;
    end else begin
      case ({push, pop})
        2'b10: begin
          if (count == 0) held_0 <= dout;
          else held_1 <= dout;
          count <= count + 1'b1;
        end
        2'b01: begin
          held_0 <= held_1;
          count <= count - 1'b1;
        end
        2'b11: begin
          if (count == 1) begin
            held_0 <= dout;
          end else begin
            held_0 <= held_1;
            held_1 <= dout;
          end
        end
        default: ;
      endcase
    end
  end

  property taken_word_present;
    @(posedge clk) disable iff (!rst_n) take && count == 0 |-> issued_2;
  endproperty

  property held_words_fit;
    @(posedge clk) disable iff (!rst_n) !(push && !pop && count == 2);
  endproperty

  assert property (taken_word_present) else $error("solver_skid: word taken before its read returned");
  assert property (held_words_fit) else $error("solver_skid: more than two words held");

endmodule
