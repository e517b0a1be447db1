// Log price update and FP32 conversion
module ps_logexp (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic [255:0] x0,
  input  logic sum_valid,
  input  logic [2:0] sum_asset,
  input  logic sum_last,
  input  logic [37:0] sum,
  output logic price_valid,
  output logic [2:0] price_asset,
  output logic [30:0] price,
  output logic price_overflow,
  output logic price_underflow
);

  logic [31:0] x_file [8];
  logic signed [38:0] total;
  logic [31:0] x_new;
  logic x_valid;
  logic [2:0] x_asset;
  logic [31:0] x;

  // Add the step to the log price and saturate
  assign total = 39'(signed'(sum)) + 39'(signed'(x_file[0]));

  always_comb begin
    if (total[38:31] == {8{total[38]}}) begin
      x_new = total[31:0];
    end else if (total[38]) begin
      x_new = 32'h8000_0000;
    end else begin
      x_new = 32'h7fff_ffff;
    end
  end

  // Rotate the log prices in the order that the assets arrive (4 to 7, then 0 to 3).
  // The slot of an asset is refilled with x0 after its last step of a group.
  always_ff @(posedge clk) begin
    if (!run) begin
      for (int i = 0; i < 8; i++) begin
        x_file[i] <= x0[32*((i+4)%8) +: 32];
      end
    end else if (sum_valid) begin
      for (int i = 0; i < 7; i++) begin
        x_file[i] <= x_file[i+1];
      end
      x_file[7] <= sum_last ? x0[32*sum_asset +: 32] : x_new;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_asset <= '0;
    end else begin
      x_valid <= sum_valid;
      x_asset <= sum_asset;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      x <= x_new;
    end
  end

  // Convert to FP32
  ps_exp2 u_exp2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (x_valid),
    .in_asset   (x_asset),
    .x          (x),
    .out_valid  (price_valid),
    .out_asset  (price_asset),
    .price      (price),
    .overflow   (price_overflow),
    .underflow  (price_underflow)
  );

endmodule
