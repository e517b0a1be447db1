// Output merge unit testbench

module tb_output;

`ifdef PATH_STEPPER_LANES
  localparam int LANES = `PATH_STEPPER_LANES;
`else
  localparam int LANES = 3;
`endif
  localparam int STEPS = 64;
  localparam int LANE_DEPTH = 3;
  localparam int RUN_CYCLES = 40000;
  localparam int MAX_ERRORS = 10;
  localparam int BEAT_W = 256 + 16 + 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_enable = 1'b0;
  logic run = 1'b0;
  logic [15:0] group_count = '0;
  logic [LANES-1:0] lane_ob_valid = '0;
  logic [LANES*256-1:0] lane_ob_data = '0;
  logic [LANES*16-1:0] lane_ob_path = '0;
  logic [LANES*6-1:0] lane_ob_step = '0;
  logic [LANES-1:0] lane_ob_pop;
  logic prices_valid;
  logic prices_ready = 1'b0;
  logic [255:0] prices_data;
  logic [15:0] prices_path;
  logic [5:0] prices_step;
  logic run_done;

  ps_output #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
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

  always #2 clk = ~clk;

  // Requests that the next cycle applies
  logic rst_request = 1'b0;
  logic run_request = 1'b0;
  int lane_gap_percent = 0;
  int ready_gap_percent = 0;
  int hold_percent = 0;
  int hold_left = 0;

  // Reference state
  logic [BEAT_W-1:0] lane_beats [LANES][$];
  logic [15:0] lane_path [LANES];
  logic [5:0] lane_step [LANES];
  int lane_made [LANES];
  logic [BEAT_W-1:0] port_beats [$];
  logic [BEAT_W-1:0] held_beat;
  bit held = 1'b0;
  int next_lane = 0;
  int beats_due = 0;
  int beats_out = 0;
  int run_done_count = 0;
  int run_done_beat = 0;
  int skid_beats = 0;
  int cycle = 0;
  int errors = 0;

  task automatic note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endtask

  task automatic finish();
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  endtask

  task automatic error(string message);
    errors++;
    $display("[cycle %0d] ERROR %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      note("too many errors, stopping");
      finish();
    end
  endtask

  function automatic logic [BEAT_W-1:0] port_beat();
    return {prices_data, prices_path, prices_step};
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int w = 0; w < 8; w++) begin
      data[32*w +: 32] = $urandom;
    end
    return data;
  endfunction

  // Give each lane new beats at random, up to the depth of its buffer
  task automatic fill_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      if (run && lane_made[lane] < beats_due / LANES && lane_beats[lane].size() < LANE_DEPTH
          && $urandom_range(99) >= lane_gap_percent) begin
        lane_beats[lane].push_back({random_data(), lane_path[lane], lane_step[lane]});
        lane_made[lane]++;
        if (lane_step[lane] == 6'd63) begin
          lane_path[lane] = lane_path[lane] + 16'(LANES);
        end
        lane_step[lane] = lane_step[lane] + 6'd1;
      end
    end
  endtask

  // Present each lane's head, with a random beat behind an empty lane
  task automatic drive_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      logic [BEAT_W-1:0] head;
      lane_ob_valid[lane] = lane_beats[lane].size() != 0;
      head = lane_ob_valid[lane] ? lane_beats[lane][0] : {random_data(), 16'($urandom), 6'($urandom)};
      {lane_ob_data[256*lane +: 256], lane_ob_path[16*lane +: 16], lane_ob_step[6*lane +: 6]} = head;
    end
  endtask

  // Hold prices_ready low for stretches, else drop it at random
  task automatic drive_ready();
    if (hold_left > 0) begin
      hold_left--;
      prices_ready = 1'b0;
    end else if ($urandom_range(99) < hold_percent) begin
      hold_left = 3 + $urandom_range(12);
      prices_ready = 1'b0;
    end else begin
      prices_ready = $urandom_range(99) >= ready_gap_percent;
    end
  endtask

  // Check the port and the pops before the coming edge, then apply the edge to the model
  task automatic check_and_model();
    if (prices_valid !== 1'b0 && prices_valid !== 1'b1) begin
      error("prices_valid unknown");
    end
    if (held && prices_valid !== 1'b1) begin
      error("prices_valid dropped before the beat was taken");
    end
    if (held && port_beat() !== held_beat) begin
      error($sformatf("held beat changed from path %0d step %0d to path %0d step %0d",
                      held_beat[21:6], held_beat[5:0], prices_path, prices_step));
    end
    if (prices_valid === 1'b1 && port_beats.size() == 0) begin
      error("prices_valid high with no beat popped");
    end

    // Take a beat from the port
    if (prices_valid === 1'b1 && prices_ready) begin
      if (port_beats.size() != 0) begin
        if (port_beat() !== port_beats[0]) begin
          error($sformatf("beat %0d: path %0d step %0d data %h, expected path %0d step %0d data %h", beats_out,
                          prices_path, prices_step, prices_data, port_beats[0][21:6], port_beats[0][5:0],
                          port_beats[0][BEAT_W-1 -: 256]));
        end
        void'(port_beats.pop_front());
      end
      beats_out++;
      held = 1'b0;
    end else if (prices_valid === 1'b1) begin
      if (!held) begin
        skid_beats++;
      end
      held = 1'b1;
      held_beat = port_beat();
    end

    // Follow the pops, which must come in lane order and only from a valid head
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_ob_pop[lane] !== 1'b0 && lane_ob_pop[lane] !== 1'b1) begin
        error($sformatf("pop of lane %0d unknown", lane));
      end else if (lane_ob_pop[lane] && (!lane_ob_valid[lane] || lane != next_lane)) begin
        error($sformatf("pop of lane %0d, valid %b, lane %0d due", lane, lane_ob_valid[lane], next_lane));
      end else if (lane_ob_pop[lane]) begin
        port_beats.push_back(lane_beats[lane].pop_front());
        next_lane = (next_lane + 1) % LANES;
      end
    end
  endtask

  // One cycle: drive on the falling edge, let the pops settle, then check and model
  task automatic tick();
    @(negedge clk);
    cycle++;
    if (run_done === 1'b1) begin
      run_done_count++;
      run_done_beat = beats_out;
    end
    rst_n = rst_request;
    run = run_request;
    fill_lanes();
    drive_lanes();
    drive_ready();
    #1;
    if (rst_n) begin
      check_and_model();
    end
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  task automatic whole_run(string label, int groups, int lane_gap, int ready_gap, int hold);
    int cycles = 0;
    note($sformatf("run of %0d beats in %0d groups %s", groups * LANES * STEPS, groups, label));
    beats_due = groups * LANES * STEPS;
    beats_out = 0;
    run_done_count = 0;
    skid_beats = 0;
    lane_gap_percent = lane_gap;
    ready_gap_percent = ready_gap;
    hold_percent = hold;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_path[lane] = 16'(lane);
      lane_step[lane] = '0;
      lane_made[lane] = 0;
    end
    group_count = 16'(groups);
    run_request = 1'b1;
    while (beats_out < beats_due) begin
      tick();
      cycles++;
      if (cycles > RUN_CYCLES) begin
        error($sformatf("%0d of %0d beats out after %0d cycles", beats_out, beats_due, cycles));
        finish();
      end
    end

    // End the run a few cycles after its last beat
    ticks(4);
    if (run_done_count != 1 || run_done_beat != beats_due) begin
      error($sformatf("run_done seen %0d times, last after beat %0d of %0d", run_done_count, run_done_beat, beats_due));
    end
    run_request = 1'b0;
    ticks(3);
    note($sformatf("run done, %0d beats out, %0d of them held at the port", beats_out, skid_beats));
  endtask

  initial begin
    note($sformatf("output merge of %0d lanes", LANES));

    // Reset
    note("reset");
    ticks(6);
    rst_request = 1'b1;
    ticks(3);

    // Runs at full rate, with stalls at the port, and with long holds
    whole_run("at full rate", 1, 0, 0, 0);
    whole_run("with lane gaps and port stalls", 2, 30, 40, 0);
    whole_run("with long holds at the port", 2, 10, 10, 15);

    finish();
  end

endmodule
