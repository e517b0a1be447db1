// Path stepper testbench

`timescale 1ns/1ps

module path_stepper_tb;

  localparam int MAX_GROUPS = 32;
  localparam int MAX_BEATS = 64 * 5 * MAX_GROUPS;
  localparam int GROUP_CYCLES = 576;
  localparam int REG_TIMEOUT = 400;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int BUS_W = 528;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_GROUPS = 12'h003;
  localparam logic [11:0] ADDR_X0 = 12'h010;
  localparam logic [11:0] ADDR_WEIGHT = 12'h100;
  localparam logic [11:0] ADDR_FACTOR = 12'h200;
  localparam logic [11:0] ADDR_DRIFT = 12'h400;

  localparam logic [31:0] STICKY_MASK = 32'h0000_1F00;
  localparam logic [31:0] FLAG_DROPPED = 32'h0000_0800;
  localparam logic [31:0] FLAG_ZERO_START = 32'h0000_1000;

  // Clocks

  real core_period = 0.7407;
  real fabric_period = 0.6666;
  real reg_period = 10.0;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.213;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  bit fabric_clock_on = 1'b1;

  initial begin
    #0.517;
    forever begin
      if (!fabric_clock_on) wait (fabric_clock_on);
      fabric_clk = 1'b1;
      #(fabric_period / 2.0);
      fabric_clk = 1'b0;
      #(fabric_period / 2.0);
    end
  end

  initial begin
    #3.71;
    forever begin
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  end

  // Design under test

  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic normals_valid = 1'b0;
  logic normals_ready;
  logic [127:0] normals_data = '0;
  logic prices_valid;
  logic prices_ready = 1'b0;
  logic [255:0] prices_data;
  logic [15:0] prices_path;
  logic [5:0] prices_step;

  logic [511:0] bus_in_data = '0;
  logic [15:0] bus_in_ctrl = '0;
  logic [511:0] bus_out_data;
  logic [15:0] bus_out_ctrl;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  path_stepper dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .normals_valid (normals_valid),
    .normals_ready (normals_ready),
    .normals_data  (normals_data),
    .prices_valid  (prices_valid),
    .prices_ready  (prices_ready),
    .prices_data   (prices_data),
    .prices_path   (prices_path),
    .prices_step   (prices_step),
    .bus_in_data   (bus_in_data),
    .bus_in_ctrl   (bus_in_ctrl),
    .bus_out_data  (bus_out_data),
    .bus_out_ctrl  (bus_out_ctrl),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state

  string test_name = "workload";
  string case_root = "tests/cases";
  int lanes = 4;
  bit failed = 1'b0;
  bit checks_on = 1'b0;
  longint core_cycle = 0;
  longint reg_cycle = 0;
  longint last_progress = 0;
  logic [31:0] random_state = 32'h1234_5678;

  // Stream state

  localparam int OFFER_NONE = 0;
  localparam int OFFER_BEAT = 1;
  localparam int OFFER_FIRST = 2;
  localparam int OFFER_JUNK = 3;

  int in_total = 0;
  int in_limit = 0;
  int in_taken = 0;
  bit in_open = 1'b0;
  bit in_junk = 1'b0;
  bit in_first_early = 1'b0;
  int in_gap_percent = 0;
  longint in_pause_until = 0;
  int in_offer = OFFER_NONE;
  bit in_ready_last = 1'b0;

  int out_total = 0;
  int out_index = 0;
  int out_stall_percent = 0;
  longint out_hold_until = 0;
  bit out_hold_final = 1'b0;
  bit out_ready_last = 1'b0;
  bit out_valid_last = 1'b0;
  logic [277:0] out_beat_last = '0;
  longint group_start_cycle [0:MAX_GROUPS-1];
  realtime group_start_time [0:MAX_GROUPS-1];
  int paths_done = 0;
  int group_start_paths [0:MAX_GROUPS-1];
  bit abort_run = 1'b0;

  task automatic note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endtask

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0.1f ns] %s: in %0d/%0d out %0d/%0d", $realtime, test_name,
               in_taken, in_total, out_index, out_total);
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
    end
    $finish;
  endtask

  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = random_state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state = value;
    return value;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic [127:0] random_beat();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  function automatic logic [BUS_W-1:0] random_bus();
    logic [BUS_W-1:0] value;
    for (int i = 0; i < BUS_W / 16; i++) begin
      value[16*i +: 16] = next_random()[15:0];
    end
    return value;
  endfunction

  // Case vectors

  logic [56:0]  weight_rows [0:63];
  logic [64:0]  factor_words [0:127];
  logic [256:0] drift_rows [0:63];
  logic [32:0]  x0_values [0:7];
  logic [16:0]  group_word [0:0];
  logic [32:0]  status_word [0:0];
  logic [32:0]  group_status [0:MAX_GROUPS];
  logic [128:0] normal_beats [0:MAX_BEATS];
  logic [280:0] price_beats [0:MAX_BEATS];

  string case_name = "";
  int case_groups = 0;
  int case_beats = 0;
  logic [31:0] case_sticky = '0;

  task automatic read_hex(string path, string kind);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("missing vector file %s", path));
    $fclose(handle);
    case (kind)
      "weights": $readmemh(path, weight_rows);
      "factor":  $readmemh(path, factor_words);
      "drift":   $readmemh(path, drift_rows);
      "x0":      $readmemh(path, x0_values);
      "groups":  $readmemh(path, group_word);
      "status":  $readmemh(path, status_word);
      "group_status": $readmemh(path, group_status);
      "normals": $readmemh(path, normal_beats);
      "prices":  $readmemh(path, price_beats);
      default:   fail($sformatf("unknown vector kind %s", kind));
    endcase
  endtask

  // Bit 0 above each row marks a row that the file did not fill.
  task automatic read_case(string name);
    string folder;
    folder = $sformatf("%s/lanes%0d/%s", case_root, lanes, name);
    note($sformatf("reading case %s", folder));
    foreach (weight_rows[i]) weight_rows[i] = '1;
    foreach (factor_words[i]) factor_words[i] = '1;
    foreach (drift_rows[i]) drift_rows[i] = '1;
    foreach (x0_values[i]) x0_values[i] = '1;
    foreach (normal_beats[i]) normal_beats[i] = '1;
    foreach (price_beats[i]) price_beats[i] = '1;
    group_word[0] = '1;
    status_word[0] = '1;
    read_hex({folder, "/weights.hex"}, "weights");
    read_hex({folder, "/factor.hex"}, "factor");
    read_hex({folder, "/drift.hex"}, "drift");
    read_hex({folder, "/x0.hex"}, "x0");
    read_hex({folder, "/groups.hex"}, "groups");
    read_hex({folder, "/status.hex"}, "status");
    read_hex({folder, "/normals.hex"}, "normals");
    read_hex({folder, "/prices.hex"}, "prices");

    foreach (weight_rows[i]) if (weight_rows[i][56]) fail($sformatf("%s: weights.hex short at row %0d", name, i));
    foreach (factor_words[i]) if (factor_words[i][64]) fail($sformatf("%s: factor.hex short at word %0d", name, i));
    foreach (drift_rows[i]) if (drift_rows[i][256]) fail($sformatf("%s: drift.hex short at row %0d", name, i));
    foreach (x0_values[i]) if (x0_values[i][32]) fail($sformatf("%s: x0.hex short at asset %0d", name, i));
    if (group_word[0][16]) fail($sformatf("%s: groups.hex empty", name));
    if (status_word[0][32]) fail($sformatf("%s: status.hex empty", name));

    case_name = name;
    case_groups = int'(group_word[0][15:0]);
    if (case_groups < 1 || case_groups > MAX_GROUPS) fail($sformatf("%s: %0d groups, bench holds 1 to %0d", name, case_groups, MAX_GROUPS));
    case_beats = 64 * lanes * case_groups;
    case_sticky = status_word[0][31:0] & STICKY_MASK;
    if (normal_beats[case_beats - 1][128] || !normal_beats[case_beats][128]) fail($sformatf("%s: normals.hex does not hold %0d beats", name, case_beats));
    if (price_beats[case_beats - 1][280] || !price_beats[case_beats][280]) fail($sformatf("%s: prices.hex does not hold %0d beats", name, case_beats));
    for (int i = 0; i < case_beats; i++) begin
      if (price_beats[i][263:262] != 2'b00) fail($sformatf("%s: prices.hex line %0d has step above 63", name, i + 1));
    end
    note($sformatf("case %s: %0d groups, %0d beats, sticky 0x%04h", name, case_groups, case_beats, case_sticky));
  endtask

  // Reset window models

  // Each model is two flops on the domain's clock, as the specification
  // defines the window; the bench never looks at the synchronizers inside.
  logic core_sync1 = 1'b0, core_sync2 = 1'b0, core_sync2_last = 1'b0;
  logic fabric_sync1 = 1'b0, fabric_sync2 = 1'b0, fabric_sync2_last = 1'b0;
  logic reg_sync1 = 1'b0, reg_sync2 = 1'b0, reg_sync2_last = 1'b0;
  bit core_window = 1'b1;
  bit fabric_window = 1'b1;
  bit fabric_window_last = 1'b1;
  bit reg_window = 1'b1;
  realtime core_window_start = 0.0;
  realtime core_window_end = 0.0;
  longint core_window_start_reg_cycle = 0;
  int core_windows = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    core_sync2_last = core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = core_rst_n;
    core_window = !core_sync2 || !core_sync2_last;
    if (!core_sync2 && core_sync2_last) begin
      core_window_start = $realtime;
      core_window_start_reg_cycle = reg_cycle;
      core_windows++;
    end
    if (core_sync2 && !core_sync2_last) core_window_end = $realtime;
  end

  always @(posedge fabric_clk) begin
    fabric_sync2_last = fabric_sync2;
    fabric_sync2 = fabric_sync1;
    fabric_sync1 = fabric_rst_n;
    fabric_window_last = fabric_window;
    fabric_window = !fabric_sync2 || !fabric_sync2_last;
  end

  logic reg_req_at_edge = 1'b0;
  logic reg_rst_at_edge = 1'b0;

  always @(posedge reg_clk) begin
    reg_cycle++;
    reg_req_at_edge = reg_req;
    reg_rst_at_edge = reg_rst_n;
    reg_sync2_last = reg_sync2;
    reg_sync2 = reg_sync1;
    reg_sync1 = reg_rst_n;
    reg_window = !reg_sync2 || !reg_sync2_last;
  end

  function automatic string asset_diff(logic [255:0] expected, logic [255:0] actual);
    string text = "";
    for (int a = 0; a < 8; a++) begin
      if (expected[32*a +: 32] != actual[32*a +: 32]) begin
        text = {text, $sformatf(" asset %0d exp %08h got %08h", a, expected[32*a +: 32], actual[32*a +: 32])};
      end
    end
    return text;
  endfunction

  task automatic check_price(int index);
    logic [15:0] expected_path;
    logic [5:0] expected_step;
    logic [255:0] expected_data;
    {expected_path, expected_step, expected_data} = {price_beats[index][279:264], price_beats[index][261:256], price_beats[index][255:0]};
    if (out_beat_last[277:262] != expected_path || out_beat_last[261:256] != expected_step || out_beat_last[255:0] != expected_data) begin
      fail($sformatf("%s beat %0d at %0.1f ns: exp path %0d step %0d, got path %0d step %0d%s", case_name, index, $realtime,
                     expected_path, expected_step, out_beat_last[277:262], out_beat_last[261:256],
                     asset_diff(expected_data, out_beat_last[255:0])));
    end
  endtask

  // Core streams

  // Inputs change on the falling edge and outputs are sampled there, so a
  // beat passes on the rising edge in between when both sides were high.
  always @(negedge core_clk) begin
    bit in_passed;
    bit out_passed;
    in_passed = in_offer != OFFER_NONE && in_ready_last;
    out_passed = out_valid_last && out_ready_last;

    if (checks_on && core_window) begin
      if (normals_ready !== 1'b0) fail("normals_ready high inside the core reset window");
      if (prices_valid !== 1'b0) fail("prices_valid high inside the core reset window");
      if (abort_run) begin
        abort_run = 1'b0;
        in_open = 1'b0;
        in_total = in_taken;
        out_total = out_index;
      end
      in_passed = 1'b0;
      out_passed = 1'b0;
    end

    if (checks_on && !core_window) begin
      if (in_passed) begin
        if (!in_open || in_offer == OFFER_JUNK || in_taken >= in_total) fail("normals beat taken outside a run");
        in_taken++;
        in_first_early = 1'b0;
        last_progress = core_cycle;
      end
      if (out_passed) begin
        if (out_index >= out_total) fail($sformatf("extra prices beat path %0d step %0d", out_beat_last[277:262], out_beat_last[261:256]));
        if (out_index % (64 * lanes) == 0) begin
          group_start_cycle[out_index / (64 * lanes)] = core_cycle;
          group_start_time[out_index / (64 * lanes)] = $realtime;
          group_start_paths[out_index / (64 * lanes)] = paths_done;
        end
        check_price(out_index);
        if (out_beat_last[261:256] == 6'd63) paths_done++;
        out_index++;
        last_progress = core_cycle;
      end
      if (out_valid_last && !out_ready_last) begin
        if (prices_valid !== 1'b1) fail("prices_valid dropped before the beat was taken");
        if ({prices_path, prices_step, prices_data} !== out_beat_last) fail("prices beat changed before it was taken");
      end
      if (prices_valid === 1'b1 && out_index >= out_total) fail("prices_valid high with no beat due");
      if (in_open && in_taken >= in_total) in_open = 1'b0;
      if (!in_open && normals_ready !== 1'b0) fail("normals_ready high outside a run");
      if ($isunknown({normals_ready, prices_valid})) fail("stream handshake unknown");
    end

    // Drive normals
    if (checks_on && core_window) begin
      in_offer = OFFER_NONE;
    end else if (in_offer != OFFER_NONE && !in_passed && !(in_offer == OFFER_JUNK && !in_junk)) begin
      // hold the offered beat until it is taken
    end else if (in_open && in_taken < in_total && in_taken < in_limit && core_cycle >= in_pause_until && random_below(100) >= in_gap_percent) begin
      in_offer = OFFER_BEAT;
      normals_data = normal_beats[in_taken][127:0];
    end else if (!in_open && in_first_early) begin
      in_offer = OFFER_FIRST;
      normals_data = normal_beats[0][127:0];
    end else if (in_junk && !(in_open && in_taken < in_total)) begin
      in_offer = OFFER_JUNK;
      normals_data = random_beat();
    end else begin
      if (in_offer != OFFER_NONE || in_open) normals_data = random_beat();
      in_offer = OFFER_NONE;
    end
    normals_valid = in_offer != OFFER_NONE;
    in_ready_last = (normals_ready === 1'b1);

    // Drive prices_ready
    if (core_cycle < out_hold_until || (out_hold_final && out_index == out_total - 1)) prices_ready = 1'b0;
    else prices_ready = random_below(100) >= out_stall_percent;
    out_ready_last = prices_ready;
    out_valid_last = (prices_valid === 1'b1);
    out_beat_last = {prices_path, prices_step, prices_data};
  end

  // Through bus

  localparam int BUS_HOLD = 0;
  localparam int BUS_TOGGLE = 1;
  localparam int BUS_WALK = 2;
  localparam int BUS_RANDOM = 3;

  int bus_mode = BUS_HOLD;
  int bus_walk_bit = 0;
  longint bus_beats_checked = 0;
  logic [BUS_W-1:0] bus_driven_last = '0;
  logic [BUS_W-1:0] bus_driven_last2 = '0;
  bit fabric_window_at_capture = 1'b1;
  bit fabric_window_at_capture_last = 1'b1;

  always @(negedge fabric_clk) begin
    logic [BUS_W-1:0] value;
    // The beat now at bus_out was captured one edge before the last.
    fabric_window_at_capture_last = fabric_window_at_capture;
    fabric_window_at_capture = fabric_window;
    if (checks_on) begin
      if (fabric_window || fabric_window_last) begin
        if (bus_out_ctrl !== 16'h0000) fail($sformatf("bus_out_ctrl %04h inside or just after the fabric reset window", bus_out_ctrl));
      end else if ({bus_out_ctrl, bus_out_data} !== bus_driven_last2) begin
        fail($sformatf("bus_out differs from bus_in two cycles before: ctrl exp %04h got %04h, data xor %0d bits",
                       bus_driven_last2[BUS_W-1:512], bus_out_ctrl, $countones(bus_driven_last2[511:0] ^ bus_out_data)));
      end else begin
        bus_beats_checked++;
      end
    end

    case (bus_mode)
      BUS_TOGGLE: value = ~bus_driven_last;
      BUS_WALK: begin
        value = '0;
        value[bus_walk_bit] = 1'b1;
        bus_walk_bit = (bus_walk_bit + 1) % BUS_W;
      end
      BUS_RANDOM: value = random_bus();
      default: value = bus_driven_last;
    endcase
    {bus_in_ctrl, bus_in_data} = value;
    bus_driven_last2 = bus_driven_last;
    bus_driven_last = value;
  end

  // Register port monitor

  logic reg_ack_last = 1'b0;
  logic reg_read_open = 1'b0;
  logic [31:0] reg_rdata_held = '0;
  longint reg_acks = 0;

  always @(negedge reg_clk) begin
    if (checks_on) begin
      if (reg_window && reg_ack !== 1'b0) fail("reg_ack high inside the register reset window");
      if (reg_ack === 1'b1 && !reg_ack_last) begin
        // The host drops reg_req as reg_rst_n falls, before the window starts.
        if (!reg_req_at_edge && reg_rst_at_edge) fail("reg_ack rose with reg_req low");
        reg_acks++;
        reg_rdata_held = reg_rdata;
        reg_read_open = !reg_write;
      end
      if (reg_ack === 1'b0 && reg_ack_last && reg_req_at_edge) fail("reg_ack fell with reg_req high");
      if (reg_ack === 1'b1 && reg_ack_last && reg_read_open && reg_rdata !== reg_rdata_held) fail("reg_rdata changed while reg_ack was high");
      if (reg_ack === 1'bx) fail("reg_ack unknown");
    end
    reg_ack_last = (reg_ack === 1'b1);
  end

  // Register transfers

  realtime reg_idle_time = -1.0;
  int reg_requests = 0;
  int reg_completions = 0;
  bit reg_request_write = 1'b0;
  logic [11:0] reg_request_addr = '0;
  logic [31:0] reg_request_wdata = '0;
  logic [31:0] reg_request_rdata = '0;

  // One process makes every transfer, so the tests only post requests.
  always begin
    int cycles;
    wait (reg_requests != reg_completions);
    if ($realtime != reg_idle_time) @(negedge reg_clk);
    reg_write = reg_request_write;
    reg_addr = reg_request_addr;
    reg_wdata = reg_request_wdata;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > REG_TIMEOUT) fail($sformatf("no reg_ack for %s of 0x%03h", reg_request_write ? "write" : "read", reg_request_addr));
    end while (reg_ack !== 1'b1);
    reg_request_rdata = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > REG_TIMEOUT) fail($sformatf("reg_ack stuck high after 0x%03h", reg_request_addr));
    end while (reg_ack !== 1'b0);
    reg_write = next_random()[0];
    reg_addr = next_random()[11:0];
    reg_wdata = next_random();
    reg_idle_time = $realtime;
    last_progress = core_cycle;
    reg_completions++;
  end

  task automatic reg_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    reg_request_write = write;
    reg_request_addr = addr;
    reg_request_wdata = wdata;
    reg_requests++;
    wait (reg_completions == reg_requests);
    rdata = reg_request_rdata;
  endtask

  task automatic reg_write_word(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_transfer(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_word(logic [11:0] addr, output logic [31:0] data);
    reg_transfer(1'b0, addr, 32'h0, data);
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read_word(addr, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("%s: read 0x%03h gave %08h, expected %08h under mask %08h", what, addr, data, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read_word(ADDR_STATUS, status);
  endtask

  task automatic expect_sticky(logic [31:0] expected, string what);
    logic [31:0] status;
    read_status(status);
    if ((status & STICKY_MASK) !== expected) fail($sformatf("%s: STATUS sticky bits %04h, expected %04h", what, status & STICKY_MASK, expected));
  endtask

  task automatic expect_flags(logic [31:0] expected, string what);
    logic [31:0] status;
    read_status(status);
    if ((status & (FLAG_DROPPED | FLAG_ZERO_START)) !== expected) fail($sformatf("%s: STATUS %08h, expected bits 12:11 = %08h", what, status, expected));
  endtask

  // Identify the design

  task automatic read_id();
    logic [31:0] id;
    reg_read_word(ADDR_ID, id);
    if (id[31:16] !== 16'h0001) fail($sformatf("ID version %04h, expected 0001", id[31:16]));
    if (id[7:0] < 2 || id[7:0] > 5) fail($sformatf("ID gives %0d lanes, outside 2 to 5", id[7:0]));
    lanes = int'(id[7:0]);
    note($sformatf("ID %08h, %0d lanes", id, lanes));
  endtask

  // Table loading

  task automatic load_weights();
    for (int row = 0; row < 64; row++) begin
      reg_write_word(ADDR_WEIGHT + 12'(2 * row), {4'h0, weight_rows[row][27:0]});
      reg_write_word(ADDR_WEIGHT + 12'(2 * row + 1), {4'h0, weight_rows[row][55:28]});
    end
  endtask

  // Load only the factor buckets that the drift rows select.
  task automatic load_factor();
    bit used [0:13];
    int bucket;
    foreach (used[i]) used[i] = 1'b0;
    for (int step = 0; step < 64; step++) begin
      bucket = int'(drift_rows[step][227:224]);
      used[bucket > 13 ? 13 : bucket] = 1'b1;
    end
    for (int b = 0; b < 14; b++) begin
      if (used[b]) begin
        for (int k = 0; k < 9; k++) begin
          reg_write_word(ADDR_FACTOR + 12'(2 * (9 * b + k)), factor_words[9 * b + k][31:0]);
          reg_write_word(ADDR_FACTOR + 12'(2 * (9 * b + k) + 1), factor_words[9 * b + k][63:32]);
        end
      end
    end
  endtask

  task automatic load_drift();
    for (int row = 0; row < 64; row++) begin
      for (int word = 0; word < 8; word++) begin
        reg_write_word(ADDR_DRIFT + 12'(8 * row + word), drift_rows[row][32*word +: 32]);
      end
    end
  endtask

  task automatic load_run_registers();
    for (int a = 0; a < 8; a++) reg_write_word(ADDR_X0 + 12'(a), x0_values[a][31:0]);
    reg_write_word(ADDR_GROUPS, {16'h0, group_word[0][15:0]});
  endtask

  task automatic load_case(string name);
    read_case(name);
    // Stop the idle through bus while loading, except in the workload
    // run, to save simulation time.
    fabric_clock_on = test_name == "workload";
    note("loading tables");
    load_weights();
    load_factor();
    load_drift();
    load_run_registers();
    fabric_clock_on = 1'b1;
    note("tables loaded");
  endtask

  // Runs

  task automatic arm_run();
    for (int g = 0; g < MAX_GROUPS; g++) group_start_cycle[g] = 0;
    paths_done = 0;
    in_total = case_beats;
    in_limit = case_beats;
    in_taken = 0;
    if (in_offer != OFFER_FIRST) begin
      in_offer = OFFER_NONE;
      normals_valid = 1'b0;
    end
    out_total = case_beats;
    out_index = 0;
  endtask

  task automatic start_run(int beat_limit = 0);
    reg_write_word(ADDR_STATUS, STICKY_MASK);
    expect_read(ADDR_STATUS, 32'h0000_1F01, 32'h0, "status before start");
    arm_run();
    if (beat_limit > 0) in_limit = beat_limit;
    in_open = 1'b1;
    note($sformatf("start %s", case_name));
    reg_write_word(ADDR_CONTROL, 32'h1);
  endtask

  task automatic wait_outputs();
    while (out_index < out_total) @(negedge core_clk);
  endtask

  task automatic finish_run(logic [31:0] extra_sticky = '0);
    wait_outputs();
    if (in_taken != in_total) fail($sformatf("%0d of %0d normals beats taken at the end of the run", in_taken, in_total));
    repeat (16) @(negedge core_clk);
    expect_read(ADDR_STATUS, 32'h0000_0001, 32'h0, "busy after the last beat");
    expect_sticky(case_sticky | extra_sticky, $sformatf("run of %s", case_name));
    note($sformatf("run of %s passed, %0d beats", case_name, out_total));
  endtask

  // Steady state starts at the second group boundary of a short case and
  // at the third of a longer one.
  function automatic int steady_group();
    return case_groups >= 5 ? 2 : 1;
  endfunction

  task automatic check_rate(string what, output int cycles);
    int first;
    int worst;
    longint interval;
    if (case_groups < 3) fail($sformatf("%s: case %s has %0d groups, the rate needs 3", what, case_name, case_groups));
    first = steady_group();
    worst = 0;
    for (int g = first + 1; g < case_groups; g++) begin
      interval = group_start_cycle[g] - group_start_cycle[g-1];
      if (interval > worst) worst = int'(interval);
    end
    cycles = int'((group_start_cycle[case_groups-1] - group_start_cycle[first] + (case_groups - first - 2)) / (case_groups - first - 1));
    note($sformatf("%s: %0d cycles a group from group %0d, worst %0d", what, cycles, first, worst));
    if (cycles > GROUP_CYCLES) fail($sformatf("%s: %0d cycles a group, above %0d", what, cycles, GROUP_CYCLES));
  endtask

  // Paths are counted at their step 63 beat, over the window of check_rate,
  // so that the figure does not just restate the group rate.
  task automatic check_path_rate(string what, int group_cycles, output int cycles);
    int first;
    int last;
    int paths;
    int limit;
    longint span;
    first = steady_group();
    last = case_groups - 1;
    paths = group_start_paths[last] - group_start_paths[first];
    if (paths < 1) fail($sformatf("%s: no path ended between groups %0d and %0d", what, first, last));
    span = group_start_cycle[last] - group_start_cycle[first];
    cycles = int'((span + paths - 1) / paths);
    limit = (GROUP_CYCLES + lanes - 1) / lanes;
    note($sformatf("%s: %0d cycles a path over %0d paths, %0d lanes, %0d a group", what, cycles, paths, lanes, group_cycles));
    if (cycles * lanes - group_cycles >= lanes || group_cycles - cycles * lanes >= lanes) begin
      fail($sformatf("%s: %0d cycles a path over %0d lanes disagrees with %0d a group", what, cycles, lanes, group_cycles));
    end
    if (cycles > limit) fail($sformatf("%s: %0d cycles a path, above %0d", what, cycles, limit));
  endtask

  // Resets

  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #60;
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_core_window_end();
    @(negedge core_clk);
    while (core_window) @(negedge core_clk);
  endtask

  task automatic wait_reg_window_end();
    @(negedge reg_clk);
    while (reg_window) @(negedge reg_clk);
    reg_idle_time = $realtime;
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fork
      begin
        #60;
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        #60;
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (8) @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
    wait_core_window_end();
    wait_reg_window_end();
    checks_on = 1'b1;
    note("out of reset");
  endtask

  // Watchdog

  longint time_limit_ns = 2_000_000;

  initial begin
    void'($value$plusargs("timeout_ns=%d", time_limit_ns));
    fork
      begin
        #(time_limit_ns * 1.0);
        fail($sformatf("watchdog: run exceeded %0d ns", time_limit_ns));
      end
      forever begin
        #1000;
        if (core_cycle - last_progress > WATCHDOG_CYCLES) fail($sformatf("watchdog: no transfer for %0d core cycles", core_cycle - last_progress));
      end
    join_none
  end

  // Test: workload

  task automatic test_workload();
    int cycles;
    int path_cycles;
    load_case("virus");
    bus_mode = BUS_TOGGLE;
    in_gap_percent = 0;
    out_stall_percent = 0;
    start_run();
    wait_outputs();
    check_rate("virus", cycles);
    $display("FIGURE lane_path_cycles %0d", cycles);
    $display("FIGURE virus_start_ns %0d", longint'(group_start_time[steady_group()]));
    $display("FIGURE virus_end_ns %0d", longint'(group_start_time[case_groups-1]));
    check_path_rate("virus", cycles, path_cycles);
    $display("FIGURE path_cycles %0d", path_cycles);
    finish_run();
  endtask

  // Test: random gaps and stalls

  task automatic test_random();
    load_case("random");
    in_gap_percent = 35;
    out_stall_percent = 30;
    in_junk = 1'b1;
    start_run();
    fork
      begin
        while (out_index < out_total) begin
          repeat (200 + random_below(400)) @(negedge core_clk);
          case (random_below(3))
            0: out_hold_until = core_cycle + 20 + random_below(150);
            1: in_pause_until = core_cycle + 20 + random_below(300);
            default: begin
              in_gap_percent = random_below(80);
              out_stall_percent = random_below(80);
            end
          endcase
        end
      end
    join_none
    finish_run();
    in_junk = 1'b0;
  endtask

  // Test: long pauses and swept stalls

  int stall_events_left = 0;

  task automatic run_until_stalls_done();
    while (stall_events_left > 0) begin
      start_run();
      finish_run();
    end
  endtask

  task automatic wait_in_boundary(int offset);
    int taken;
    do begin
      taken = in_taken;
      @(negedge core_clk);
    end while (!(in_open && in_taken != taken && in_taken % lanes == 0));
    repeat (offset) @(negedge core_clk);
  endtask

  task automatic wait_out_boundary(int offset);
    int index;
    do begin
      index = out_index;
      @(negedge core_clk);
    end while (!(out_index < out_total && out_index != index && out_index % lanes == 0));
    repeat (offset) @(negedge core_clk);
  endtask

  task automatic stall_schedule();
    // Long pause and long back stall inside one group
    wait (in_taken >= 64 * lanes + 70);
    note("input paused for 700 cycles mid-group");
    in_pause_until = core_cycle + 700;
    stall_events_left--;
    wait (out_index >= 64 * lanes + 90 && core_cycle > in_pause_until);
    note("prices_ready low for 650 cycles");
    out_hold_until = core_cycle + 650;
    stall_events_left--;
    repeat (800) @(negedge core_clk);

    // Back stall starting at each cycle of a step
    for (int k = 0; k < 9; k++) begin
      wait_out_boundary(k);
      note($sformatf("back stall at offset %0d", k));
      out_hold_until = core_cycle + 200 + k;
      repeat (600) @(negedge core_clk);
      stall_events_left--;
    end

    // Input pause ending at each cycle of a bridge point
    for (int k = 0; k < 8; k++) begin
      wait_in_boundary(k);
      note($sformatf("input pause at offset %0d", k));
      in_pause_until = core_cycle + 800 + k;
      repeat (1500) @(negedge core_clk);
      stall_events_left--;
    end
  endtask

  task automatic test_stalls();
    int cycles;
    load_case("virus");
    in_gap_percent = 0;
    out_stall_percent = 0;
    stall_events_left = 19;
    fork
      stall_schedule();
      run_until_stalls_done();
    join
    note("clean run after the stalls");
    start_run();
    wait_outputs();
    check_rate("after stalls", cycles);
    finish_run();
  endtask

  // Test: registers

  task automatic check_unmapped();
    logic [11:0] addresses [10] = '{12'h004, 12'h00F, 12'h018, 12'h0FF, 12'h180, 12'h1FF, 12'h300, 12'h3FF, 12'h600, 12'hFFF};
    foreach (addresses[i]) begin
      reg_write_word(addresses[i], 32'hFFFF_FFFF);
      expect_read(addresses[i], '1, 32'h0, "unmapped address");
    end
    expect_read(ADDR_CONTROL, '1, 32'h0, "CONTROL read");
  endtask

  task automatic check_table_access();
    logic [31:0] data;

    // Weight halves land at once
    reg_write_word(ADDR_WEIGHT + 12'd10, 32'hF123_4567);
    reg_write_word(ADDR_WEIGHT + 12'd11, 32'hE89A_BCDE);
    reg_write_word(ADDR_WEIGHT + 12'd127, 32'h0FED_CBA9);
    expect_read(ADDR_WEIGHT + 12'd10, '1, 32'h0123_4567, "weight row 5 half 0");
    expect_read(ADDR_WEIGHT + 12'd11, '1, 32'h089A_BCDE, "weight row 5 half 1");
    expect_read(ADDR_WEIGHT + 12'd127, '1, 32'h0FED_CBA9, "weight row 63 half 1");

    // Factor word through the write buffer
    reg_write_word(ADDR_FACTOR + 12'd20, 32'h1111_2222);
    reg_write_word(ADDR_FACTOR + 12'd21, 32'h3333_4444);
    expect_read(ADDR_FACTOR + 12'd20, '1, 32'h1111_2222, "factor word 10 half 0");
    expect_read(ADDR_FACTOR + 12'd21, '1, 32'h3333_4444, "factor word 10 half 1");
    reg_write_word(ADDR_FACTOR + 12'd20, 32'h5555_6666);
    expect_read(ADDR_FACTOR + 12'd20, '1, 32'h1111_2222, "factor half 0 before its half 1");
    reg_write_word(ADDR_FACTOR + 12'd255, 32'h7777_8888);
    expect_read(ADDR_FACTOR + 12'd254, '1, 32'h5555_6666, "factor word 127 half 0 from the buffer");
    expect_read(ADDR_FACTOR + 12'd255, '1, 32'h7777_8888, "factor word 127 half 1");
    expect_read(ADDR_FACTOR + 12'd20, '1, 32'h1111_2222, "factor word 10 kept");

    // Drift row through the write buffer
    for (int j = 0; j < 8; j++) reg_write_word(ADDR_DRIFT + 12'(8 * 3 + j), 32'hA000_0000 + 32'(j * 32'h0101_0101));
    for (int j = 0; j < 8; j++) expect_read(ADDR_DRIFT + 12'(8 * 3 + j), '1, 32'hA000_0000 + 32'(j * 32'h0101_0101), "drift row 3");
    reg_write_word(ADDR_DRIFT + 12'(8 * 3 + 2), 32'hDEAD_BEEF);
    expect_read(ADDR_DRIFT + 12'(8 * 3 + 2), '1, 32'hA202_0202, "drift word before its word 7");
    reg_write_word(ADDR_DRIFT + 12'(8 * 63 + 7), 32'hCAFE_F00D);
    for (int j = 0; j < 7; j++) begin
      expect_read(ADDR_DRIFT + 12'(8 * 63 + j), '1, j == 2 ? 32'hDEAD_BEEF : 32'hA000_0000 + 32'(j * 32'h0101_0101), "drift row 63 from the buffer");
    end
    expect_read(ADDR_DRIFT + 12'(8 * 63 + 7), '1, 32'hCAFE_F00D, "drift row 63 word 7");
    reg_read_word(ADDR_DRIFT + 12'(8 * 3 + 7), data);
    if (data !== 32'hA707_0707) fail($sformatf("drift row 3 word 7 read %08h", data));
  endtask

  task automatic check_busy_drops();
    logic [31:0] data;
    logic [31:0] expected;

    // Hold the output so that the run outlasts the accesses
    out_hold_until = core_cycle + 64'd1_000_000_000;
    expect_read(ADDR_STATUS, 32'h1, 32'h1, "busy during the run");

    // Reads that are performed while busy
    reg_read_word(ADDR_ID, data);
    if (data[7:0] != 8'(lanes) || data[31:16] != 16'h0001) fail($sformatf("ID read while busy gave %08h", data));
    expect_read(ADDR_GROUPS, 32'hFFFF, {16'h0, group_word[0][15:0]}, "GROUPS read while busy");
    expect_read(ADDR_X0 + 12'd5, '1, x0_values[5][31:0], "X0 read while busy");
    expect_flags(32'h0, "no flag before the drops");

    // Writes and reads dropped while busy
    reg_write_word(ADDR_GROUPS, 32'h0000_7777);
    expect_flags(FLAG_DROPPED, "GROUPS write while busy");
    expect_read(ADDR_GROUPS, 32'hFFFF, {16'h0, group_word[0][15:0]}, "GROUPS after the dropped write");
    reg_write_word(ADDR_STATUS, FLAG_DROPPED);
    expect_flags(32'h0, "W1C while busy");

    reg_write_word(ADDR_X0 + 12'd3, ~x0_values[3][31:0]);
    expect_flags(FLAG_DROPPED, "X0 write while busy");
    expect_read(ADDR_X0 + 12'd3, '1, x0_values[3][31:0], "X0 after the dropped write");
    reg_write_word(ADDR_STATUS, FLAG_DROPPED);

    reg_write_word(ADDR_WEIGHT + 12'd9, 32'h0555_5555);
    expect_flags(FLAG_DROPPED, "weight write while busy");
    reg_write_word(ADDR_STATUS, FLAG_DROPPED);

    reg_write_word(ADDR_FACTOR + 12'd1, 32'h1234_5678);
    expect_flags(FLAG_DROPPED, "factor write while busy");
    reg_write_word(ADDR_STATUS, FLAG_DROPPED);

    reg_write_word(ADDR_DRIFT + 12'(8 * 2 + 7), 32'h89AB_CDEF);
    expect_flags(FLAG_DROPPED, "drift write while busy");
    reg_write_word(ADDR_STATUS, FLAG_DROPPED);

    reg_write_word(ADDR_CONTROL, 32'h1);
    expect_flags(FLAG_DROPPED, "start while busy");
    reg_write_word(ADDR_STATUS, FLAG_DROPPED);

    reg_read_word(ADDR_WEIGHT + 12'd2, data);
    if (data !== 32'h0) fail($sformatf("weight read while busy gave %08h", data));
    expect_flags(FLAG_DROPPED, "weight read while busy");
    reg_write_word(ADDR_STATUS, FLAG_DROPPED);
    reg_read_word(ADDR_FACTOR + 12'd3, data);
    if (data !== 32'h0) fail($sformatf("factor read while busy gave %08h", data));
    reg_read_word(ADDR_DRIFT + 12'd17, data);
    if (data !== 32'h0) fail($sformatf("drift read while busy gave %08h", data));
    expect_flags(FLAG_DROPPED, "factor and drift reads while busy");

    // The flag stays set for the end of the run
    expect_read(ADDR_STATUS, 32'h1, 32'h1, "still busy after the drops");
    out_hold_until = 0;
  endtask

  task automatic test_registers();
    logic [31:0] data;

    note("identity and reset values");
    expect_read(ADDR_STATUS, '1, 32'h0, "STATUS after reset");
    expect_read(ADDR_GROUPS, 32'hFFFF, 32'h0, "GROUPS after reset");
    for (int a = 0; a < 8; a++) expect_read(ADDR_X0 + 12'(a), '1, 32'h0, "X0 after reset");

    note("register read-back");
    reg_write_word(ADDR_GROUPS, 32'h0000_A5C3);
    expect_read(ADDR_GROUPS, 32'hFFFF, 32'h0000_A5C3, "GROUPS read-back");
    for (int a = 0; a < 8; a++) reg_write_word(ADDR_X0 + 12'(a), 32'h8000_0001 ^ (32'h1357_9BDF << a));
    for (int a = 0; a < 8; a++) expect_read(ADDR_X0 + 12'(a), '1, 32'h8000_0001 ^ (32'h1357_9BDF << a), "X0 read-back");
    check_unmapped();

    note("table read-back");
    check_table_access();

    note("start with a group count of 0");
    reg_write_word(ADDR_GROUPS, 32'h0);
    in_junk = 1'b1;
    reg_write_word(ADDR_CONTROL, 32'h1);
    expect_read(ADDR_STATUS, 32'h0000_1F01, FLAG_ZERO_START, "start with GROUPS 0");
    repeat (100) @(negedge core_clk);
    in_junk = 1'b0;
    reg_write_word(ADDR_STATUS, FLAG_ZERO_START);
    expect_read(ADDR_STATUS, '1, 32'h0, "STATUS after W1C");

    note("accesses during a run");
    load_case("random");
    in_gap_percent = 60;
    out_stall_percent = 20;
    start_run();
    check_busy_drops();
    finish_run(FLAG_DROPPED);

    note("tables after the run");
    reg_read_word(ADDR_WEIGHT + 12'd9, data);
    if (data !== {4'h0, weight_rows[4][55:28]}) fail($sformatf("weight row 4 half 1 changed to %08h", data));
    expect_read(ADDR_FACTOR + 12'd1, '1, factor_words[0][63:32], "factor word 0 after the run");
    expect_read(ADDR_DRIFT + 12'(8 * 2 + 7), '1, drift_rows[2][255:224], "drift row 2 after the run");
    expect_read(ADDR_GROUPS, 32'hFFFF, {16'h0, group_word[0][15:0]}, "GROUPS after the run");

    note("table reads right before the second start");
    expect_read(ADDR_WEIGHT + 12'd35, '1, {4'h0, weight_rows[17][55:28]}, "weight row 17 half 1 before a start");
    expect_read(ADDR_FACTOR + 12'd200, '1, factor_words[100][31:0], "factor word 100 half 0 before a start");
    expect_read(ADDR_DRIFT + 12'(8 * 40 + 5), '1, drift_rows[40][191:160], "drift row 40 word 5 before a start");

    note("second run gives the same result, its last beat held back");
    out_hold_final = 1'b1;
    start_run();
    check_busy_to_last_beat();
    finish_run();
  endtask

  task automatic check_busy_to_last_beat();
    wait (out_index == out_total - 1);
    repeat (300) @(negedge core_clk);
    if (prices_valid !== 1'b1) fail("last beat of the run not offered");
    expect_read(ADDR_STATUS, 32'h1, 32'h1, "busy while the last beat waits");
    repeat (200) @(negedge core_clk);
    expect_read(ADDR_STATUS, 32'h1, 32'h1, "busy while the last beat still waits");
    out_hold_final = 1'b0;
  endtask

  // Test: ranges, bypass

  task automatic test_case(string name);
    load_case(name);
    in_gap_percent = 10;
    out_stall_percent = 10;
    start_run();
    finish_run();
  endtask

  // Test: flags of one lane at a time

  // Each group flags one lane, so STATUS is checked and cleared between
  // groups. The input stops eight points into the next group: the front end
  // needs those beats to write the last points of the group before, and the
  // correlation can't start a group before all of its points are in.
  task automatic test_lane_flags();
    int group_beats;
    int lead_beats;
    load_case("lane_flags");
    foreach (group_status[i]) group_status[i] = '1;
    read_hex($sformatf("%s/lanes%0d/lane_flags/group_status.hex", case_root, lanes), "group_status");
    for (int g = 0; g < case_groups; g++) begin
      if (group_status[g][32]) fail($sformatf("lane_flags: group_status.hex short at group %0d", g));
    end

    group_beats = 64 * lanes;
    lead_beats = 8 * lanes;
    in_gap_percent = 10;
    out_stall_percent = 10;
    start_run(group_beats + lead_beats);
    for (int g = 0; g < case_groups; g++) begin
      while (out_index < (g + 1) * group_beats) @(negedge core_clk);
      repeat (16) @(negedge core_clk);
      if (g == case_groups - 1) break;
      note($sformatf("group %0d done, STATUS %04h expected", g, group_status[g][31:0] & STICKY_MASK));
      expect_read(ADDR_STATUS, 32'h1, 32'h1, "busy between groups");
      expect_sticky(group_status[g][31:0] & STICKY_MASK, $sformatf("group %0d of lane_flags", g));
      reg_write_word(ADDR_STATUS, STICKY_MASK);
      in_limit += group_beats;
    end

    // Only the last group's flags are left after the clears
    case_sticky = group_status[case_groups - 1][31:0] & STICKY_MASK;
    finish_run();
  endtask

  // Test: core reset

  task automatic cut_by_core_reset(bit write, int phase);
    logic [31:0] rdata;
    longint ack_reg_cycle;
    realtime ack_time;
    int windows_before;
    logic [31:0] data;

    reg_write_word(ADDR_GROUPS, 32'h0000_1234);
    windows_before = core_windows;
    reg_write = write;
    reg_addr = ADDR_GROUPS;
    reg_wdata = 32'h0000_5A5A;
    reg_req = 1'b1;
    fork
      begin
        int cycles = 0;
        do begin
          @(negedge reg_clk);
          cycles++;
          if (cycles > REG_TIMEOUT) fail("no reg_ack for a transfer cut by core reset");
        end while (reg_ack !== 1'b1);
        ack_reg_cycle = reg_cycle;
        ack_time = $realtime;
        rdata = reg_rdata;
        reg_req = 1'b0;
        cycles = 0;
        do begin
          @(negedge reg_clk);
          cycles++;
          if (cycles > REG_TIMEOUT) fail("reg_ack stuck after a core reset");
        end while (reg_ack !== 1'b0);
        reg_idle_time = $realtime;
      end
      begin
        repeat (phase) @(negedge reg_clk);
        pulse_core_reset();
        wait_core_window_end();
      end
    join

    if (core_windows == windows_before) fail("core reset window not seen");
    if (ack_time < core_window_start) begin
      if (!write && rdata !== 32'h0000_1234) fail($sformatf("read before the core reset gave %08h", rdata));
    end else if (ack_reg_cycle - core_window_start_reg_cycle <= 3) begin
      if (!write && rdata !== 32'h0000_1234) fail($sformatf("read acknowledged early in the core reset with %08h", rdata));
    end else if (ack_time - reg_period / 2.0 <= core_window_end) begin
      fail($sformatf("%s acknowledged inside the core reset, %0d reg_clk cycles in", write ? "write" : "read", ack_reg_cycle - core_window_start_reg_cycle));
    end else if (!write && rdata !== 32'h0) begin
      fail($sformatf("read acknowledged after the core reset with %08h", rdata));
    end

    reg_read_word(ADDR_GROUPS, data);
    if (!(data === 32'h0 || (write && data === 32'h0000_5A5A))) fail($sformatf("GROUPS %08h after a %s cut by core reset", data, write ? "write" : "read"));
    reg_write_word(ADDR_GROUPS, 32'h0000_0777);
    expect_read(ADDR_GROUPS, 32'hFFFF, 32'h0000_0777, "GROUPS after a cut transfer");
    read_id();
  endtask

  task automatic test_reset_core();
    load_case("random");
    in_gap_percent = 0;
    out_stall_percent = 0;
    start_run();
    wait (in_taken >= in_total - 32 * lanes);
    if (out_index == 0) fail("no output before the core reset");
    note($sformatf("core reset mid-run, %0d beats in and %0d out", in_taken, out_index));
    abort_run = 1'b1;
    pulse_core_reset();
    in_first_early = 1'b1;
    wait_core_window_end();
    if (abort_run) fail("run not ended inside the core reset window");

    // Offer beat 0 and start a transfer in the first cycle after the window
    note("beat 0 offered and registers written right after the window");
    load_run_registers();
    reg_write_word(ADDR_STATUS, STICKY_MASK);
    expect_read(ADDR_STATUS, 32'h0000_1F01, 32'h0, "status after the core reset");
    if (in_offer != OFFER_FIRST) fail("beat 0 not held before the new start");
    arm_run();
    in_open = 1'b1;
    note("rerun after the core reset");
    reg_write_word(ADDR_CONTROL, 32'h1);
    finish_run();

    for (int write = 0; write < 2; write++) begin
      for (int phase = 0; phase < 8; phase++) begin
        note($sformatf("core reset at cycle %0d of a %s", phase, write ? "write" : "read"));
        cut_by_core_reset(write[0], phase);
      end
    end

    note("run after the cut transfers");
    load_run_registers();
    start_run();
    finish_run();
  endtask

  // Test: register port reset

  task automatic cut_by_reg_reset(bit write, int phase);
    int cycles;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = write ? ADDR_STATUS : ADDR_ID;
    reg_wdata = 32'h0;
    reg_req = 1'b1;
    for (int c = 0; c < phase; c++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) reg_req = 1'b0;
    end
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #60;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_reg_window_end();
    read_id();
  endtask

  task automatic test_reset_reg();
    load_case("random");
    in_gap_percent = 0;
    out_stall_percent = 90;
    start_run();
    for (int write = 0; write < 2; write++) begin
      for (int phase = 0; phase < 8; phase++) begin
        if (out_index >= out_total) begin
          finish_run();
          start_run();
        end
        note($sformatf("register reset at cycle %0d of a %s", phase, write ? "write" : "read"));
        cut_by_reg_reset(write[0], phase);
      end
    end
    expect_read(ADDR_STATUS, 32'h1, 32'h1, "run still busy after the register resets");
    finish_run();
  endtask

  // Test: fabric reset

  task automatic test_reset_fabric();
    load_case("random");
    bus_mode = BUS_RANDOM;
    in_gap_percent = 0;
    out_stall_percent = 0;
    start_run();
    wait (out_index >= 64 * lanes);
    for (int k = 0; k < 4; k++) begin
      note($sformatf("fabric reset %0d mid-traffic", k));
      @(negedge fabric_clk);
      fabric_rst_n = 1'b0;
      repeat (8 + k) @(negedge fabric_clk);
      fabric_rst_n = 1'b1;
      read_id();
    end
    expect_read(ADDR_STATUS, 32'h1, 32'h1, "run busy across the fabric resets");
    finish_run();

    note("all resets at once mid-run");
    start_run();
    wait (out_index >= out_total / 3);
    abort_run = 1'b1;
    fork
      pulse_core_reset();
      begin
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        #60;
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      begin
        @(negedge fabric_clk);
        fabric_rst_n = 1'b0;
        repeat (8) @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
    wait_core_window_end();
    wait_reg_window_end();
    if (abort_run) fail("abort not seen inside the window");
    load_run_registers();
    start_run();
    finish_run();
  endtask

  // Test: through bus

  task automatic test_bus();
    longint checked;
    load_case("random");
    in_gap_percent = 20;
    out_stall_percent = 20;
    start_run();
    checked = bus_beats_checked;
    note("walking ones");
    @(negedge fabric_clk);
    bus_walk_bit = 0;
    bus_mode = BUS_WALK;
    repeat (BUS_W + 4) @(negedge fabric_clk);
    note("random words");
    bus_mode = BUS_RANDOM;
    repeat (400) @(negedge fabric_clk);
    note("toggling");
    bus_mode = BUS_TOGGLE;
    repeat (100) @(negedge fabric_clk);
    if (bus_beats_checked - checked < BUS_W + 500) fail("through bus checked too few beats");
    note($sformatf("%0d bus beats checked", bus_beats_checked - checked));
    finish_run();
  endtask

  // Main sequence

  bit test_go = 1'b0;
  bit test_done = 1'b0;

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 32'h1;
    note($sformatf("core_clk %0.4f ns, fabric_clk %0.4f ns, reg_clk %0.1f ns, seed %0d", core_period, fabric_period, reg_period, seed));
    if (!(test_name inside {"workload", "random", "stalls", "registers", "ranges", "bypass",
                            "reset_core", "reset_reg", "reset_fabric", "bus"})) fail($sformatf("unknown test %s", test_name));

    reset_all();
    read_id();
    $display("FIGURE lanes %0d", lanes);
    test_go = 1'b1;
    wait (test_done);

    repeat (50) @(negedge core_clk);
    note($sformatf("%0d core cycles, %0d bus beats checked", core_cycle, bus_beats_checked));
    $display("BENCH PASS");
    $finish;
  end

  // Each test runs in its own process to keep the simulator's code small.
  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "random") begin
      test_random();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "stalls") begin
      test_stalls();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "registers") begin
      test_registers();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ranges") begin
      test_case("ranges");
      test_lane_flags();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "bypass") begin
      test_case("bypass");
      test_case("twoback");
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset_reg") begin
      test_reset_reg();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset_fabric") begin
      test_reset_fabric();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "bus") begin
      test_bus();
      test_done = 1'b1;
    end
  end

endmodule
