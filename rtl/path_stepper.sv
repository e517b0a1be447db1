// Path stepper top level

// The lane count of a build: the three-lane level leaves the macro undefined, and the four-lane level's design file sets it to 4.
`ifndef PATH_STEPPER_LANES
`define PATH_STEPPER_LANES 3
`endif

module path_stepper #(
  parameter int LANES = `PATH_STEPPER_LANES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         normals_valid,
  output logic         normals_ready,
  input  logic [127:0] normals_data,
  output logic         prices_valid,
  input  logic         prices_ready,
  output logic [255:0] prices_data,
  output logic [15:0]  prices_path,
  output logic [5:0]   prices_step,
  input  logic [511:0] bus_in_data,
  input  logic [15:0]  bus_in_ctrl,
  output logic [511:0] bus_out_data,
  output logic [15:0]  bus_out_ctrl,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  localparam int FE_W = ps_front_pkg::FE_CTRL_W;
  localparam int BE_W = ps_back_pkg::BE_CTRL_W;

  logic                 core_rst_sync_n;
  logic                 fabric_rst_sync_n;
  logic                 reg_rst_sync_n;

  logic                 access_start;
  logic                 access_write;
  logic [11:0]          access_addr;
  logic [31:0]          access_wdata;
  logic                 access_done;
  logic [31:0]          access_rdata;

  logic                 run;
  logic                 run_done;
  logic [15:0]          group_count;
  logic [255:0]         x0;
  logic                 flag_bucket;

  logic [3:0]           table_ce;
  logic                 table_we;
  logic [6:0]           table_addr;
  logic [27:0]          wt_wdata;
  logic [63:0]          fac_wdata;
  logic [255:0]         dr_wdata;
  logic [55:0]          wt_rdata;
  logic [63:0]          fac_rdata;
  logic [255:0]         dr_rdata;

  logic                 wt_ce;
  logic [5:0]           wt_addr;
  logic                 wt_hold;
  logic                 fac_ce;
  logic [6:0]           fac_addr;
  logic                 dr_ce;
  logic [5:0]           dr_addr;
  logic                 table_hold;

  logic                 front_stall_src;
  logic                 back_stall_src;
  logic [FE_W-1:0]      fe_ctrl;
  logic [BE_W-1:0]      be_ctrl;
  logic [1:0]           bank_full;
  logic [1:0]           bank_release;

  logic [LANES-1:0]     lane_need_stall;
  logic [LANES-1:0]     lane_high;
  logic [LANES-1:0]     lane_in_valid;
  logic [LANES-1:0]     lane_in_ready;
  logic [127:0]         lane_in_data;
  logic [LANES-1:0]     lane_ob_valid;
  logic [LANES*256-1:0] lane_ob_data;
  logic [LANES*16-1:0]  lane_ob_path;
  logic [LANES*6-1:0]   lane_ob_step;
  logic [LANES-1:0]     lane_ob_pop;
  logic [LANES-1:0]     lane_overflow;
  logic [LANES-1:0]     lane_underflow;

  // Tie off scan outputs until the chains are stitched after placement
  assign scan_out = '0;

  // Synchronize the resets
  ps_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .rst_n     (core_rst_sync_n)
  );

  ps_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_pin_n (fabric_rst_n),
    .rst_n     (fabric_rst_sync_n)
  );

  ps_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_pin_n (reg_rst_n),
    .rst_n     (reg_rst_sync_n)
  );

  // Connect the register port and register block
  ps_reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_sync_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .test_enable  (scan_en),
    .access_start (access_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  ps_regs #(.LANES(LANES)) u_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_enable    (scan_en),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .run            (run),
    .group_count    (group_count),
    .x0             (x0),
    .run_done       (run_done),
    .flag_overflow  (lane_overflow),
    .flag_underflow (lane_underflow),
    .flag_bucket    (flag_bucket),
    .table_ce       (table_ce),
    .table_we       (table_we),
    .table_addr     (table_addr),
    .wt_wdata       (wt_wdata),
    .fac_wdata      (fac_wdata),
    .dr_wdata       (dr_wdata),
    .wt_rdata       (wt_rdata),
    .fac_rdata      (fac_rdata),
    .dr_rdata       (dr_rdata)
  );

  // Share the tables
  ps_tables u_tables (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .run           (run),
    .wt_ce         (wt_ce),
    .wt_addr       (wt_addr),
    .wt_hold       (wt_hold),
    .fac_ce        (fac_ce),
    .fac_addr      (fac_addr),
    .dr_ce         (dr_ce),
    .dr_addr       (dr_addr),
    .table_hold    (table_hold),
    .reg_ce        (table_ce),
    .reg_we        (table_we),
    .reg_addr      (table_addr),
    .reg_wt_wdata  (wt_wdata),
    .reg_fac_wdata (fac_wdata),
    .reg_dr_wdata  (dr_wdata),
    .wt_rdata      (wt_rdata),
    .fac_rdata     (fac_rdata),
    .dr_rdata      (dr_rdata)
  );

  // Sequence both ends
  ps_front_seq #(.LANES(LANES)) u_front_seq (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_enable     (scan_en),
    .run             (run),
    .group_count     (group_count),
    .lane_need_stall (lane_need_stall),
    .front_stall_src (front_stall_src),
    .wt_ce           (wt_ce),
    .wt_addr         (wt_addr),
    .wt_rdata        (wt_rdata),
    .wt_hold         (wt_hold),
    .fe_ctrl         (fe_ctrl),
    .bank_full       (bank_full),
    .bank_release    (bank_release),
    /* verilator lint_off PINCONNECTEMPTY */
    .front_done      ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  ps_back_seq #(.LANES(LANES)) u_back_seq (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_enable    (scan_en),
    .run            (run),
    .group_count    (group_count),
    .lane_high      (lane_high),
    .back_stall_src (back_stall_src),
    .fac_ce         (fac_ce),
    .fac_addr       (fac_addr),
    .fac_rdata      (fac_rdata),
    .dr_ce          (dr_ce),
    .dr_addr        (dr_addr),
    .dr_rdata       (dr_rdata),
    .table_hold     (table_hold),
    .be_ctrl        (be_ctrl),
    .bank_full      (bank_full),
    .bank_release   (bank_release),
    .flag_bucket    (flag_bucket)
  );

  // Take the normals stream
  ps_input #(.LANES(LANES)) u_input (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .run           (run),
    .group_count   (group_count),
    .normals_valid (normals_valid),
    .normals_data  (normals_data),
    .normals_ready (normals_ready),
    .lane_in_ready (lane_in_ready),
    .lane_in_valid (lane_in_valid),
    .lane_in_data  (lane_in_data)
  );

  // Build the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ps_lane #(.LANES(LANES), .LANE(lane)) u_lane (
      .clk             (core_clk),
      .rst_n           (core_rst_sync_n),
      .test_enable     (scan_en),
      .run             (run),
      .front_stall_src (front_stall_src),
      .fe_ctrl         (fe_ctrl),
      .wt_rdata        (wt_rdata),
      .in_valid        (lane_in_valid[lane]),
      .in_data         (lane_in_data),
      .in_ready        (lane_in_ready[lane]),
      .need_stall      (lane_need_stall[lane]),
      .back_stall_src  (back_stall_src),
      .be_ctrl         (be_ctrl),
      .fac_rdata       (fac_rdata),
      .dr_rdata        (dr_rdata),
      .x0              (x0),
      .ob_valid        (lane_ob_valid[lane]),
      .ob_data         (lane_ob_data[256*lane +: 256]),
      .ob_path         (lane_ob_path[16*lane +: 16]),
      .ob_step         (lane_ob_step[6*lane +: 6]),
      .ob_pop          (lane_ob_pop[lane]),
      .high            (lane_high[lane]),
      .flag_overflow   (lane_overflow[lane]),
      .flag_underflow  (lane_underflow[lane])
    );
  end

  // Give the prices stream
  ps_output #(.LANES(LANES)) u_output (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .run           (run),
    .group_count   (group_count),
    .lane_ob_valid (lane_ob_valid),
    .lane_ob_data  (lane_ob_data),
    .lane_ob_path  (lane_ob_path),
    .lane_ob_step  (lane_ob_step),
    .lane_ob_pop   (lane_ob_pop),
    .prices_valid  (prices_valid),
    .prices_ready  (prices_ready),
    .prices_data   (prices_data),
    .prices_path   (prices_path),
    .prices_step   (prices_step),
    .run_done      (run_done)
  );

  // Pass the through bus
  ps_through_bus u_through_bus (
    .clk          (fabric_clk),
    .rst_n        (fabric_rst_sync_n),
    .bus_in_data  (bus_in_data),
    .bus_in_ctrl  (bus_in_ctrl),
    .bus_out_data (bus_out_data),
    .bus_out_ctrl (bus_out_ctrl)
  );

endmodule
