// Shared tables
module ps_tables (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         run,
  input  logic         wt_ce,
  input  logic [5:0]   wt_addr,
  input  logic         wt_hold,
  input  logic         fac_ce,
  input  logic [6:0]   fac_addr,
  input  logic         dr_ce,
  input  logic [5:0]   dr_addr,
  input  logic         table_hold,
  input  logic [3:0]   reg_ce,
  input  logic         reg_we,
  input  logic [6:0]   reg_addr,
  input  logic [27:0]  reg_wt_wdata,
  input  logic [63:0]  reg_fac_wdata,
  input  logic [255:0] reg_dr_wdata,
  output logic [55:0]  wt_rdata,
  output logic [63:0]  fac_rdata,
  output logic [255:0] dr_rdata
);

  logic         write;
  logic         front_hold;
  logic         back_hold;
  logic         wt_low_ce;
  logic         wt_high_ce;
  logic [5:0]   wt_macro_addr;
  logic         fac_macro_ce;
  logic [6:0]   fac_macro_addr;
  logic         dr_macro_ce;
  logic [5:0]   dr_macro_addr;

  // Hand the tables to the sequencers during a run
  assign write      = reg_we & ~run;
  assign front_hold = wt_hold & run;
  assign back_hold  = table_hold & run;

  assign wt_low_ce     = run ? wt_ce : reg_ce[0];
  assign wt_high_ce    = run ? wt_ce : reg_ce[1];
  assign wt_macro_addr = run ? wt_addr : reg_addr[5:0];

  assign fac_macro_ce   = run ? fac_ce : reg_ce[2];
  assign fac_macro_addr = run ? fac_addr : reg_addr;

  assign dr_macro_ce   = run ? dr_ce : reg_ce[3];
  assign dr_macro_addr = run ? dr_addr : reg_addr[5:0];

  // Place weight bits 27:0 and 55:28
  ps_sram_64x28 u_weight_low (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .hold        (front_hold),
    .ce          (wt_low_ce),
    .we          (write),
    .addr        (wt_macro_addr),
    .wdata       (reg_wt_wdata),
    .rdata       (wt_rdata[27:0])
  );

  ps_sram_64x28 u_weight_high (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .hold        (front_hold),
    .ce          (wt_high_ce),
    .we          (write),
    .addr        (wt_macro_addr),
    .wdata       (reg_wt_wdata),
    .rdata       (wt_rdata[55:28])
  );

  // Place the factor table
  ps_sram_128x64 u_factor (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .hold        (back_hold),
    .ce          (fac_macro_ce),
    .we          (write),
    .addr        (fac_macro_addr),
    .wdata       (reg_fac_wdata),
    .rdata       (fac_rdata)
  );

  // Place the drift table
  ps_sram_64x256 u_drift (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .hold        (back_hold),
    .ce          (dr_macro_ce),
    .we          (write),
    .addr        (dr_macro_addr),
    .wdata       (reg_dr_wdata),
    .rdata       (dr_rdata)
  );

endmodule
