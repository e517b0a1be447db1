// Two-flop synchronizer
module ps_sync #(
  parameter int   WIDTH       = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage1 <= {WIDTH{RESET_VALUE}};
      q           <= {WIDTH{RESET_VALUE}};
    end else begin
      sync_stage1 <= d;
      q           <= sync_stage1;
    end
  end

endmodule
