// One lane
module ps_lane #(
  parameter int LANES = 4,
  parameter int LANE  = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,
  input  logic                                run,
  input  logic                                front_stall_src,
  input  logic [ps_front_pkg::FE_CTRL_W-1:0]  fe_ctrl,
  input  logic [55:0]                         wt_rdata,
  input  logic                                in_valid,
  input  logic [127:0]                        in_data,
  output logic                                in_ready,
  output logic                                need_stall,
  input  logic                                back_stall_src,
  input  logic [ps_back_pkg::BE_CTRL_W-1:0]   be_ctrl,
  input  logic [63:0]                         fac_rdata,
  input  logic [255:0]                        dr_rdata,
  input  logic [255:0]                        x0,
  output logic                                ob_valid,
  output logic [255:0]                        ob_data,
  output logic [15:0]                         ob_path,
  output logic [5:0]                          ob_step,
  input  logic                                ob_pop,
  output logic                                high,
  output logic                                flag_overflow,
  output logic                                flag_underflow
);

  logic         back_stall;
  logic         corr_rd_en;
  logic         corr_rd_bank;
  logic [5:0]   corr_rd_addr;
  logic [191:0] corr_rd_data;

  ps_lane_front #(.LANE(LANE)) u_front (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .run             (run),
    .front_stall_src (front_stall_src),
    .fe_ctrl         (fe_ctrl),
    .wt_rdata        (wt_rdata),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_ready        (in_ready),
    .need_stall      (need_stall),
    .back_stall      (back_stall),
    .corr_rd_en      (corr_rd_en),
    .corr_rd_bank    (corr_rd_bank),
    .corr_rd_addr    (corr_rd_addr),
    .corr_rd_data    (corr_rd_data)
  );

  ps_lane_back #(.LANES(LANES), .LANE(LANE)) u_back (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .run             (run),
    .back_stall_src  (back_stall_src),
    .be_ctrl         (be_ctrl),
    .fac_rdata       (fac_rdata),
    .dr_rdata        (dr_rdata),
    .x0              (x0),
    .back_stall      (back_stall),
    .corr_rd_en      (corr_rd_en),
    .corr_rd_bank    (corr_rd_bank),
    .corr_rd_addr    (corr_rd_addr),
    .corr_rd_data    (corr_rd_data),
    .ob_valid        (ob_valid),
    .ob_data         (ob_data),
    .ob_path         (ob_path),
    .ob_step         (ob_step),
    .ob_pop          (ob_pop),
    .high            (high),
    .flag_overflow   (flag_overflow),
    .flag_underflow  (flag_underflow)
  );

endmodule
