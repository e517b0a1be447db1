// Booth multiplier to partial sums
module ps_bridge_mult #(
  parameter int WIDTH = 25,
  parameter int PRODUCT_WIDTH = 42,
  parameter int ROUND_BIT = 15
) (
  input  logic [24:0]              digits,
  input  logic [WIDTH-1:0]         multiplicand,
  output logic [PRODUCT_WIDTH-1:0] partial [3]
);

  localparam int W = PRODUCT_WIDTH;

  logic [W-1:0] single;
  logic [W-1:0] double;
  logic [W-1:0] rows [9];
  logic [W-1:0] s1 [3];
  logic [W-1:0] c1 [3];
  logic [W-1:0] s2 [2];
  logic [W-1:0] c2 [2];

  // Add three rows without carry propagation
  function automatic logic [2*W-1:0] compress(input logic [W-1:0] a, input logic [W-1:0] b,
                                              input logic [W-1:0] c);
    logic [W-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, majority << 1};
  endfunction

  assign single = W'($signed(multiplicand));
  assign double = single << 1;

  // Form the partial products
  // A negated row is inverted here and its +1 stands in the next row, below that row's own bits.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [W-1:0] magnitude;
      magnitude = digits[3*i] ? single : (digits[3*i + 1] ? double : '0);
      rows[i] = (magnitude ^ {W{digits[3*i + 2]}}) << (2 * i);
      if (i > 0) begin
        rows[i][2*i - 2] = digits[3*i - 1];
      end
    end
    rows[8] = digits[24] ? single << 16 : '0;
    rows[8][14] = digits[23];
    rows[8][ROUND_BIT] = 1'b1;
  end

  // Reduce nine rows to three, and leave the last level to the adder that follows
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      {s1[i], c1[i]} = compress(rows[3*i], rows[3*i + 1], rows[3*i + 2]);
    end
    {s2[0], c2[0]} = compress(s1[0], c1[0], s1[1]);
    {s2[1], c2[1]} = compress(c1[1], s1[2], c1[2]);
    {partial[0], partial[1]} = compress(s2[0], c2[0], s2[1]);
    partial[2] = c2[1];
  end

endmodule
