// 64-word by 256-bit SRAM wrapper
module ps_sram_64x256 (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic hold,
  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic access;
  logic macro_clk;
  logic rdata_clk;
  logic read_pending;
  logic [255:0] macro_rdata;

  assign access = ce & ~hold;

  // Gate the macro clock per access
  ps_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gclk        (macro_clk)
  );

  // The enable pin repeats the gate condition. In scan shift the gate is open and ce and hold come from flops that shift
  // with the chains, so shift can write the array, whose contents are not kept across a scan test.
  fakeram7_64x256 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (access)
  );

  // Track a read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (!hold) begin
      read_pending <= access & ~we;
    end
  end

  // Capture the read word
  ps_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_pending & ~hold),
    .test_enable (test_enable),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= macro_rdata;
  end

endmodule
