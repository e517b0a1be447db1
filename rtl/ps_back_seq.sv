// Back-end sequencer
module ps_back_seq #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic run,
  input  logic [15:0] group_count,
  input  logic [LANES-1:0] lane_high,
  output logic back_stall_src,
  output logic fac_ce,
  output logic [6:0] fac_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] fac_rdata,
  input  logic [255:0] dr_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic dr_ce,
  output logic [5:0] dr_addr,
  output logic table_hold,
  output logic [ps_back_pkg::BE_CTRL_W-1:0] be_ctrl,
  input  logic [1:0] bank_full,
  output logic [1:0] bank_release,
  output logic flag_bucket
);

  import ps_back_pkg::*;

  // A step owns a slot of nine phases, and phase 8 is also the idle state.
  localparam logic [3:0] LAST_PHASE = 4'd8;
  localparam logic [3:0] LATE_READ = 4'd2;
  localparam logic [3:0] BUCKET_READY = 4'd3;
  localparam logic [3:0] FIRST_WORD = 4'd5;
  localparam logic [3:0] RELEASE = 4'd7;
  localparam logic [3:0] LAST_WORD = 4'd8;
  localparam logic [3:0] TOP_BUCKET = 4'd13;

  logic stall;
  logic gclk;
  logic [3:0] phase;
  logic [5:0] next_step;
  logic [15:0] next_group;
  logic issue;
  logic slot_bank;
  logic drift_read;
  logic [3:0] code;
  logic [3:0] bucket;
  logic bucket_high;
  logic factor_read;
  logic [3:0] word;
  logic first_step;
  logic last_step;
  logic bank_read;
  logic [1:0] release_bank;
  be_ctrl_t ctrl;

  // Stall source and center copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_stall_src <= 1'b0;
      stall <= 1'b0;
    end else begin
      back_stall_src <= |lane_high;
      stall <= back_stall_src;
    end
  end

  // Keep the gate open in reset, so that the gated registers reset on the same edge as the others.
  ps_clock_gate u_gate (
    .clk         (clk),
    .enable      (~(stall & rst_n)),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  assign table_hold = stall;

  // Start a step when its bank is full
  assign issue = run
               && phase == LAST_PHASE
               && next_group != group_count
               && (next_step != 6'd0 || bank_full[next_group[0]]);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      phase <= LAST_PHASE;
      next_step <= '0;
      next_group <= '0;
    end else if (!run) begin
      phase <= LAST_PHASE;
      next_step <= '0;
      next_group <= '0;
    end else if (phase != LAST_PHASE) begin
      phase <= phase + 4'd1;
    end else if (issue) begin
      phase <= '0;
      next_step <= next_step + 6'd1;
      if (next_step == 6'd63) begin
        next_group <= next_group + 16'd1;
      end
    end
  end

  // Read the drift row in phase 0 for the bucket and in phase 2 for the drifts
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      drift_read <= 1'b0;
      dr_addr <= '0;
      slot_bank <= 1'b0;
    end else begin
      drift_read <= issue || phase == LATE_READ - 4'd1;
      if (issue) begin
        dr_addr <= next_step;
        slot_bank <= next_group[0];
      end
    end
  end

  assign dr_ce = drift_read & ~stall;

  // Clamp the bucket while the early row is in the table output register
  assign code = dr_rdata[227:224];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bucket <= '0;
      bucket_high <= 1'b0;
    end else begin
      bucket_high <= phase == BUCKET_READY - 4'd1 && code > TOP_BUCKET;
      if (phase == BUCKET_READY - 4'd1) begin
        bucket <= code > TOP_BUCKET ? TOP_BUCKET : code;
      end
    end
  end

  assign flag_bucket = bucket_high & ~stall;

  // Walk the nine factor words of the bucket
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      factor_read <= 1'b0;
      word <= '0;
      fac_addr <= '0;
      first_step <= 1'b0;
      last_step <= 1'b0;
    end else if (phase == FIRST_WORD - 4'd1) begin
      factor_read <= 1'b1;
      word <= '0;
      fac_addr <= 7'd9 * 7'(bucket);
      first_step <= dr_addr == 6'd0;
      last_step <= dr_addr == 6'd63;
    end else if (word == LAST_WORD) begin
      factor_read <= 1'b0;
    end else if (factor_read) begin
      word <= word + 4'd1;
      fac_addr <= fac_addr + 7'd1;
    end
  end

  assign fac_ce = factor_read & ~stall;

  // Request the path bank word and release the bank after the last step
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bank_read <= 1'b0;
      release_bank <= '0;
    end else begin
      bank_read <= phase == LATE_READ - 4'd1;
      release_bank[0] <= phase == RELEASE - 4'd1 && dr_addr == 6'd63 && !slot_bank;
      release_bank[1] <= phase == RELEASE - 4'd1 && dr_addr == 6'd63 && slot_bank;
    end
  end

  assign bank_release = release_bank & {2{~stall}};

  // Broadcast to the lanes
  assign ctrl.bank_read = bank_read;
  assign ctrl.bank = slot_bank;
  assign ctrl.step = dr_addr;
  assign ctrl.word_valid = factor_read;
  assign ctrl.word = word;
  assign ctrl.first_step = first_step;
  assign ctrl.last_step = last_step;
  assign be_ctrl = ctrl;

endmodule
