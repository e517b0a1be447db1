// Back-end unit testbench
module tb_back #(
  parameter int LANES = 2,
  parameter int GROUPS = 5
);

  localparam int STEPS = 64;
  localparam int STALL_GROUPS = 2;
  localparam int GROUP_CYCLES = 576;
  localparam int TIMEOUT = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b0;
  logic [15:0] group_count = '0;
  logic [255:0] x0 = '0;

  logic [LANES-1:0] lane_high;
  logic [LANES-1:0] inject = '0;
  logic back_stall_src;
  logic fac_ce;
  logic [6:0] fac_addr;
  logic [63:0] fac_rdata;
  logic dr_ce;
  logic [5:0] dr_addr;
  logic [255:0] dr_rdata;
  logic table_hold;
  logic [ps_back_pkg::BE_CTRL_W-1:0] be_ctrl;
  logic [1:0] bank_full = '0;
  logic [1:0] bank_release;
  logic flag_bucket;

  logic [LANES-1:0] back_stall;
  logic [LANES-1:0] corr_rd_en;
  logic [LANES-1:0] corr_rd_bank;
  logic [5:0] corr_rd_addr [LANES];
  logic [191:0] corr_rd_data [LANES];
  logic [LANES-1:0] ob_valid;
  logic [255:0] ob_data [LANES];
  logic [15:0] ob_path [LANES];
  logic [5:0] ob_step [LANES];
  logic [LANES-1:0] ob_pop = '0;
  logic [LANES-1:0] high;
  logic [LANES-1:0] flag_overflow;
  logic [LANES-1:0] flag_underflow;

  // Table port of the bench, used while run is low
  logic load_fac = 1'b0;
  logic [6:0] load_fac_addr = '0;
  logic [63:0] load_fac_data = '0;
  logic load_dr = 1'b0;
  logic [5:0] load_dr_addr = '0;
  logic [255:0] load_dr_data = '0;

  // Reference state
  logic [191:0] bank_word [GROUPS][LANES][STEPS];
  logic [63:0] factor_word [128];
  logic [255:0] drift_word [STEPS];
  logic [255:0] expected [GROUPS][STEPS][LANES];
  int expected_overflow [LANES];
  int expected_underflow [LANES];
  int expected_bucket;
  longint t1 [256];
  longint t2 [256];
  longint t3 [64];

  // Counters
  int groups = GROUPS;
  int cycle = 0;
  int errors = 0;
  int beats = 0;
  int fac_reads = 0;
  int dr_reads = 0;
  int bank_reads [LANES];
  int overflow_count [LANES];
  int underflow_count [LANES];
  int bucket_count = 0;
  int stall_cycles = 0;
  int releases = 0;
  int release_cycle [GROUPS];
  int refill_delay = 0;
  int refill_due [2] = '{-1, -1};
  int refill_group [2] = '{0, 0};
  int group_of_bank [2] = '{0, 1};
  logic [7:0] rom_high = '0;
  logic [7:0] rom_middle = '0;
  logic [5:0] rom_low = '0;
  logic [23:0] rom_t1;
  logic [23:0] rom_t2;
  logic [23:0] rom_t3;
  bit ready_low = 1'b0;
  bit ready_random = 1'b0;
  int out_group = 0;
  int out_step = 0;
  int out_lane = 0;

  always #5 clk = ~clk;

  // Shared tables behind their wrappers
  ps_sram_128x64 u_factor (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .hold        (run ? table_hold : 1'b0),
    .ce          (run ? fac_ce : load_fac),
    .we          (!run),
    .addr        (run ? fac_addr : load_fac_addr),
    .wdata       (load_fac_data),
    .rdata       (fac_rdata)
  );

  ps_sram_64x256 u_drift (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .hold        (run ? table_hold : 1'b0),
    .ce          (run ? dr_ce : load_dr),
    .we          (!run),
    .addr        (run ? dr_addr : load_dr_addr),
    .wdata       (load_dr_data),
    .rdata       (dr_rdata)
  );

  assign lane_high = high | inject;

  ps_back_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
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

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic pin_read;
    logic pin_bank;
    logic [5:0] pin_addr;
    logic macro_valid;
    logic [191:0] macro_word;

    ps_lane_back #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (1'b0),
      .run            (run),
      .back_stall_src (back_stall_src),
      .be_ctrl        (be_ctrl),
      .fac_rdata      (fac_rdata),
      .dr_rdata       (dr_rdata),
      .x0             (x0),
      .back_stall     (back_stall[lane]),
      .corr_rd_en     (corr_rd_en[lane]),
      .corr_rd_bank   (corr_rd_bank[lane]),
      .corr_rd_addr   (corr_rd_addr[lane]),
      .corr_rd_data   (corr_rd_data[lane]),
      .ob_valid       (ob_valid[lane]),
      .ob_data        (ob_data[lane]),
      .ob_path        (ob_path[lane]),
      .ob_step        (ob_step[lane]),
      .ob_pop         (ob_pop[lane]),
      .high           (high[lane]),
      .flag_overflow  (flag_overflow[lane]),
      .flag_underflow (flag_underflow[lane])
    );

    // Path bank read: pin register, macro, output register, all stopped by the back stall
    always @(posedge clk) begin
      if (!rst_n) begin
        pin_read <= 1'b0;
        macro_valid <= 1'b0;
      end else if (!back_stall[lane]) begin
        pin_read <= corr_rd_en[lane];
        pin_bank <= corr_rd_bank[lane];
        pin_addr <= corr_rd_addr[lane];
        macro_valid <= pin_read;
        if (pin_read) begin
          if (!bank_full[pin_bank]) begin
            $display("ERROR: lane %0d reads bank %0d while it is not full", lane, pin_bank);
            errors++;
          end
          macro_word <= bank_word[group_of_bank[pin_bank]][lane][pin_addr];
        end
        if (macro_valid) begin
          corr_rd_data[lane] <= macro_word;
        end
      end
    end
  end

  // Build the exp2 tables from their definition
  function automatic longint table_entry(input int index, input int scale_bits);
    real value;
    value = $pow(2.0, real'(index) / real'(longint'(1) << scale_bits)) * 8388608.0;
    return longint'($floor(value + 0.5));
  endfunction

  function automatic logic [31:0] reference_exp2(input logic [31:0] x, output bit overflow,
                                                 output bit underflow);
    int exponent;
    longint p1;
    longint p2;
    exponent = int'(signed'(x[31:22])) + 127;
    overflow = exponent >= 255;
    underflow = exponent <= 0;
    if (overflow) begin
      return 32'h7f80_0000;
    end
    if (underflow) begin
      return 32'h0;
    end
    p1 = (t1[x[21:14]] * t2[x[13:6]] + (longint'(1) << 22)) >>> 23;
    p2 = (p1 * t3[x[5:0]] + (longint'(1) << 22)) >>> 23;
    if (p2 < (longint'(1) << 23) || p2 >= (longint'(1) << 24)) begin
      $display("ERROR: reference mantissa %0h out of range", p2);
      errors++;
    end
    return {1'b0, 8'(exponent), p2[22:0]};
  endfunction

  function automatic longint entry_of(input int bucket, input int row, input int column);
    int m;
    int k;
    if (row >= 4) begin
      m = 7 - row;
      k = column;
    end else begin
      m = row;
      k = column + 8 - row;
    end
    return longint'(signed'(factor_word[9*bucket + k][16*m +: 16]));
  endfunction

  // Work out every beat of the run
  task automatic compute_reference();
    longint x [8];
    longint increment [8];
    longint total;
    longint previous;
    longint next;
    int bucket;
    bit overflow;
    bit underflow;
    expected_bucket = 0;
    for (int step = 0; step < STEPS; step++) begin
      if (drift_word[step][227:224] > 4'd13) begin
        expected_bucket += groups;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      expected_overflow[lane] = 0;
      expected_underflow[lane] = 0;
      for (int group = 0; group < groups; group++) begin
        for (int a = 0; a < 8; a++) begin
          x[a] = longint'(signed'(x0[32*a +: 32]));
        end
        for (int step = 0; step < STEPS; step++) begin
          bucket = drift_word[step][227:224] > 4'd13 ? 13 : int'(drift_word[step][227:224]);
          for (int j = 0; j < 8; j++) begin
            next = longint'(signed'(bank_word[group][lane][step][24*j +: 24]));
            previous = step == 0 ? 0 : longint'(signed'(bank_word[group][lane][step-1][24*j +: 24]));
            increment[j] = next - previous;
          end
          for (int a = 0; a < 8; a++) begin
            total = 0;
            for (int j = 0; j <= a; j++) begin
              total += entry_of(bucket, a, j) * increment[j];
            end
            total = (total + 32) >>> 6;
            x[a] = x[a] + longint'(signed'(drift_word[step][28*a +: 28])) + total;
            if (x[a] > 64'sh7fff_ffff) begin
              x[a] = 64'sh7fff_ffff;
            end
            if (x[a] < -64'sh8000_0000) begin
              x[a] = -64'sh8000_0000;
            end
            expected[group][step][lane][32*a +: 32] = reference_exp2(32'(x[a]), overflow, underflow);
            expected_overflow[lane] += int'(overflow);
            expected_underflow[lane] += int'(underflow);
          end
        end
      end
    end
  endtask

  // Make random tables, path banks and x0
  function automatic logic [23:0] random_point(input logic [23:0] last, input bit wide);
    int value;
    if (wide) begin
      return 24'($urandom);
    end
    value = int'(signed'(last)) + int'($urandom_range(0, 1 << 16)) - (1 << 15);
    return 24'(value);
  endfunction

  task automatic make_tables(input int x0_spread);
    bit wide;
    for (int i = 0; i < 128; i++) begin
      factor_word[i] = {$urandom, $urandom};
    end
    for (int step = 0; step < STEPS; step++) begin
      drift_word[step] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      for (int a = 0; a < 8; a++) begin
        drift_word[step][28*a +: 28] = 28'(int'($urandom_range(0, 1 << 23)) - (1 << 22));
      end
      drift_word[step][227:224] = 4'($urandom_range(0, 15));
    end
    for (int a = 0; a < 8; a++) begin
      x0[32*a +: 32] = 32'(int'($urandom_range(0, 2 * x0_spread)) - x0_spread);
    end
    for (int group = 0; group < GROUPS; group++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        wide = (group + lane) % 3 == 2;
        for (int j = 0; j < 8; j++) begin
          bank_word[group][lane][0][24*j +: 24] = random_point('0, wide);
          for (int step = 1; step < STEPS; step++) begin
            bank_word[group][lane][step][24*j +: 24] =
              random_point(bank_word[group][lane][step-1][24*j +: 24], wide);
          end
        end
      end
    end
  endtask

  task automatic load_tables();
    for (int i = 0; i < 128; i++) begin
      @(negedge clk);
      load_fac = 1'b1;
      load_fac_addr = 7'(i);
      load_fac_data = factor_word[i];
      load_dr = i < STEPS;
      load_dr_addr = 6'(i);
      load_dr_data = drift_word[i % STEPS];
    end
    @(negedge clk);
    load_fac = 1'b0;
    load_dr = 1'b0;
  endtask

  // Count reads, flags and stalls
  always @(negedge clk) begin
    cycle++;
    if (run) begin
      fac_reads += int'(fac_ce);
      dr_reads += int'(dr_ce);
      bucket_count += int'(flag_bucket);
      stall_cycles += int'(back_stall[0]);
      for (int lane = 0; lane < LANES; lane++) begin
        bank_reads[lane] += int'(corr_rd_en[lane]);
        overflow_count[lane] += int'(flag_overflow[lane]);
        underflow_count[lane] += int'(flag_underflow[lane]);
        if (back_stall[lane] != back_stall[0]) begin
          $display("ERROR: lane %0d stall copy differs from lane 0", lane);
          errors++;
        end
      end
    end
  end

  // Refill a released bank with the group two ahead
  always @(negedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (refill_due[b] >= 0 && cycle >= refill_due[b]) begin
        group_of_bank[b] = refill_group[b];
        bank_full[b] <= 1'b1;
        refill_due[b] = -1;
      end
      if (run && bank_release[b]) begin
        if (releases % 2 != b) begin
          $display("ERROR: release of bank %0d out of turn", b);
          errors++;
        end
        release_cycle[releases] = cycle;
        $display("group %0d released at cycle %0d", releases, cycle);
        releases++;
        bank_full[b] <= 1'b0;
        if (releases + 1 < groups) begin
          refill_due[b] = cycle + refill_delay + 1;
          refill_group[b] = releases + 1;
        end
      end
    end
  end

  ps_exp2_rom u_rom (
    .index_high   (rom_high),
    .index_middle (rom_middle),
    .index_low    (rom_low),
    .t1           (rom_t1),
    .t2           (rom_t2),
    .t3           (rom_t3)
  );

  // Take beats in output order and check them
  always @(negedge clk) begin
    bit take;
    ob_pop <= '0;
    take = run && !ready_low && (!ready_random || $urandom_range(0, 1) == 1);
    if (take && ob_valid[out_lane] && out_group < groups) begin
      if (ob_data[out_lane] !== expected[out_group][out_step][out_lane]
          || ob_step[out_lane] !== 6'(out_step)
          || ob_path[out_lane] !== 16'(out_group * LANES + out_lane)) begin
        if (errors < 20) begin
          $display("ERROR: group %0d step %0d lane %0d: path %0d step %0d data %h, expected %h",
                   out_group, out_step, out_lane, ob_path[out_lane], ob_step[out_lane],
                   ob_data[out_lane], expected[out_group][out_step][out_lane]);
        end
        errors++;
      end
      ob_pop[out_lane] <= 1'b1;
      beats++;
      if (out_lane == LANES - 1) begin
        out_lane = 0;
        if (out_step == STEPS - 1) begin
          out_step = 0;
          out_group++;
        end else begin
          out_step++;
        end
      end else begin
        out_lane++;
      end
    end
  end

  // Stall the back end once in each phase of a step, for one to three cycles
  task automatic stall_every_phase();
    for (int trial = 0; trial < 27; trial++) begin
      @(negedge clk);
      while (u_seq.phase != 4'(trial % 9)) begin
        @(negedge clk);
      end
      inject[trial % LANES] = 1'b1;
      repeat (trial / 9 + 1) @(negedge clk);
      inject = '0;
      repeat (11 + trial % 5) @(negedge clk);
    end
    $display("stalls in all nine phases done at cycle %0d", cycle);
  endtask

  task automatic stall_random(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      inject = $urandom_range(0, 15) == 0 ? LANES'(1) : '0;
    end
    inject = '0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("back-end unit test: LANES %0d, %0d groups, seed %0d", LANES, GROUPS, seed);

    // Check the ROM against the definition
    for (int i = 0; i < 256; i++) begin
      t1[i] = table_entry(i, 8);
      t2[i] = table_entry(i, 16);
    end
    for (int i = 0; i < 64; i++) begin
      t3[i] = table_entry(i, 22);
    end
    for (int i = 0; i < 256; i++) begin
      rom_high = 8'(i);
      rom_middle = 8'(i);
      rom_low = 6'(i % 64);
      #1;
      if (longint'(rom_t1) != t1[i] || longint'(rom_t2) != t2[i] || longint'(rom_t3) != t3[i % 64]) begin
        $display("ERROR: ROM entry %0d differs from its definition", i);
        errors++;
      end
      if (rom_t2 >= 24'h80_8000 || rom_t3 >= 24'h80_0080) begin
        $display("ERROR: ROM entry %0d too large for the short multipliers", i);
        errors++;
      end
    end
    $display("ROM checked");

    // Reset, then a run with stalls and a short run without
    repeat (4) @(negedge clk);
    if ($isunknown({back_stall_src, fac_ce, dr_ce, table_hold, be_ctrl, bank_release, flag_bucket,
                    back_stall, corr_rd_en, ob_valid, high, flag_overflow, flag_underflow})) begin
      $display("ERROR: control output unknown in reset");
      errors++;
    end
    rst_n = 1'b1;
    run_once(GROUPS, 1'b1);
    run_once(2, 1'b0);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  task automatic run_once(input int run_groups, input bit stalls);
    groups = run_groups;
    fac_reads = 0;
    dr_reads = 0;
    bucket_count = 0;
    stall_cycles = 0;
    releases = 0;
    beats = 0;
    out_group = 0;
    out_step = 0;
    out_lane = 0;
    group_of_bank = '{0, 1};
    for (int lane = 0; lane < LANES; lane++) begin
      bank_reads[lane] = 0;
      overflow_count[lane] = 0;
      underflow_count[lane] = 0;
    end

    // Load and work out the run
    make_tables(1 << 28);
    load_tables();
    compute_reference();
    $display("run of %0d groups: %0d overflows and %0d underflows expected in lane 0", groups,
             expected_overflow[0], expected_underflow[0]);
    bank_full = 2'b11;
    group_count = 16'(groups);
    refill_delay = stalls ? 300 : 0;
    @(negedge clk);
    run = 1'b1;

    // Stall in every phase, hold the output and stall at random
    if (stalls) begin
      stall_every_phase();
      ready_low = 1'b1;
      repeat (200) @(negedge clk);
      ready_low = 1'b0;
      ready_random = 1'b1;
      stall_random(400);
      wait (releases >= STALL_GROUPS);
      ready_random = 1'b0;
      refill_delay = 0;
      $display("stall groups done at cycle %0d, %0d stalled cycles", cycle, stall_cycles);
    end
    fork
      wait (beats == groups * STEPS * LANES);
      begin
        repeat (TIMEOUT) @(negedge clk);
        $display("ERROR: time-out with %0d beats", beats);
        errors++;
      end
    join_any
    disable fork;
    repeat (20) @(negedge clk);
    run = 1'b0;
    repeat (5) @(negedge clk);

    // Check counts and rate
    if (fac_reads != 9 * STEPS * groups || dr_reads != 2 * STEPS * groups) begin
      $display("ERROR: %0d factor and %0d drift reads", fac_reads, dr_reads);
      errors++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (bank_reads[lane] != STEPS * groups) begin
        $display("ERROR: lane %0d made %0d bank reads", lane, bank_reads[lane]);
        errors++;
      end
      if (overflow_count[lane] != expected_overflow[lane] || underflow_count[lane] != expected_underflow[lane]) begin
        $display("ERROR: lane %0d flags %0d/%0d, expected %0d/%0d", lane, overflow_count[lane],
                 underflow_count[lane], expected_overflow[lane], expected_underflow[lane]);
        errors++;
      end
    end
    if (bucket_count != expected_bucket) begin
      $display("ERROR: %0d bucket flags, expected %0d", bucket_count, expected_bucket);
      errors++;
    end
    for (int group = (stalls ? STALL_GROUPS + 1 : 1); group < groups; group++) begin
      $display("group %0d released %0d cycles after group %0d", group,
               release_cycle[group] - release_cycle[group - 1], group - 1);
      if (release_cycle[group] - release_cycle[group - 1] != GROUP_CYCLES) begin
        errors++;
      end
    end
    $display("%0d beats, %0d stalled cycles, %0d errors so far", beats, stall_cycles, errors);
  endtask

endmodule
