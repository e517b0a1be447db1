// Front-end unit testbench
// The lane count is the level's (PATH_STEPPER_LANES), as in the block.
`ifndef PATH_STEPPER_LANES
`define PATH_STEPPER_LANES 3
`endif

module tb_front #(
  parameter int LANES = `PATH_STEPPER_LANES
);

  import ps_front_pkg::*;

  localparam int MAX_GROUPS = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b0;
  logic [15:0] group_count = '0;

  logic [LANES-1:0] lane_need_stall;
  logic [LANES-1:0] injected_stall = '0;
  logic front_stall_src;
  logic wt_ce;
  logic [5:0] wt_addr;
  logic [55:0] wt_rdata;
  logic wt_hold;
  logic [FE_CTRL_W-1:0] fe_ctrl;
  logic [1:0] bank_full;
  logic [1:0] bank_release;
  logic front_done;

  logic [LANES-1:0] in_valid = '0;
  logic [127:0] in_data = '0;
  logic [LANES-1:0] in_ready;
  logic back_stall = 1'b0;
  logic corr_rd_en;
  logic corr_rd_bank = 1'b0;
  logic [5:0] corr_rd_addr = '0;
  logic corr_request = 1'b0;
  logic [191:0] corr_rd_data [LANES];

  logic [3:0] table_ce = '0;
  logic table_we = 1'b0;
  logic [6:0] table_addr = '0;
  logic [27:0] table_wdata = '0;

  // Test settings, changed between runs
  int input_gap = 0;
  int inject_percent = 0;
  int back_stall_percent = 0;
  int read_spacing = 1;
  bit wait_for_both = 1'b0;

  // Reference data
  int table_t [64];
  int table_l [64];
  int table_r [64];
  int table_b [64];
  int table_c [64];
  logic [15:0] normal [LANES][MAX_GROUPS][64][8];
  int expected [LANES][MAX_GROUPS][65][8];

  int errors = 0;
  int checked_words = 0;
  longint cycle = 0;
  longint full_rise [MAX_GROUPS];
  longint back_wait = 0;
  int stall_phase_count [8];
  int read_then_write = 0;
  int weight_reads = 0;
  int saturated = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Design under test
  logic [LANES-1:0] lane_need_stall_seq;

  assign lane_need_stall_seq = lane_need_stall | injected_stall;

  ps_front_seq #(.LANES(LANES)) u_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .run             (run),
    .group_count     (group_count),
    .lane_need_stall (lane_need_stall_seq),
    .front_stall_src (front_stall_src),
    .wt_ce           (wt_ce),
    .wt_addr         (wt_addr),
    .wt_rdata        (wt_rdata),
    .wt_hold         (wt_hold),
    .fe_ctrl         (fe_ctrl),
    .bank_full       (bank_full),
    .bank_release    (bank_release),
    .front_done      (front_done)
  );

  ps_tables u_tables (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .run           (run),
    .wt_ce         (wt_ce),
    .wt_addr       (wt_addr),
    .wt_hold       (wt_hold),
    .fac_ce        (1'b0),
    .fac_addr      ('0),
    .dr_ce         (1'b0),
    .dr_addr       ('0),
    .table_hold    (1'b0),
    .reg_ce        (table_ce),
    .reg_we        (table_we),
    .reg_addr      (table_addr),
    .reg_wt_wdata  (table_wdata),
    .reg_fac_wdata ('0),
    .reg_dr_wdata  ('0),
    .wt_rdata      (wt_rdata),
    .fac_rdata     (),
    .dr_rdata      ()
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ps_lane_front #(.LANE(lane)) u_front (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_enable     (1'b0),
      .run             (run),
      .front_stall_src (front_stall_src),
      .fe_ctrl         (fe_ctrl),
      .wt_rdata        (wt_rdata),
      .in_valid        (in_valid[lane]),
      .in_data         (in_data),
      .in_ready        (in_ready[lane]),
      .need_stall      (lane_need_stall[lane]),
      .back_stall      (back_stall),
      .corr_rd_en      (corr_rd_en),
      .corr_rd_bank    (corr_rd_bank),
      .corr_rd_addr    (corr_rd_addr),
      .corr_rd_data    (corr_rd_data[lane])
    );
  end

  // Reference bridge, written from the specification's formula
  function automatic int bridge_point(int left, int right, int b, int c, logic [15:0] z);
    longint d;
    longint value;
    d = longint'(right) - longint'(left);
    value = longint'(left) + ((longint'(b) * d + 64'sd32768) >>> 16)
          + ((longint'(c) * longint'($signed(z)) + 64'sd1024) >>> 11);
    if (value > 64'sd8388607) begin
      value = 64'sd8388607;
    end
    if (value < -64'sd8388608) begin
      value = -64'sd8388608;
    end
    return int'(value);
  endfunction

  function automatic void compute_reference(int groups);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < groups; group++) begin
        for (int a = 0; a < 8; a++) begin
          expected[lane][group][0][a] = 0;
        end
        for (int k = 0; k < 64; k++) begin
          for (int a = 0; a < 8; a++) begin
            expected[lane][group][table_t[k]][a] =
              bridge_point(expected[lane][group][table_l[k]][a], expected[lane][group][table_r[k]][a],
                           table_b[k], table_c[k], normal[lane][group][k][a]);
          end
        end
      end
    end
  endfunction

  // Midpoint-first table of the specification
  function automatic void midpoint_table();
    int k;
    int step;
    table_t[0] = 64;
    table_l[0] = 0;
    table_r[0] = 0;
    table_b[0] = 0;
    table_c[0] = 8 * 4096;
    k = 1;
    for (int level = 1; level <= 6; level++) begin
      step = 64 >> level;
      for (int i = 0; i < (1 << (level - 1)); i++) begin
        table_t[k] = (2 * i + 1) * step;
        table_l[k] = table_t[k] - step;
        table_r[k] = table_t[k] + step;
        table_b[k] = 32768;
        table_c[k] = int'($sqrt(real'(2 * step) / 4.0) * 4096.0 + 0.5);
        k++;
      end
    end
  endfunction

  // Random table with brackets at zero, the last two points or any earlier point
  function automatic void random_table();
    int order [64];
    int pick;
    for (int i = 0; i < 64; i++) begin
      order[i] = i + 1;
    end
    order.shuffle();
    for (int k = 0; k < 64; k++) begin
      table_t[k] = order[k];
      table_b[k] = (k == 0) ? 0 : $urandom_range(65535);
      table_c[k] = $urandom_range(65535);
      for (int side = 0; side < 2; side++) begin
        pick = $urandom_range(3);
        if (k == 0 || pick == 0) begin
          pick = 0;
        end else if (pick == 1) begin
          pick = table_t[k - 1];
        end else if (pick == 2 && k >= 2) begin
          pick = table_t[k - 2];
        end else begin
          pick = table_t[$urandom_range(k - 1)];
        end
        if (side == 0) begin
          table_l[k] = pick;
        end else begin
          table_r[k] = pick;
        end
      end
    end
  endfunction

  // Table in time order whose left bracket is always the previous point, to reach saturation
  function automatic void chain_table();
    for (int k = 0; k < 64; k++) begin
      table_t[k] = k + 1;
      table_l[k] = k;
      table_r[k] = k < 2 ? 0 : $urandom_range(k - 1);
      table_b[k] = (k == 0) ? 0 : $urandom_range(8191);
      table_c[k] = $urandom_range(49152, 65535);
    end
  endfunction

  function automatic void random_normals(int groups, bit extreme);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < groups; group++) begin
        for (int k = 0; k < 64; k++) begin
          for (int a = 0; a < 8; a++) begin
            if (extreme) begin
              normal[lane][group][k][a] = (a < 4 || $urandom_range(7) != 0) == a[0] ? 16'h7fff : 16'h8000;
            end else begin
              normal[lane][group][k][a] = 16'($urandom);
            end
          end
        end
      end
    end
  endfunction

  // Write the weight table through the register side of the tables
  task automatic load_table();
    logic [55:0] row;
    for (int k = 0; k < 64; k++) begin
      row = '0;
      row[6:0] = 7'(table_t[k]);
      row[13:7] = 7'(table_l[k]);
      row[20:14] = 7'(table_r[k]);
      row[36:21] = 16'(table_b[k]);
      row[52:37] = 16'(table_c[k]);
      for (int half = 0; half < 2; half++) begin
        @(negedge clk);
        table_ce = 4'(1 << half);
        table_we = 1'b1;
        table_addr = 7'(k);
        table_wdata = half == 0 ? row[27:0] : row[55:28];
      end
    end
    @(negedge clk);
    table_ce = '0;
    table_we = 1'b0;
  endtask

  // Offer the beats of the run in order, lane by lane, back to back unless a gap is drawn
  int beat = 0;
  int beats_total = 0;
  int gap = 0;

  // Offer a lane's beat, counted within that lane
  function automatic void offer_lane(int lane, int lane_beat);
    in_valid <= '0;
    in_valid[lane] <= 1'b1;
    for (int a = 0; a < 8; a++) begin
      in_data[16*a +: 16] <= normal[lane][lane_beat / 64][lane_beat % 64][a];
    end
  endfunction

  function automatic void offer(int index);
    offer_lane(index % LANES, index / LANES);
  endfunction

  // Late-lane order: one lane gets a beat only once every other lane that still has beats has taken
  // late_lead more than it, so that it runs dry first and alone, and its own stall request is the only one.
  // In the block the lanes take their beats in lane order, so the last lane always runs dry first.
  int late_lane = -1;
  int late_lead = 4;
  int lane_taken [LANES];
  int next_lane = 0;
  int late_alone = 0;

  function automatic int pick_lane(int just_taken);
    int lane;
    bit others_ahead;
    if (!run) begin
      return -1;
    end
    others_ahead = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (l != late_lane && lane_taken[l] < beats_total / LANES && lane_taken[l] < lane_taken[late_lane] + late_lead) begin
        others_ahead = 1'b0;
      end
    end
    if (others_ahead && lane_taken[late_lane] < beats_total / LANES && in_ready[late_lane]
        && late_lane != just_taken) begin
      return late_lane;
    end
    // A lane whose holder is free now, and did not fill it on this edge, takes an offer on the next edge.
    for (int i = 0; i < LANES; i++) begin
      lane = (next_lane + i) % LANES;
      if (lane != late_lane && lane != just_taken && lane_taken[lane] < beats_total / LANES && in_ready[lane]) begin
        next_lane = (lane + 1) % LANES;
        return lane;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    int lane;
    int taken;
    if (late_lane >= 0) begin
      taken = -1;
      for (int l = 0; l < LANES; l++) begin
        if (in_valid[l] && in_ready[l]) begin
          lane_taken[l] = lane_taken[l] + 1;
          taken = l;
        end
      end
      if (taken >= 0) begin
        beat <= beat + 1;
      end
      if (lane_need_stall == LANES'(1 << late_lane)) begin
        late_alone++;
      end
      lane = -1;
      if (gap > 0) begin
        gap <= gap - 1;
      end else begin
        lane = pick_lane(taken);
      end
      if (lane >= 0) begin
        offer_lane(lane, lane_taken[lane]);
        gap <= input_gap > 0 ? $urandom_range(input_gap) : 0;
      end else begin
        in_valid <= '0;
      end
    end
  end

  // Lane order, as the block's input stage hands out the beats
  always @(posedge clk) begin
    int next_gap;
    if (late_lane >= 0) begin
      // fed above
    end else if (|(in_valid & in_ready)) begin
      beat <= beat + 1;
      next_gap = input_gap > 0 ? $urandom_range(input_gap) : 0;
      gap <= next_gap;
      if (next_gap == 0 && beat + 1 < beats_total) begin
        offer(beat + 1);
      end else begin
        in_valid <= '0;
      end
    end else if (run && beat < beats_total && in_valid == '0) begin
      if (gap > 0) begin
        gap <= gap - 1;
      end else begin
        offer(beat);
      end
    end
  end

  // Inject front stalls of 1 to 12 cycles
  int inject_left = 0;

  always @(posedge clk) begin
    if (inject_left > 0) begin
      inject_left <= inject_left - 1;
      injected_stall[0] <= 1'b1;
    end else begin
      injected_stall[0] <= 1'b0;
      if (run && $urandom_range(99) < inject_percent) begin
        inject_left <= $urandom_range(11);
        injected_stall[0] <= 1'b1;
      end
    end
  end

  // Record where stalls start and the staging read that a write follows
  logic stall_seen = 1'b0;
  logic read_seen = 1'b0;

  always @(posedge clk) begin
    stall_seen <= g_lane[0].u_front.stall;
    read_seen <= g_lane[0].u_front.u_staging.read_now;
    if (g_lane[0].u_front.stall && !stall_seen && g_lane[0].u_front.slot_next.valid) begin
      stall_phase_count[g_lane[0].u_front.phase]++;
    end
    if (read_seen && g_lane[0].u_front.stall && g_lane[0].u_front.u_staging.write_now) begin
      read_then_write++;
    end
    if (wt_ce) begin
      weight_reads++;
    end
    if (g_lane[0].u_front.u_bridge.total[25:23] != 3'b000
        && g_lane[0].u_front.u_bridge.total[25:23] != 3'b111 && !g_lane[0].u_front.stall) begin
      saturated++;
    end
  end

  // Back end: read each finished bank, check it and release it
  // Reads are pipelined, and while the next group's bank is also full, some reads go to it.
  int corr_group = 0;
  int corr_next = 0;
  int corr_wait = 0;
  int other_reads = 0;
  int request_group = 0;
  logic request_last = 1'b0;
  logic [2:0] pipe_valid = '0;
  logic [2:0] pipe_last = '0;
  logic [5:0] pipe_addr [3];
  int pipe_group [3];
  logic [1:0] release_q = '0;
  logic [1:0] full_q = '0;
  int groups_run = 0;

  assign corr_rd_en = corr_request & ~back_stall;
  assign bank_release = release_q & {2{~back_stall}};

  always @(posedge clk) begin
    int group;
    full_q <= bank_full;
    for (int b = 0; b < 2; b++) begin
      group = corr_group + (corr_group % 2 != b ? 1 : 0);
      if (bank_full[b] && !full_q[b] && group < MAX_GROUPS) begin
        full_rise[group] <= cycle;
      end
    end
    back_stall <= run && $urandom_range(99) < back_stall_percent;
    if (!back_stall) begin
      release_q <= '0;
      pipe_valid <= {pipe_valid[1:0], corr_request};
      pipe_last <= {pipe_last[1:0], request_last};
      pipe_addr[0] <= corr_rd_addr;
      pipe_addr[1] <= pipe_addr[0];
      pipe_addr[2] <= pipe_addr[1];
      pipe_group[0] <= request_group;
      pipe_group[1] <= pipe_group[0];
      pipe_group[2] <= pipe_group[1];
      if (pipe_valid[2]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int a = 0; a < 8; a++) begin
            if ($signed(corr_rd_data[lane][24*a +: 24])
                != expected[lane][pipe_group[2]][pipe_addr[2] + 1][a]) begin
              errors++;
              if (errors < 10) begin
                $display("FAIL lane %0d group %0d time %0d asset %0d: got %0d, expected %0d", lane,
                         pipe_group[2], pipe_addr[2] + 1, a, $signed(corr_rd_data[lane][24*a +: 24]),
                         expected[lane][pipe_group[2]][pipe_addr[2] + 1][a]);
              end
            end
          end
        end
        checked_words++;
        if (pipe_last[2]) begin
          release_q[corr_group % 2] <= 1'b1;
          corr_group <= corr_group + 1;
          corr_next <= 0;
        end
      end
      corr_request <= 1'b0;
      request_last <= 1'b0;
      corr_wait <= corr_wait + 1;
      if (corr_wait + 1 >= read_spacing && corr_group < groups_run) begin
        if (corr_group + 1 < groups_run && full_q[(corr_group + 1) % 2] && bank_full[(corr_group + 1) % 2]
            && release_q == '0 && corr_next < 64 && $urandom_range(3) == 0) begin
          corr_request <= 1'b1;
          corr_rd_bank <= 1'((corr_group + 1) % 2);
          corr_rd_addr <= 6'($urandom_range(63));
          request_group <= corr_group + 1;
          other_reads <= other_reads + 1;
          corr_wait <= 0;
        end else if (corr_next < 64 && bank_full[corr_group % 2]
                     && (!wait_for_both || corr_group + 1 == groups_run || corr_next > 0
                         || bank_full[(corr_group + 1) % 2])) begin
          corr_request <= 1'b1;
          corr_rd_bank <= 1'(corr_group % 2);
          corr_rd_addr <= 6'(corr_next);
          request_group <= corr_group;
          request_last <= corr_next == 63;
          corr_next <= corr_next + 1;
          corr_wait <= 0;
        end
      end
      if (run && corr_group < groups_run && corr_group > 0 && corr_next == 0
          && !bank_full[corr_group % 2]) begin
        back_wait <= back_wait + 1;
      end
    end
  end

  // Run the front end for a number of groups
  task automatic run_front(string name, int groups);
    longint start;
    longint limit;
    compute_reference(groups);
    load_table();
    beat = 0;
    beats_total = 64 * LANES * groups;
    corr_group = 0;
    corr_next = 0;
    corr_wait = 0;
    groups_run = groups;
    back_wait = 0;
    late_alone = 0;
    next_lane = 0;
    for (int l = 0; l < LANES; l++) begin
      lane_taken[l] = 0;
    end
    weight_reads = 0;
    checked_words = 0;
    group_count = 16'(groups);
    @(negedge clk);
    run = 1'b1;
    start = cycle;
    limit = cycle + 200000;
    while (corr_group < groups && cycle < limit) begin
      @(negedge clk);
    end
    if (!front_done) begin
      errors++;
      $display("FAIL %s: front_done low at the end of the run", name);
    end
    if (corr_group < groups) begin
      errors++;
      $display("FAIL %s: time-out after %0d groups", name, corr_group);
    end
    if (weight_reads != 64 * groups) begin
      errors++;
      $display("FAIL %s: %0d weight reads, expected %0d", name, weight_reads, 64 * groups);
    end
    $display("%s: %0d groups, %0d bank reads checked, %0d cycles, back end waited %0d cycles",
             name, groups, checked_words, cycle - start, back_wait);
    if (late_lane >= 0) begin
      $display("%s: lane %0d alone asked for a stall in %0d cycles", name, late_lane, late_alone);
      if (late_alone == 0) begin
        errors++;
        $display("FAIL %s: lane %0d never ran dry alone", name, late_lane);
      end
    end
    for (int g = 1; g < groups; g++) begin
      $display("%s: group %0d finished %0d cycles after group %0d", name, g, full_rise[g] - full_rise[g-1], g - 1);
    end
    run = 1'b0;
    repeat (20) @(negedge clk);
  endtask

  initial begin
    $display("front unit test, LANES %0d", LANES);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    midpoint_table();
    random_normals(MAX_GROUPS, 1'b0);
    input_gap = 0;
    inject_percent = 0;
    back_stall_percent = 0;
    read_spacing = 1;
    run_front("midpoint, fast back end", 4);

    read_spacing = 9;
    run_front("midpoint, 576-cycle back end", 4);

    input_gap = 2 * LANES + 4;
    inject_percent = 6;
    back_stall_percent = 20;
    read_spacing = 2;
    random_normals(MAX_GROUPS, 1'b0);
    run_front("midpoint, stalls", 3);

    random_table();
    random_normals(MAX_GROUPS, 1'b0);
    run_front("random table, stalls", 4);

    chain_table();
    random_normals(MAX_GROUPS, 1'b1);
    input_gap = LANES;
    read_spacing = 1;
    wait_for_both = 1'b1;
    run_front("chain table, full-scale normals", 4);

    // Each lane in turn fed last, so that its stall request alone holds the front end
    random_table();
    random_normals(MAX_GROUPS, 1'b0);
    input_gap = 2 * LANES;
    inject_percent = 0;
    back_stall_percent = 0;
    read_spacing = 1;
    wait_for_both = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      late_lane = lane;
      run_front($sformatf("lane %0d fed last", lane), 2);
    end
    late_lane = -1;

    for (int p = 0; p < 8; p++) begin
      $display("stalls starting in phase %0d: %0d", p, stall_phase_count[p]);
      if (stall_phase_count[p] == 0) begin
        errors++;
        $display("FAIL no stall started in phase %0d", p);
      end
    end
    $display("staging reads followed by a stalled write: %0d", read_then_write);
    $display("results saturated: %0d, reads of the next group's bank: %0d", saturated, other_reads);
    if (saturated == 0 || other_reads == 0) begin
      errors++;
      $display("FAIL saturation or interleaved bank reads not reached");
    end
    if (read_then_write == 0) begin
      errors++;
      $display("FAIL no staging read was followed by a stall and a write");
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
