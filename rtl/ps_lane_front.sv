// Lane front end
module ps_lane_front #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,
  input  logic                               run,
  input  logic                               front_stall_src,
  input  logic [ps_front_pkg::FE_CTRL_W-1:0] fe_ctrl,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [55:0]                        wt_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                               in_valid,
  input  logic [127:0]                       in_data,
  output logic                               in_ready,
  output logic                               need_stall,
  input  logic                               back_stall,
  input  logic                               corr_rd_en,
  input  logic                               corr_rd_bank,
  input  logic [5:0]                         corr_rd_addr,
  output logic [191:0]                       corr_rd_data
);

  import ps_front_pkg::*;

  // Slot information
  typedef struct packed {
    logic valid;
    logic bank;
  } slot_t;

  logic         stall;
  logic         gclk;
  fe_ctrl_t     ctrl;
  logic [1:0]   owned;
  logic [2:0]   phase;
  slot_t        slot_ctrl;
  logic         last_ctrl;

  slot_t        slot_next;
  logic         last_next;
  slot_t        slot_prev;
  slot_t        slot_write;
  logic [52:0]  row;
  logic [6:0]   time_prev;
  logic [6:0]   time_prev2;

  logic [6:0]   row_t;
  logic [6:0]   row_l;
  logic [6:0]   row_r;
  logic [3:1]   left_source;
  logic [3:1]   right_source;

  logic         req_ce;
  logic         req_we;
  logic         req_bank;
  logic [5:0]   req_addr;

  logic [63:0]  normals;
  logic [191:0] bank_rdata [2];
  logic [191:0] word;
  logic [2:0]   corr_bank;

  assign ctrl = fe_ctrl_t'(fe_ctrl);

  // Copy the stall and gate the lane's front end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
      owned <= '0;
    end else begin
      stall <= front_stall_src;
      owned <= ctrl.bank_owned;
    end
  end

  // Keep the gate open in reset, so that the gated registers reset on the same edge as the others.
  ps_clock_gate u_gate (
    .clk         (clk),
    .enable      (~(stall & rst_n)),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // Copy the control word
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      phase <= '0;
      slot_ctrl <= '0;
      last_ctrl <= 1'b0;
    end else begin
      phase <= ctrl.phase;
      slot_ctrl <= '{valid: ctrl.valid, bank: ctrl.bank};
      last_ctrl <= ctrl.last;
    end
  end

  // Advance the slot pipeline and take the weight row in phase 2
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      slot_next <= '0;
      last_next <= 1'b0;
      slot_prev <= '0;
      slot_write <= '0;
    end else if (!run) begin
      slot_next <= '0;
      last_next <= 1'b0;
      slot_prev <= '0;
      slot_write <= '0;
    end else if (phase == 3'd2) begin
      slot_next <= slot_ctrl;
      last_next <= last_ctrl;
      slot_prev <= slot_next;
      slot_write <= slot_prev;
    end
  end

  always_ff @(posedge gclk) begin
    if (phase == 3'd2) begin
      row <= wt_rdata[52:0];
      time_prev <= row_t;
      time_prev2 <= time_prev;
    end
  end

  assign row_t = row[6:0];
  assign row_l = row[13:7];
  assign row_r = row[20:14];

  // Find each bracket among zero, the two previous points and the bank
  function automatic logic [3:1] source(input logic [6:0] bracket, input logic [6:0] prev,
                                       input logic [6:0] prev2);
    if (bracket == 7'd0) begin
      return 3'b000;
    end else if (bracket == prev) begin
      return 3'b001;
    end else if (bracket == prev2) begin
      return 3'b010;
    end else begin
      return 3'b100;
    end
  endfunction

  assign left_source = source(row_l, time_prev, time_prev2);
  assign right_source = source(row_r, time_prev, time_prev2);

  // Request bank reads of the brackets in phases 3 and 4 and the write in phase 5
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      req_ce <= 1'b0;
      req_we <= 1'b0;
      req_bank <= 1'b0;
      req_addr <= '0;
    end else begin
      req_ce <= 1'b0;
      case (phase)
        3'd3: begin
          req_ce <= slot_next.valid & left_source[3];
          req_we <= 1'b0;
          req_bank <= slot_next.bank;
          req_addr <= 6'(row_l - 7'd1);
        end
        3'd4: begin
          req_ce <= slot_next.valid & right_source[3];
          req_we <= 1'b0;
          req_bank <= slot_next.bank;
          req_addr <= 6'(row_r - 7'd1);
        end
        3'd5: begin
          req_ce <= slot_write.valid;
          req_we <= 1'b1;
          req_bank <= slot_write.bank;
          req_addr <= 6'(time_prev2 - 7'd1);
        end
        default: begin
        end
      endcase
    end
  end

  // Stage the normals, reading the two words of a point in phases 6 and 2
  ps_staging u_staging (
    .clk         (clk),
    .gclk        (gclk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .run         (run),
    .stall       (stall),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .read        ((phase == 3'd5 || phase == 3'd1) && slot_next.valid),
    .read_last   (phase == 3'd1 && last_next),
    .rdata       (normals),
    .need_stall  (need_stall)
  );

  // Run the bridge
  ps_bridge u_bridge (
    .clk          (gclk),
    .phase        (phase),
    .left_source  (left_source),
    .right_source (right_source),
    .b            (row[36:21]),
    .c            (row[52:37]),
    .bank_word    (slot_next.bank ? bank_rdata[1] : bank_rdata[0]),
    .normals      (normals),
    .word         (word)
  );

  // Place the two path banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    ps_path_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .owned        (owned[bank]),
      .front_stall  (stall),
      .back_stall   (back_stall),
      .bridge_ce    (req_ce && req_bank == 1'(bank)),
      .bridge_we    (req_we),
      .bridge_addr  (req_addr),
      .bridge_wdata (word),
      .corr_ce      (corr_rd_en && corr_rd_bank == 1'(bank)),
      .corr_addr    (corr_rd_addr),
      .rdata        (bank_rdata[bank])
    );
  end

  // Return the bank that the correlation read four back-end edges earlier
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_bank <= '0;
    end else if (!back_stall) begin
      corr_bank <= {corr_bank[1:0], corr_rd_bank};
    end
  end

  assign corr_rd_data = corr_bank[2] ? bank_rdata[1] : bank_rdata[0];

endmodule
