// Front-end sequencer
module ps_front_seq #(
  parameter int LANES = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,
  input  logic                               run,
  input  logic [15:0]                        group_count,
  input  logic [LANES-1:0]                   lane_need_stall,
  output logic                               front_stall_src,
  output logic                               wt_ce,
  output logic [5:0]                         wt_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [55:0]                        wt_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                               wt_hold,
  output logic [ps_front_pkg::FE_CTRL_W-1:0] fe_ctrl,
  output logic [1:0]                         bank_full,
  input  logic [1:0]                         bank_release,
  output logic                               front_done
);

  import ps_front_pkg::*;

  // Slot information, {valid, bank, last point of the group, last point of the run}
  typedef struct packed {
    logic valid;
    logic bank;
    logic group_end;
    logic last;
  } slot_t;

  logic        stall;
  logic        gclk;
  logic [2:0]  phase;
  logic [5:0]  point;
  logic        group_bank;
  logic [15:0] groups_left;
  logic        issue;
  logic        wt_read;
  slot_t       slot_new;
  slot_t       slot_prev;
  slot_t       slot_write;
  logic        finish;
  logic [1:0]  full;
  logic [1:0]  full_seen;
  fe_ctrl_t    ctrl;

  // Stall source and center copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_stall_src <= 1'b0;
      stall <= 1'b0;
    end else begin
      front_stall_src <= |lane_need_stall;
      stall <= front_stall_src;
    end
  end

  // Keep the gate open in reset, so that the gated registers reset on the same edge as the others.
  ps_clock_gate u_gate (
    .clk         (clk),
    .enable      (~(stall & rst_n)),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  assign wt_hold = stall;

  // Fill a slot with the next point once its bank is free
  // Slots are decided in phase 0, nine cycles before the lanes select the point's first operand.
  assign issue = run
              && phase == 3'd0
              && groups_left != 16'd0
              && (point != 6'd0 || !full[group_bank]);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      phase <= '0;
      point <= '0;
      group_bank <= 1'b0;
      groups_left <= '0;
      wt_read <= 1'b0;
      wt_addr <= '0;
      slot_new <= '0;
      slot_prev <= '0;
      slot_write <= '0;
    end else if (!run) begin
      phase <= '0;
      point <= '0;
      group_bank <= 1'b0;
      groups_left <= group_count;
      wt_read <= 1'b0;
      slot_new <= '0;
      slot_prev <= '0;
      slot_write <= '0;
    end else begin
      phase <= phase + 3'd1;
      wt_read <= issue;
      if (phase == 3'd0) begin
        slot_new <= '{valid: issue,
                      bank: group_bank,
                      group_end: point == 6'd63,
                      last: point == 6'd63 && groups_left == 16'd1};
        slot_prev <= slot_new;
        slot_write <= slot_prev;
      end
      if (issue) begin
        wt_addr <= point;
        point <= point + 6'd1;
        if (point == 6'd63) begin
          group_bank <= ~group_bank;
          groups_left <= groups_left - 16'd1;
        end
      end
    end
  end

  assign wt_ce = wt_read & ~stall;

  // Mark a bank full on the edge that writes its last point, and free it on release
  assign finish = phase == 3'd0 && slot_write.valid && slot_write.group_end && !stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      full_seen <= '0;
      front_done <= 1'b0;
    end else if (!run) begin
      full <= '0;
      full_seen <= '0;
      front_done <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_release[bank]) begin
          full[bank] <= 1'b0;
        end else if (finish && slot_write.bank == 1'(bank)) begin
          full[bank] <= 1'b1;
        end
      end
      full_seen <= full;
      if (finish && slot_write.last) begin
        front_done <= 1'b1;
      end
    end
  end

  // Raise bank_full one edge after full, when the lanes' copies of the owner have changed
  assign bank_full = full & full_seen;

  // Broadcast to the lanes
  assign ctrl.bank_owned = full;
  assign ctrl.last = slot_new.last;
  assign ctrl.bank = slot_new.bank;
  assign ctrl.valid = slot_new.valid;
  assign ctrl.phase = phase;
  assign fe_ctrl = ctrl;

endmodule
