// Reset synchronizer
module ps_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic sync_stage1;

  // The pin is asynchronous, so neither flop has a reset of its own.
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_pin_n;
    rst_n       <= sync_stage1;
  end

endmodule
