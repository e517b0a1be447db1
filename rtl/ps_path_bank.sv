// Path bank with its pin register stage
module ps_path_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         owned,
  input  logic         front_stall,
  input  logic         back_stall,
  input  logic         bridge_ce,
  input  logic         bridge_we,
  input  logic [5:0]   bridge_addr,
  input  logic [191:0] bridge_wdata,
  input  logic         corr_ce,
  input  logic [5:0]   corr_addr,
  output logic [191:0] rdata
);

  logic         owner_stall;
  logic         pin_clk;
  logic         pin_ce;
  logic         pin_we;
  logic [5:0]   pin_addr;
  logic [191:0] pin_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Follow the stall of the end that owns the bank
  assign owner_stall = owned ? back_stall : front_stall;

  ps_clock_gate u_gate (
    .clk         (clk),
    .enable      (~(owner_stall & rst_n)),
    .test_enable (test_enable),
    .gclk        (pin_clk)
  );

  // Register the pins
  always_ff @(posedge pin_clk) begin
    if (!rst_n) begin
      pin_ce <= 1'b0;
      pin_we <= 1'b0;
      pin_addr <= '0;
    end else begin
      pin_ce <= owned ? corr_ce : bridge_ce;
      pin_we <= ~owned & bridge_we;
      pin_addr <= owned ? corr_addr : bridge_addr;
    end
  end

  always_ff @(posedge pin_clk) begin
    if (!owned && bridge_ce && bridge_we) begin
      pin_wdata <= bridge_wdata;
    end
  end

  ps_sram_64x256 u_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .hold        (owner_stall),
    .ce          (pin_ce),
    .we          (pin_we),
    .addr        (pin_addr),
    .wdata       ({64'b0, pin_wdata}),
    .rdata       (macro_rdata)
  );

  assign rdata = macro_rdata[191:0];

endmodule
