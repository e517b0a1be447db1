// Through bus pipeline
module ps_through_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] bus_in_data,
  input  logic [15:0]  bus_in_ctrl,
  output logic [511:0] bus_out_data,
  output logic [15:0]  bus_out_ctrl
);

  logic [511:0] bus_stage1_data;
  logic [511:0] bus_stage2_data;
  logic [15:0]  bus_stage1_ctrl;
  logic [15:0]  bus_stage2_ctrl;

  // Move data bits without reset or clock gate
  always_ff @(posedge clk) begin
    bus_stage1_data <= bus_in_data;
    bus_stage2_data <= bus_stage1_data;
  end

  // Clear control bits in the reset window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_stage1_ctrl <= '0;
      bus_stage2_ctrl <= '0;
    end else begin
      bus_stage1_ctrl <= bus_in_ctrl;
      bus_stage2_ctrl <= bus_stage1_ctrl;
    end
  end

  assign bus_out_data = bus_stage2_data;

  // The synchronized reset also masks the output, so the control bits are zero from the first edge of the window rather than the second.
  assign bus_out_ctrl = bus_stage2_ctrl & {16{rst_n}};

endmodule
