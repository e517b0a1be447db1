// Correlation of one lane
module ps_correlation (
  input  logic clk,
  input  logic rst_n,
  input  logic word_valid,
  input  logic [3:0] word,
  input  logic first_step,
  input  logic last_step,
  input  logic [63:0] fac_rdata,
  input  logic [223:0] drift_row,
  input  logic [191:0] bank_data,
  output logic sum_valid,
  output logic [2:0] sum_asset,
  output logic sum_last,
  output logic [37:0] sum
);

  localparam logic [3:0] CAPTURE_WORD = 4'd0;
  localparam logic [3:0] DRIFT_WORD = 4'd2;
  localparam logic [3:0] LAST_WORD = 4'd8;

  logic [191:0] w_next;
  logic [191:0] w_prev;
  logic [223:0] drift;
  logic [63:0] factor;
  logic [3:1] tag_valid;
  logic [3:0] tag_word [1:3];
  logic [3:1] tag_last;
  logic result_valid;
  logic [3:0] result_word;
  logic result_last;
  logic [43:0] mac_sum [4];
  logic [1:0] hold_count;
  logic hold_last;
  logic [37:0] hold [3];

  // Capture W(s+1) and keep W(s), which is zero at the first step of a group
  always_ff @(posedge clk) begin
    if (word_valid && word == CAPTURE_WORD) begin
      w_next <= bank_data;
      w_prev <= first_step ? '0 : w_next;
    end
  end

  // Load the step's drift row, which the table holds from the phase before
  always_ff @(posedge clk) begin
    if (word_valid && word == DRIFT_WORD) begin
      drift <= drift_row;
    end
  end

  // Register the factor word for the lane
  always_ff @(posedge clk) begin
    factor <= fac_rdata;
  end

  // Track the word through the MAC stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_word <= '{default: '0};
      tag_last <= '0;
      result_valid <= 1'b0;
      result_word <= '0;
      result_last <= 1'b0;
    end else begin
      tag_valid <= {tag_valid[2:1], word_valid};
      tag_word[1] <= word;
      tag_word[2] <= tag_word[1];
      tag_word[3] <= tag_word[2];
      tag_last <= {tag_last[2:1], last_step};
      result_valid <= tag_valid[3];
      result_word <= tag_word[3];
      result_last <= tag_last[3];
    end
  end

  // Four MACs, MAC m on rows 7-m and m
  for (genvar m = 0; m < 4; m++) begin : g_mac
    ps_mac #(
      .INDEX (m)
    ) u_mac (
      .clk           (clk),
      .rst_n         (rst_n),
      .word_valid    (word_valid),
      .word          (word),
      .operand_valid (tag_valid[2]),
      .operand_word  (tag_word[2]),
      .w_next        (w_next),
      .w_prev        (w_prev),
      .entry         (factor[16*m +: 16]),
      .drift_high    (drift[28*(7-m) +: 28]),
      .drift_low     (drift[28*m +: 28]),
      .sum           (mac_sum[m])
    );
  end

  // Issue one asset a cycle: rows 4 to 7 as they finish, then rows 0 to 3 from the holding registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_asset <= '0;
      sum_last <= 1'b0;
      hold_count <= '0;
      hold_last <= 1'b0;
    end else if (result_valid && result_word >= 4'd4 && result_word < LAST_WORD) begin
      sum_valid <= 1'b1;
      sum_asset <= result_word[2:0];
      sum_last <= result_last;
    end else if (result_valid && result_word == LAST_WORD) begin
      sum_valid <= 1'b1;
      sum_asset <= 3'd0;
      sum_last <= result_last;
      hold_count <= 2'd3;
      hold_last <= result_last;
    end else if (hold_count != 2'd0) begin
      sum_valid <= 1'b1;
      sum_asset <= 3'(3'd4 - 3'(hold_count));
      sum_last <= hold_last;
      hold_count <= hold_count - 2'd1;
    end else begin
      sum_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_word == LAST_WORD) begin
      sum <= mac_sum[0][43:6];
      hold[0] <= mac_sum[1][43:6];
      hold[1] <= mac_sum[2][43:6];
      hold[2] <= mac_sum[3][43:6];
    end else if (hold_count != 2'd0) begin
      sum <= hold[0];
      hold[0] <= hold[1];
      hold[1] <= hold[2];
    end else if (result_valid && result_word >= 4'd4) begin
      case (result_word)
        4'd4: sum <= mac_sum[3][43:6];
        4'd5: sum <= mac_sum[2][43:6];
        4'd6: sum <= mac_sum[1][43:6];
        default: sum <= mac_sum[0][43:6];
      endcase
    end
  end

endmodule
