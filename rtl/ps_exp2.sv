// FP32 exp2 of a log price
module ps_exp2 (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [2:0] in_asset,
  input  logic [31:0] x,
  output logic out_valid,
  output logic [2:0] out_asset,
  output logic [30:0] price,
  output logic overflow,
  output logic underflow
);

  localparam int STAGES = 5;

  logic signed [9:0] whole;
  logic [23:0] rom_t1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] rom_t2;
  logic [23:0] rom_t3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [STAGES-1:1] valid;
  logic [2:0] asset [1:STAGES-1];
  logic [7:0] exponent [1:STAGES-1];
  logic [STAGES-1:1] high;
  logic [STAGES-1:1] low;
  logic [23:0] t1;
  logic [14:0] t2_fraction;
  logic [6:0] t3_fraction [1:3];
  logic [38:0] y1;
  logic [23:0] t1_delayed;
  logic [23:0] p1 [3:4];
  logic [30:0] y2;
  logic [22:0] mantissa;

  // Look up the three factors
  ps_exp2_rom u_rom (
    .index_high   (x[21:14]),
    .index_middle (x[13:6]),
    .index_low    (x[5:0]),
    .t1           (rom_t1),
    .t2           (rom_t2),
    .t3           (rom_t3)
  );

  // T2 stays below 2^23 + 2^15 and T3 below 2^23 + 2^7. Multiply by the part above 2^23 only,
  // which leaves p1 = T1 + rnd(T1 (T2 - 2^23), 23) and p2 = p1 + rnd(p1 (T3 - 2^23), 23).
  always_ff @(posedge clk) begin
    t1 <= rom_t1;
    t2_fraction <= rom_t2[14:0];
    t3_fraction[1] <= rom_t3[6:0];
  end

  // Split off the exponent
  assign whole = x[31:22];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    high <= {high[STAGES-2:1], whole >= 10'sd128};
    low <= {low[STAGES-2:1], whole <= -10'sd127};
    asset[1] <= in_asset;
    exponent[1] <= x[29:22] + 8'd127;
    for (int i = 2; i < STAGES; i++) begin
      asset[i] <= asset[i-1];
      exponent[i] <= exponent[i-1];
    end
  end

  // First product
  always_ff @(posedge clk) begin
    y1 <= t1 * t2_fraction;
    t1_delayed <= t1;
    t3_fraction[2] <= t3_fraction[1];
  end

  // Round to p1
  always_ff @(posedge clk) begin
    p1[3] <= t1_delayed + 24'((40'(y1) + 40'h40_0000) >> 23);
    t3_fraction[3] <= t3_fraction[2];
  end

  // Second product
  always_ff @(posedge clk) begin
    y2 <= p1[3] * t3_fraction[3];
    p1[4] <= p1[3];
  end

  // Round to p2 and pack without the sign bit, with +Inf above the range and +0 below it
  assign mantissa = 23'(p1[4] + 24'((32'(y2) + 32'h40_0000) >> 23));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      overflow <= 1'b0;
      underflow <= 1'b0;
    end else begin
      out_valid <= valid[STAGES-1];
      overflow <= valid[STAGES-1] && high[STAGES-1];
      underflow <= valid[STAGES-1] && low[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    out_asset <= asset[STAGES-1];
    if (high[STAGES-1]) begin
      price <= 31'h7f80_0000;
    end else if (low[STAGES-1]) begin
      price <= 31'h0000_0000;
    end else begin
      price <= {exponent[STAGES-1], mantissa};
    end
  end

endmodule
