// Brownian bridge datapath
module ps_bridge (
  input  logic         clk,
  input  logic [2:0]   phase,
  input  logic [3:1]   left_source,
  input  logic [3:1]   right_source,
  input  logic [15:0]  b,
  input  logic [15:0]  c,
  input  logic [191:0] bank_word,
  input  logic [63:0]  normals,
  output logic [191:0] word
);

  // Source codes, one-hot, all low for time zero
  localparam int PREV = 1;
  localparam int PREV2 = 2;
  localparam int BANK = 3;

  logic [191:0] left_word;
  logic [191:0] right_word;
  logic [63:0]  normal_word;
  logic [24:0]  b_digits;
  logic [24:0]  c_digits;
  logic [3:1]   left_select;
  logic [3:1]   right_select;

  logic [23:0]  result;
  logic [71:0]  spill;

  logic [23:0]  left_next;
  logic [23:0]  right_next;
  logic [23:0]  left;
  logic [23:0]  right;
  logic [23:0]  left_delayed;
  logic [35:0]  noise [3];
  logic [35:0]  noise_q [3];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]  left_noise_full;
  logic [41:0]  total_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [24:0]  difference;
  logic [24:0]  left_noise;
  logic [24:0]  left_noise_delayed;
  logic [41:0]  drift [3];
  logic [41:0]  drift_q [3];
  logic [25:0]  total;

  // Load the bracket words and normals, then walk them one asset a cycle
  always_ff @(posedge clk) begin
    if (phase == 3'd7) begin
      left_word <= bank_word;
    end else begin
      left_word <= {24'b0, left_word[191:24]};
    end

    if (phase == 3'd0) begin
      right_word <= bank_word;
    end else begin
      right_word <= {24'b0, right_word[191:24]};
    end

    if (phase == 3'd0 || phase == 3'd4) begin
      normal_word <= normals;
    end else begin
      normal_word <= {16'b0, normal_word[63:16]};
    end
  end

  // Latch the point's weights and operand sources
  always_ff @(posedge clk) begin
    if (phase == 3'd0) begin
      c_digits <= ps_front_pkg::booth_digits(c);
      right_select <= right_source;
    end
    if (phase == 3'd2) begin
      b_digits <= ps_front_pkg::booth_digits(b);
    end
    if (phase == 3'd7) begin
      left_select <= left_source;
    end
  end

  // Select the operands
  // Results shift through word and spill, so W of the previous point and of the point before
  // stand at fixed taps when the same asset of the next point selects its operands.
  always_comb begin
    left_next = '0;
    if (left_select[PREV]) begin
      left_next = word[167:144];
    end
    if (left_select[PREV2]) begin
      left_next = spill[47:24];
    end
    if (left_select[BANK]) begin
      left_next = left_word[23:0];
    end

    right_next = '0;
    if (right_select[PREV]) begin
      right_next = word[143:120];
    end
    if (right_select[PREV2]) begin
      right_next = spill[71:48];
    end
    if (right_select[BANK]) begin
      right_next = right_word[23:0];
    end
  end

  always_ff @(posedge clk) begin
    left <= left_next;
    right <= right_next;
    left_delayed <= left;
  end

  // Multiply c by z
  ps_bridge_mult #(
    .WIDTH         (16),
    .PRODUCT_WIDTH (36),
    .ROUND_BIT     (10)
  ) u_noise (
    .digits       (c_digits),
    .multiplicand (normal_word[15:0]),
    .partial      (noise)
  );

  always_ff @(posedge clk) begin
    noise_q <= noise;
  end

  // Form W(r) - W(l) and W(l) + rnd(c z, 11)
  assign left_noise_full = noise_q[0] + noise_q[1] + noise_q[2] + {{1{left_delayed[23]}}, left_delayed, 11'b0};

  always_ff @(posedge clk) begin
    difference <= {right[23], right} - {left_delayed[23], left_delayed};
    left_noise <= left_noise_full[35:11];
  end

  // Multiply b by the difference
  ps_bridge_mult #(
    .WIDTH         (25),
    .PRODUCT_WIDTH (42),
    .ROUND_BIT     (15)
  ) u_drift (
    .digits       (b_digits),
    .multiplicand (difference),
    .partial      (drift)
  );

  always_ff @(posedge clk) begin
    drift_q <= drift;
    left_noise_delayed <= left_noise;
  end

  // Add and saturate
  assign total_full = drift_q[0] + drift_q[1] + drift_q[2] + {{1{left_noise_delayed[24]}}, left_noise_delayed, 16'b0};

  always_ff @(posedge clk) begin
    total <= total_full[41:16];
  end

  always_ff @(posedge clk) begin
    if (total[25:23] == 3'b000 || total[25:23] == 3'b111) begin
      result <= total[23:0];
    end else begin
      result <= {total[25], {23{~total[25]}}};
    end
  end

  // Collect the point's results
  always_ff @(posedge clk) begin
    word <= {result, word[191:24]};
    spill <= {spill[47:0], word[23:0]};
  end

endmodule
