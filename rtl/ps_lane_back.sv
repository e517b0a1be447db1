// Lane back end
module ps_lane_back #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic run,
  input  logic back_stall_src,
  input  logic [ps_back_pkg::BE_CTRL_W-1:0] be_ctrl,
  input  logic [63:0] fac_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] dr_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] x0,
  output logic back_stall,
  output logic corr_rd_en,
  output logic corr_rd_bank,
  output logic [5:0] corr_rd_addr,
  input  logic [191:0] corr_rd_data,
  output logic ob_valid,
  output logic [255:0] ob_data,
  output logic [15:0] ob_path,
  output logic [5:0] ob_step,
  input  logic ob_pop,
  output logic high,
  output logic flag_overflow,
  output logic flag_underflow
);

  import ps_back_pkg::*;

  logic gclk;
  be_ctrl_t ctrl;
  logic sum_valid;
  logic [2:0] sum_asset;
  logic sum_last;
  logic [37:0] sum;
  logic price_valid;
  logic [2:0] price_asset;
  logic [30:0] price;
  logic price_overflow;
  logic price_underflow;

  // Copy the stall
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_stall <= 1'b0;
    end else begin
      back_stall <= back_stall_src;
    end
  end

  // Keep the gate open in reset, so that the gated registers reset on the same edge as the others.
  ps_clock_gate u_gate (
    .clk         (clk),
    .enable      (~(back_stall & rst_n)),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // Copy the control word, whose bank fields form the read request register
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ctrl <= '0;
    end else begin
      ctrl <= be_ctrl;
    end
  end

  assign corr_rd_en = ctrl.bank_read & ~back_stall;
  assign corr_rd_bank = ctrl.bank;
  assign corr_rd_addr = ctrl.step;

  ps_correlation u_correlation (
    .clk        (gclk),
    .rst_n      (rst_n),
    .word_valid (ctrl.word_valid),
    .word       (ctrl.word),
    .first_step (ctrl.first_step),
    .last_step  (ctrl.last_step),
    .fac_rdata  (fac_rdata),
    .drift_row  (dr_rdata[223:0]),
    .bank_data  (corr_rd_data),
    .sum_valid  (sum_valid),
    .sum_asset  (sum_asset),
    .sum_last   (sum_last),
    .sum        (sum)
  );

  ps_logexp u_logexp (
    .clk             (gclk),
    .rst_n           (rst_n),
    .run             (run),
    .x0              (x0),
    .sum_valid       (sum_valid),
    .sum_asset       (sum_asset),
    .sum_last        (sum_last),
    .sum             (sum),
    .price_valid     (price_valid),
    .price_asset     (price_asset),
    .price           (price),
    .price_overflow  (price_overflow),
    .price_underflow (price_underflow)
  );

  assign flag_overflow = price_overflow & ~back_stall;
  assign flag_underflow = price_underflow & ~back_stall;

  // The buffer runs on the free clock and takes a price only while the back end runs
  ps_out_buffer #(
    .LANES (LANES),
    .LANE  (LANE)
  ) u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .run         (run),
    .write       (price_valid & ~back_stall),
    .write_asset (price_asset),
    .write_price (price),
    .ob_valid    (ob_valid),
    .ob_data     (ob_data),
    .ob_path     (ob_path),
    .ob_step     (ob_step),
    .ob_pop      (ob_pop),
    .high        (high)
  );

endmodule
