// Correlation multiply-accumulate unit
module ps_mac #(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic word_valid,
  input  logic [3:0] word,
  input  logic operand_valid,
  input  logic [3:0] operand_word,
  input  logic [191:0] w_next,
  input  logic [191:0] w_prev,
  input  logic [15:0] entry,
  input  logic [27:0] drift_high,
  input  logic [27:0] drift_low,
  output logic [43:0] sum
);

  // MAC INDEX owns rows 7-INDEX (words 0 to 7-INDEX) and INDEX (the rest)
  localparam int HIGH_ROW = 7 - INDEX;
  localparam logic [3:0] LOW_ROW_START = 4'(8 - INDEX);

  logic [7:0] column;
  logic [23:0] next_value;
  logic [23:0] prev_value;
  logic signed [24:0] increment;
  logic signed [33:0] product_low;
  logic signed [32:0] product_high;
  logic start_high;
  logic start_low;
  logic [43:0] base;

  // Pick the column of the word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= '0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        column[j] <= word_valid
                   && ((j <= HIGH_ROW && word == 4'(j))
                   || (j <= INDEX && word == 4'(j) + LOW_ROW_START));
      end
    end
  end

  // Form the increment of the column
  always_comb begin
    next_value = '0;
    prev_value = '0;
    for (int j = 0; j < 8; j++) begin
      next_value = next_value | (w_next[24*j +: 24] & {24{column[j]}});
      prev_value = prev_value | (w_prev[24*j +: 24] & {24{column[j]}});
    end
  end

  always_ff @(posedge clk) begin
    increment <= {next_value[23], next_value} - {prev_value[23], prev_value};
  end

  // Multiply by each byte of the entry. The two halves are added in the accumulator, which keeps the
  // carry-propagate add out of the multiplier stage.
  always_ff @(posedge clk) begin
    product_low <= signed'({1'b0, entry[7:0]}) * increment;
    product_high <= signed'(entry[15:8]) * increment;
  end

  // Mark the first word of each row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_high <= 1'b0;
      start_low <= 1'b0;
    end else begin
      start_high <= operand_valid && operand_word == 4'd0;
      start_low <= operand_valid && operand_word == LOW_ROW_START;
    end
  end

  // Accumulate, starting each row from its drift and the rounding half
  always_comb begin
    if (start_high) begin
      base = {{10{drift_high[27]}}, drift_high, 6'd32};
    end else if (start_low) begin
      base = {{10{drift_low[27]}}, drift_low, 6'd32};
    end else begin
      base = sum;
    end
  end

  always_ff @(posedge clk) begin
    sum <= base + 44'(product_low) + (44'(product_high) << 8);
  end

endmodule
