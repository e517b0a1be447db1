// Register port unit testbench

`timescale 1ns/10fs

module tb_reg_port;

`ifdef PATH_STEPPER_LANES
  localparam int LANES = `PATH_STEPPER_LANES;
`else
  localparam int LANES = 3;
`endif
  localparam realtime REG_PERIOD = 10.0;
  localparam realtime CORE_HALF_PERIOD = 0.37035;
  localparam realtime RESET_LENGTH = 60.0;
  localparam realtime TIME_LIMIT = 3.0e6;
  localparam int PHASES = 4;
  localparam realtime PHASE_STEP = 2.5;
  localparam int HOLD_CYCLES = 16;
  localparam int ACK_TIMEOUT = 200;
  localparam int SETTLE_CYCLES = 8;
  localparam int MAX_REPORTS = 40;

  // Reset offsets run over every reg_clk cycle of a transfer in each mode, with margin
  localparam int DROP_OFFSETS = 16;
  localparam int HOLD_OFFSETS = 32;
  localparam int CASES_PER_SWEEP = (DROP_OFFSETS + HOLD_OFFSETS) * PHASES;
  localparam int CASES_EXPECTED = 2 * CASES_PER_SWEEP;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_GROUPS = 12'h003;
  localparam logic [11:0] ADDR_X0_1 = 12'h011;
  localparam logic [31:0] X0_VALUE = 32'hCAFE000B;
  localparam logic [31:0] ID_VALUE = {16'h0001, 8'h00, 8'(LANES)};
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_START_REFUSED = 12;

  // Clocks
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  always begin
    #0.213;
    forever begin
      core_clk = 1'b1;
      #CORE_HALF_PERIOD;
      core_clk = 1'b0;
      #CORE_HALF_PERIOD;
    end
  end

  always begin
    #3.71;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2);
    end
  end

  // Design under test
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_rst_sync_n;
  logic reg_rst_sync_n;
  logic scan_en = 1'b0;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic access_start;
  logic access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;
  logic run;
  logic [15:0] group_count;
  logic [255:0] x0;
  logic [3:0] table_ce;
  logic table_we;
  logic [6:0] table_addr;
  logic [27:0] wt_wdata;
  logic [63:0] fac_wdata;
  logic [255:0] dr_wdata;

  ps_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .rst_n     (core_rst_sync_n)
  );

  ps_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_pin_n (reg_rst_n),
    .rst_n     (reg_rst_sync_n)
  );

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
    .run_done       (1'b0),
    .flag_overflow  ({LANES{1'b0}}),
    .flag_underflow ({LANES{1'b0}}),
    .flag_bucket    (1'b0),
    .table_ce       (table_ce),
    .table_we       (table_we),
    .table_addr     (table_addr),
    .wt_wdata       (wt_wdata),
    .fac_wdata      (fac_wdata),
    .dr_wdata       (dr_wdata),
    .wt_rdata       (56'h0),
    .fac_rdata      (64'h0),
    .dr_rdata       (256'h0)
  );

  // Failure reporting
  string case_label = "sanity";
  int errors = 0;
  int reported = 0;

  task automatic fail(string message);
    errors++;
    if (reported < MAX_REPORTS) begin
      $display("[%0.2f ns] FAIL %s: %s", $realtime, case_label, message);
    end else if (reported == MAX_REPORTS) begin
      $display("[%0.2f ns] further failures are counted but not listed", $realtime);
    end
    reported++;
  endtask

  task automatic note(string message);
    $display("[%0.2f ns] %s", $realtime, message);
  endtask

  // Handshake checks
  // Sample 2 ns after the rising edge, when reg_ack has settled and reg_req is the value that edge saw.
  bit monitor_on = 1'b0;
  logic ack_before = 1'b0;
  int reset_edges = 0;
  realtime ack_rise_time = 0.0;

  always @(posedge reg_clk) begin
    if (core_rst_n === 1'b0) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
    end
    #2;
    if (monitor_on) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        fail($sformatf("reg_ack is %b", reg_ack));
      end else if (ack_before && !reg_ack && reg_req) begin
        fail("reg_ack fell while reg_req was high");
      end else if (!ack_before && reg_ack && !reg_req) begin
        fail("reg_ack rose while reg_req was low");
      end else if (!ack_before && reg_ack && reset_edges > 3) begin
        fail($sformatf("reg_ack rose %0d reg_clk edges into the core reset", reset_edges));
      end
    end
    if (!ack_before && reg_ack === 1'b1) begin
      ack_rise_time = $realtime;
    end
    ack_before = reg_ack === 1'b1;
  end

  // Count the core's accesses for failure reports
  int core_accesses = 0;

  always @(posedge core_clk) begin
    if (access_start === 1'b1) begin
      core_accesses++;
    end
  end

  // Stop a hung run
  initial begin
    #TIME_LIMIT;
    fail("time limit reached");
    $error("time limit reached");
    $display("UNIT FAIL");
    $finish;
  end

  // Run one transfer from a falling reg_clk edge, holding reg_req for hold cycles after reg_ack
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata, input int hold,
                          output logic [31:0] rdata, output int cycles);
    int waited;

    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    cycles = 0;
    rdata = 'x;

    // Wait for reg_ack
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack within %0d reg_clk cycles for %s of 0x%03h", ACK_TIMEOUT,
                     write ? "a write" : "a read", addr));

      // Let the port close the abandoned transfer before the next one, or the next one can pick up its bus
      reg_req = 1'b0;
      repeat (SETTLE_CYCLES) @(negedge reg_clk);
    end else begin
      rdata = reg_rdata;
      repeat (hold) begin
        @(negedge reg_clk);
        cycles++;
      end
    end

    // Drop reg_req and wait for reg_ack to fall
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      cycles++;
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", ACK_TIMEOUT));
    end
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    int cycles;
    @(negedge reg_clk);
    transfer(1'b1, addr, wdata, 0, rdata, cycles);
  endtask

  task automatic read_register(logic [11:0] addr, output logic [31:0] rdata);
    int cycles;
    @(negedge reg_clk);
    transfer(1'b0, addr, '0, 0, rdata, cycles);
  endtask

  task automatic expect_register(string name, logic [11:0] addr, logic [31:0] expected);
    logic [31:0] rdata;
    read_register(addr, rdata);
    if (rdata !== expected) begin
      fail($sformatf("%s read 0x%08h, expected 0x%08h", name, rdata, expected));
    end
  endtask

  // Pulse the core reset for its minimum length, then let the register domain see it end
  task automatic core_reset();
    core_rst_n = 1'b0;
    #RESET_LENGTH;
    core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge reg_clk);
  endtask

  // Sweep state
  string sweep_names [2] = '{"A", "B"};
  string mode_names [2] = '{"drop", "hold"};
  int cases_run = 0;
  int cases [2][2];
  int failed_cases [2][2];
  int x0_repeats [2][2];
  int start_repeats [2][2];
  int reset_before_ack [2][2];
  int reset_during_ack [2][2];
  int started_twice [2][2];

  // Run one case, with the core reset falling offset after reg_req rises
  task automatic run_case(int sweep, int mode, int offset_cycles, int phase);
    realtime offset = offset_cycles * REG_PERIOD + phase * PHASE_STEP;
    realtime request_time;
    realtime end_time;
    logic [31:0] rdata;
    logic [31:0] x0_read;
    logic [31:0] groups_read;
    logic [31:0] status_read;
    int cycles;
    int errors_before;
    int accesses_before;
    int accesses;
    bit bad_values;

    case_label = $sformatf("sweep %s mode %s offset %0d cycles + %.1f ns", sweep_names[sweep], mode_names[mode],
                           offset_cycles, phase * PHASE_STEP);
    errors_before = errors;

    // Start from a clean core
    core_reset();
    if (sweep == 1) begin
      write_register(ADDR_GROUPS, 32'd1);
    end

    // Run the transfer and the reset side by side
    @(negedge reg_clk);
    request_time = $realtime;
    ack_rise_time = 0.0;
    accesses_before = core_accesses;
    fork
      begin
        if (sweep == 0) begin
          transfer(1'b1, ADDR_X0_1, X0_VALUE, mode == 0 ? 0 : HOLD_CYCLES, rdata, cycles);
        end else begin
          transfer(1'b1, ADDR_CONTROL, 32'd1, mode == 0 ? 0 : HOLD_CYCLES, rdata, cycles);
        end
        end_time = $realtime;
      end
      begin
        #offset;
        core_reset();
      end
    join
    accesses = core_accesses - accesses_before;
    if (accesses > 1) begin
      started_twice[sweep][mode]++;
    end

    // Note where the reset met the handshake
    if (ack_rise_time == 0.0 || ack_rise_time > request_time + offset) begin
      reset_before_ack[sweep][mode]++;
    end else if (request_time + offset < end_time) begin
      reset_during_ack[sweep][mode]++;
    end

    // Read back what the reset left
    read_register(ADDR_X0_1, x0_read);
    read_register(ADDR_GROUPS, groups_read);
    read_register(ADDR_STATUS, status_read);
    if (sweep == 0) begin
      bad_values = x0_read !== 32'd0 || groups_read !== 32'd0 || status_read !== 32'd0;
    end else begin
      bad_values = groups_read !== 32'd0 || status_read !== 32'd0;
    end
    if (bad_values) begin
      fail($sformatf("read X0[1] = 0x%08h, GROUPS = 0x%08h, STATUS = 0x%08h, core accesses %0d",
                     x0_read, groups_read, status_read, accesses));
    end
    if (x0_read === X0_VALUE) begin
      x0_repeats[sweep][mode]++;
    end
    if (status_read[STATUS_START_REFUSED] === 1'b1) begin
      start_repeats[sweep][mode]++;
    end

    cases_run++;
    cases[sweep][mode]++;
    if (errors != errors_before) begin
      failed_cases[sweep][mode]++;
    end
  endtask

  task automatic sweep(int sweep_index, int mode, int offsets);
    note($sformatf("sweep %s mode %s: %0d offsets at %0d phases", sweep_names[sweep_index], mode_names[mode],
                   offsets, PHASES));
    for (int offset_cycles = 0; offset_cycles < offsets; offset_cycles++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        run_case(sweep_index, mode, offset_cycles, phase);
      end
    end
    note($sformatf("sweep %s mode %s: %0d cases, %0d failed, %0d with X0[1] = 0x%08h, %0d with STATUS[12] set",
                   sweep_names[sweep_index], mode_names[mode], cases[sweep_index][mode],
                   failed_cases[sweep_index][mode], x0_repeats[sweep_index][mode], X0_VALUE,
                   start_repeats[sweep_index][mode]));
    note($sformatf("sweep %s mode %s: reset before reg_ack in %0d cases, while reg_ack was high in %0d, core started the transfer twice in %0d",
                   sweep_names[sweep_index], mode_names[mode], reset_before_ack[sweep_index][mode],
                   reset_during_ack[sweep_index][mode], started_twice[sweep_index][mode]));
  endtask

  initial begin
    logic [31:0] rdata;
    int drop_cycles;
    int hold_cycles;

    note($sformatf("register port with %0d lanes", LANES));

    // Reset both domains
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge reg_clk);
    monitor_on = 1'b1;

    // Check plain transfers and measure their length in each mode
    note("sanity transfers");
    expect_register("ID", ADDR_ID, ID_VALUE);
    @(negedge reg_clk);
    transfer(1'b1, ADDR_X0_1, X0_VALUE, 0, rdata, drop_cycles);
    expect_register("X0[1]", ADDR_X0_1, X0_VALUE);
    @(negedge reg_clk);
    transfer(1'b0, ADDR_X0_1, '0, HOLD_CYCLES, rdata, hold_cycles);
    if (rdata !== X0_VALUE) begin
      fail($sformatf("X0[1] read 0x%08h with reg_req held, expected 0x%08h", rdata, X0_VALUE));
    end
    note($sformatf("a transfer takes %0d reg_clk cycles with reg_req dropped at reg_ack, %0d with it held",
                   drop_cycles, hold_cycles));
    if (drop_cycles >= DROP_OFFSETS || hold_cycles >= HOLD_OFFSETS) begin
      fail($sformatf("the sweeps cover %0d and %0d cycles, shorter than a transfer", DROP_OFFSETS, HOLD_OFFSETS));
    end

    // Start a run
    write_register(ADDR_GROUPS, 32'd1);
    expect_register("GROUPS", ADDR_GROUPS, 32'd1);
    write_register(ADDR_CONTROL, 32'd1);
    read_register(ADDR_STATUS, rdata);
    if (rdata[STATUS_BUSY] !== 1'b1 || rdata[STATUS_START_REFUSED] !== 1'b0) begin
      fail($sformatf("STATUS read 0x%08h after a start with GROUPS = 1", rdata));
    end

    // End the run with a core reset, which also clears the registers
    core_reset();
    expect_register("STATUS after the core reset", ADDR_STATUS, 32'd0);
    expect_register("GROUPS after the core reset", ADDR_GROUPS, 32'd0);
    expect_register("X0[1] after the core reset", ADDR_X0_1, 32'd0);

    // Refuse a start with no groups, then clear the flag
    write_register(ADDR_CONTROL, 32'd1);
    expect_register("STATUS after a start with GROUPS = 0", ADDR_STATUS, 32'h1 << STATUS_START_REFUSED);
    write_register(ADDR_STATUS, 32'h1 << STATUS_START_REFUSED);
    expect_register("STATUS after its clear", ADDR_STATUS, 32'd0);
    note($sformatf("sanity transfers done, %0d failures", errors));

    // Sweep the core reset across a write of X0[1], then across a start
    sweep(0, 0, DROP_OFFSETS);
    sweep(0, 1, HOLD_OFFSETS);
    sweep(1, 0, DROP_OFFSETS);
    sweep(1, 1, HOLD_OFFSETS);

    // Report
    note($sformatf("%0d of %0d cases run, %0d failures", cases_run, CASES_EXPECTED, errors));
    if (errors == 0 && cases_run >= CASES_EXPECTED) begin
      $display("UNIT PASS");
    end else begin
      $error("%0d failures, %0d of %0d cases run", errors, cases_run, CASES_EXPECTED);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
