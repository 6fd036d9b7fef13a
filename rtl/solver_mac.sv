// Neighbour window, MAC lanes and zone update

module solver_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        clear,
  input  logic [3:0]  phase,
  input  logic        row_first,
  input  logic        column_pair_first,
  input  logic        next_row_first,

  // Coefficient word of this cycle: low slots in even phases, high slots in odd ones
  input  logic [63:0] coef,

  // Window column word, zero for a neighbour outside the grid or not yet solved
  input  logic        column_load,
  input  logic [1:0]  column_dest,
  input  logic [2:0]  column_row,
  input  logic [15:0] column_data,

  // Target of the zone
  input  logic        target_load,
  input  logic [15:0] target_data,

  output logic [15:0] update
);

  localparam logic [1:0] DEST_ROW_COL0 = 2'd1;
  localparam logic [1:0] DEST_ROW_COL1 = 2'd2;

  // Window rows and columns are dy + 2 and dx + 2. Row 2 keeps only columns 3 and 4:
  // position 10 is read from the update register, and position 11 (the zone just
  // solved) bypasses the lanes and enters the update directly.
  logic [15:0] window [5][5];
  logic [15:0] next_column [5];
  logic [15:0] row_column0 [5];
  logic [15:0] row_column1 [5];
  logic [31:0] coef_pair;
  logic [15:0] operand [2];
  logic [15:0] operand_next [2];
  logic [23:0] product_low [2];
  logic [23:0] product_high [2];
  logic [36:0] word_sum;
  logic [36:0] sum;
  logic [15:0] target;
  logic [15:0] recip;
  logic [15:0] left_coef;
  logic [23:0] left_low;
  logic [23:0] left_high;
  logic signed [38:0] remainder;
  logic signed [22:0] difference;
  logic signed [31:0] partial_low;
  logic signed [31:0] partial_high;
  logic signed [39:0] scaled;
  logic signed [27:0] shifted;
  logic [15:0] second_left;

  // Mask position 10 in the first two zone columns
  assign second_left = column_pair_first ? 16'd0 : update;

  // Stage column words for the next zone and the next zone row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 5; r++) begin
        next_column[r] <= '0;
        row_column0[r] <= '0;
        row_column1[r] <= '0;
      end
    end else if (clear) begin
      for (int r = 0; r < 5; r++) begin
        next_column[r] <= '0;
        row_column0[r] <= '0;
        row_column1[r] <= '0;
      end
    end else if (advance && column_load) begin
      case (column_dest)
        DEST_ROW_COL0: begin
          row_column0[column_row] <= column_data;
          next_column[column_row] <= '0;
        end
        DEST_ROW_COL1: begin
          row_column1[column_row] <= column_data;
          next_column[column_row] <= '0;
        end
        default: next_column[column_row] <= column_data;
      endcase
    end
  end

  // Shift the window by one zone, or load it at a new zone row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 5; r++) begin
        for (int c = 0; c < 5; c++) begin
          window[r][c] <= '0;
        end
      end
    end else if (clear) begin
      for (int r = 0; r < 5; r++) begin
        for (int c = 0; c < 5; c++) begin
          window[r][c] <= '0;
        end
      end
    end else if (advance && phase == 4'd11) begin
      for (int r = 0; r < 5; r++) begin
        if (next_row_first) begin
          window[r][0] <= '0;
          window[r][1] <= '0;
          window[r][2] <= row_column0[r];
          window[r][3] <= row_column1[r];
        end else begin
          for (int c = 0; c < 4; c++) begin
            window[r][c] <= window[r][c+1];
          end
        end
        window[r][4] <= next_column[r];
      end
      window[2][0] <= '0;
      window[2][1] <= '0;
      window[2][2] <= '0;
    end
  end

  // Select the window positions of the next slot pair
  always_comb begin
    operand_next = '{default: '0};
    case (phase)
      4'd12: operand_next = '{window[0][0], window[0][1]};
      4'd0: operand_next = '{window[0][2], window[0][3]};
      4'd1: operand_next = '{window[0][4], window[1][0]};
      4'd2: operand_next = '{window[1][1], window[1][2]};
      4'd3: operand_next = '{window[1][3], window[1][4]};
      4'd4: operand_next = '{second_left, window[2][3]};
      4'd5: operand_next = '{window[2][4], window[3][0]};
      4'd6: operand_next = '{window[3][1], window[3][2]};
      4'd7: operand_next = '{window[3][3], window[3][4]};
      4'd8: operand_next = '{window[4][0], window[4][1]};
      4'd9: operand_next = '{window[4][2], window[4][3]};
      4'd10: operand_next = '{window[4][4], 16'd0};
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '{default: '0};
    end else if (clear) begin
      operand <= '{default: '0};
    end else if (advance) begin
      operand <= operand_next;
    end
  end

  // Multiply the two lanes, one operand byte at a time
  assign coef_pair = phase[0] ? coef[63:32] : coef[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '{default: '0};
      product_high <= '{default: '0};
    end else if (advance) begin
      for (int s = 0; s < 2; s++) begin
        product_low[s] <= coef_pair[16*s +: 16] * operand[s][7:0];
        product_high[s] <= coef_pair[16*s +: 16] * operand[s][15:8];
      end
    end
  end

  // Accumulate slots 0 to 23 of the zone
  always_comb begin
    word_sum = '0;
    for (int s = 0; s < 2; s++) begin
      word_sum = word_sum + 37'(product_low[s]) + (37'(product_high[s]) << 8);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (advance) begin
      case (phase)
        4'd0: ;
        4'd1: sum <= word_sum;
        default: sum <= sum + word_sum;
      endcase
    end
  end

  // Keep the left coupling, the reciprocal and the target of the zone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_coef <= '0;
      recip <= '0;
      target <= '0;
    end else if (advance) begin
      if (phase == 4'd11) left_coef <= row_first ? 16'd0 : coef[63:48];
      if (phase == 4'd12) recip <= coef[15:0];
      if (target_load) target <= target_data;
    end
  end

  // Update the zone: add the left neighbour, subtract from the target, multiply by
  // the reciprocal, shift and clamp. The target is scaled by 2^16 and 65535 is added,
  // so that one arithmetic shift of the remainder gives t - (P >> 16) exactly.
  assign remainder = $signed({7'd0, target, 16'hFFFF}) - $signed({2'd0, sum})
                     - $signed({15'd0, left_low}) - $signed({7'd0, left_high, 8'd0});
  assign shifted = 28'(scaled >>> 12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_low <= '0;
      left_high <= '0;
      difference <= '0;
      partial_low <= '0;
      partial_high <= '0;
      scaled <= '0;
      update <= '0;
    end else if (clear) begin
      update <= '0;
    end else if (advance) begin
      case (phase)
        4'd12: begin
          left_low <= left_coef * update[7:0];
          left_high <= left_coef * update[15:8];
        end
        4'd1: difference <= 23'(remainder >>> 16);
        4'd2: begin
          partial_low <= difference * $signed({1'b0, recip[7:0]});
          partial_high <= difference * $signed({1'b0, recip[15:8]});
        end
        4'd3: scaled <= (40'(partial_high) <<< 8) + 40'(partial_low);
        4'd4: begin
          if (shifted < 0) update <= '0;
          else if (shifted > 28'sd65535) update <= 16'hFFFF;
          else update <= shifted[15:0];
        end
        default: ;
      endcase
    end
  end

endmodule
