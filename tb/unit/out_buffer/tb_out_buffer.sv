// Output buffer unit testbench

module tb_out_buffer;

`ifdef PATH_STEPPER_LANES
  localparam int LANES = `PATH_STEPPER_LANES;
`else
  localparam int LANES = 3;
`endif
  // The last lane starts its paths away from 0, so a tag left at 0 shows
  localparam int LANE = LANES - 1;
  localparam int DEPTH = 3;
  localparam int STEPS = 64;
  localparam int RUN_CYCLES = 20000;
  localparam int MAX_ERRORS = 10;
  localparam int ASSET_ORDER [8] = '{4, 5, 6, 7, 0, 1, 2, 3};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_enable = 1'b0;
  logic run = 1'b0;
  logic write = 1'b0;
  logic [2:0] write_asset = '0;
  logic [30:0] write_price = '0;
  logic ob_valid;
  logic [255:0] ob_data;
  logic [15:0] ob_path;
  logic [5:0] ob_step;
  logic ob_pop = 1'b0;
  logic high;

  ps_out_buffer #(
    .LANES (LANES),
    .LANE  (LANE)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .run         (run),
    .write       (write),
    .write_asset (write_asset),
    .write_price (write_price),
    .ob_valid    (ob_valid),
    .ob_data     (ob_data),
    .ob_path     (ob_path),
    .ob_step     (ob_step),
    .ob_pop      (ob_pop),
    .high        (high)
  );

  always #1 clk = ~clk;

  // Requests that the next cycle applies
  logic rst_request = 1'b0;
  logic run_request = 1'b0;
  int write_gap_percent = 0;
  int pop_gap_percent = 0;
  int beats_due = 0;

  // Reference state
  logic [255:0] beats [$];
  logic [255:0] filling = '0;
  int fill_index = 0;
  int beats_written = 0;
  int beats_read = 0;
  logic [15:0] expected_path = 16'(LANE);
  logic [5:0] expected_step = '0;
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

  // Compare what the last edge gave with the model
  task automatic check_outputs();
    if (ob_valid !== (beats.size() != 0)) begin
      error($sformatf("ob_valid %b with %0d beats held", ob_valid, beats.size()));
    end
    if (ob_path !== expected_path || ob_step !== expected_step) begin
      error($sformatf("tags path %0d step %0d, expected path %0d step %0d", ob_path, ob_step, expected_path, expected_step));
    end
  endtask

  // Offer a price and pop the head at random
  task automatic drive_stream();
    ob_pop = beats.size() != 0 && $urandom_range(99) >= pop_gap_percent;
    if (ob_pop && ob_data !== beats[0]) begin
      for (int a = 0; a < 8; a++) begin
        if (ob_data[32*a +: 32] !== beats[0][32*a +: 32]) begin
          error($sformatf("beat %0d asset %0d is %08h, expected %08h", beats_read, a, ob_data[32*a +: 32], beats[0][32*a +: 32]));
        end
      end
    end

    // Start a beat only while an entry is free for it
    write = rst_n && run && (fill_index != 0 || (beats.size() < DEPTH && beats_written < beats_due))
            && $urandom_range(99) >= write_gap_percent;
    if (write) begin
      write_asset = 3'(ASSET_ORDER[fill_index]);
    end else begin
      write_asset = 3'($urandom);
    end
    write_price = 31'($urandom);
  endtask

  // Apply the coming edge to the model
  task automatic model_edge();
    if (!rst_n || !run) begin
      beats.delete();
      fill_index = 0;
      expected_path = 16'(LANE);
      expected_step = '0;
      return;
    end
    if (ob_pop) begin
      void'(beats.pop_front());
      beats_read++;
      if (expected_step == 6'd63) begin
        expected_path = expected_path + 16'(LANES);
      end
      expected_step = expected_step + 6'd1;
    end
    if (write) begin
      filling[32*write_asset +: 32] = {1'b0, write_price};
      fill_index++;
      if (fill_index == 8) begin
        beats.push_back(filling);
        fill_index = 0;
        beats_written++;
      end
    end
  endtask

  // One cycle: check the last edge, then drive and model the next
  task automatic tick();
    @(negedge clk);
    cycle++;
    if (rst_n) begin
      check_outputs();
    end
    rst_n = rst_request;
    run = run_request;
    drive_stream();
    model_edge();
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  task automatic start_run(string label, int beats_in_run, int write_gap, int pop_gap);
    note($sformatf("run of %0d beats %s", beats_in_run, label));
    beats_due = beats_in_run;
    beats_written = 0;
    beats_read = 0;
    write_gap_percent = write_gap;
    pop_gap_percent = pop_gap;
    run_request = 1'b1;
    tick();
  endtask

  task automatic wait_beats(int count);
    int cycles = 0;
    while (beats_read < count) begin
      tick();
      cycles++;
      if (cycles > RUN_CYCLES) begin
        error($sformatf("%0d of %0d beats read after %0d cycles", beats_read, count, cycles));
        finish();
      end
    end
  endtask

  // Let the run fall a few cycles after its last beat, as the end of a run does
  task automatic whole_run(string label, int beats_in_run, int write_gap, int pop_gap);
    start_run(label, beats_in_run, write_gap, pop_gap);
    wait_beats(beats_in_run);
    ticks(4);
    note($sformatf("run done, %0d beats read, tags at path %0d step %0d", beats_read, ob_path, ob_step));
    run_request = 1'b0;
    ticks(3);
  endtask

  // Drop run on the edge after the reset starts, as the register block does
  task automatic core_reset(int cycles);
    rst_request = 1'b0;
    tick();
    run_request = 1'b0;
    ticks(cycles);
    rst_request = 1'b1;
    ticks(2);
  endtask

  initial begin
    note($sformatf("output buffer of lane %0d of %0d", LANE, LANES));

    // Reset from power-up
    note("power-up reset");
    ticks(8);
    rst_request = 1'b1;
    ticks(4);

    // Back-to-back runs that end on a path boundary
    whole_run("with gaps and stalls", 2 * STEPS, 25, 40);
    whole_run("at full rate", STEPS, 0, 0);
    whole_run("with the head held", STEPS, 0, 85);

    // Reset in the middle of a run, then a clean run
    start_run("cut by a core reset", 4 * STEPS, 10, 10);
    wait_beats(STEPS + 7);
    note($sformatf("core reset after %0d beats, path %0d step %0d", beats_read, ob_path, ob_step));
    core_reset(6);
    whole_run("after the core reset", STEPS, 10, 30);

    finish();
  end

endmodule
