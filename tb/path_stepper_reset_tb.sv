// Path stepper reset testbench

`timescale 1ns/1ps

module path_stepper_reset_tb;

  localparam int CORE_CHECK_CYCLES = 600;
  localparam int FABRIC_CHECK_CYCLES = 600;
  localparam int REG_CHECK_CYCLES = 300;
  localparam realtime TIME_LIMIT = 20000.0;

  // Clocks

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic reg_clk = 1'b0;

  always begin
    #0.213;
    forever begin
      core_clk = 1'b1;
      #0.37035;
      core_clk = 1'b0;
      #0.37035;
    end
  end

  always begin
    #0.517;
    forever begin
      fabric_clk = 1'b1;
      #0.3333;
      fabric_clk = 1'b0;
      #0.3333;
    end
  end

  always begin
    #3.71;
    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #5.0;
    end
  end

  // Design under test, every input known from time 0

  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic normals_ready;
  logic prices_valid;
  logic [255:0] prices_data;
  logic [15:0] prices_path;
  logic [5:0] prices_step;
  logic [15:0] bus_in_ctrl = 16'h0000;
  logic [511:0] bus_out_data;
  logic [15:0] bus_out_ctrl;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [31:0] scan_out;

  path_stepper dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .normals_valid (1'b0),
    .normals_ready (normals_ready),
    .normals_data  (128'h0),
    .prices_valid  (prices_valid),
    .prices_ready  (1'b1),
    .prices_data   (prices_data),
    .prices_path   (prices_path),
    .prices_step   (prices_step),
    .bus_in_data   ({32{bus_in_ctrl}}),
    .bus_in_ctrl   (bus_in_ctrl),
    .bus_out_data  (bus_out_data),
    .bus_out_ctrl  (bus_out_ctrl),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (12'h000),
    .reg_wdata     (32'h0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_in       (32'h0),
    .scan_out      (scan_out)
  );

  // Change the bus control word every fabric cycle
  always @(negedge fabric_clk) bus_in_ctrl <= bus_in_ctrl + 16'h1357;

  // Failure reporting

  int failures = 0;

  task automatic fail(string reason);
    failures++;
    if (failures <= 10) $display("[%0.1f ns] FAIL %s", $realtime, reason);
  endtask

  // Resets at their minimum lengths

  string skip_reset = "";

  initial begin
    void'($value$plusargs("skip_reset=%s", skip_reset));
    if (!(skip_reset inside {"", "core", "reg", "fabric"})) begin
      $display("unknown reset %s in +skip_reset, expected core, reg or fabric", skip_reset);
      $error("bad plusarg");
      $finish;
    end
    if (skip_reset != "") $display("[%0.1f ns] %s reset is never asserted", $realtime, skip_reset);
    core_rst_n = skip_reset == "core";
    reg_rst_n = skip_reset == "reg";
    fabric_rst_n = skip_reset == "fabric";
  end

  initial begin
    #60;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("[%0.1f ns] core_rst_n released", $realtime);
  end

  initial begin
    #60;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    $display("[%0.1f ns] reg_rst_n released", $realtime);
  end

  initial begin
    repeat (8) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    $display("[%0.1f ns] fabric_rst_n released", $realtime);
  end

  // Reset window models

  // Each window ends on the second rising edge after its pin rises, as two
  // flops on the domain's clock give it. The model starts in reset, so a pin
  // that is never asserted still ends its window after two edges.
  logic [2:0] core_sync = '0;
  logic [2:0] fabric_sync = '0;
  logic [2:0] reg_sync = '0;
  bit core_out = 1'b0;
  bit fabric_out = 1'b0;
  bit reg_out = 1'b0;

  always @(posedge core_clk) begin
    core_sync = {core_sync[1:0], core_rst_n};
    if (core_sync[2:1] == 2'b11) core_out = 1'b1;
  end

  always @(posedge fabric_clk) begin
    fabric_sync = {fabric_sync[1:0], fabric_rst_n};
    if (fabric_sync[2:1] == 2'b11) fabric_out = 1'b1;
  end

  always @(posedge reg_clk) begin
    reg_sync = {reg_sync[1:0], reg_rst_n};
    if (reg_sync[2:1] == 2'b11) reg_out = 1'b1;
  end

  // Output checks, each on its own clock

  int core_checked = 0;
  int fabric_checked = 0;
  int reg_checked = 0;

  always @(negedge core_clk) begin
    if (core_out && core_checked < CORE_CHECK_CYCLES) begin
      if (core_checked == 0) $display("[%0.1f ns] core window over, checking core outputs", $realtime);
      if ($isunknown(normals_ready)) fail($sformatf("normals_ready is %b", normals_ready));
      if ($isunknown(prices_valid)) fail($sformatf("prices_valid is %b", prices_valid));
      if ($isunknown(scan_out[29:0])) fail($sformatf("scan_out[29:0] is %b", scan_out[29:0]));
      core_checked++;
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_out && fabric_checked < FABRIC_CHECK_CYCLES) begin
      if (fabric_checked == 0) $display("[%0.1f ns] fabric window over, checking fabric outputs", $realtime);
      if ($isunknown(bus_out_ctrl)) fail($sformatf("bus_out_ctrl is %b", bus_out_ctrl));
      if ($isunknown(scan_out[30])) fail($sformatf("scan_out[30] is %b", scan_out[30]));
      fabric_checked++;
    end
  end

  always @(negedge reg_clk) begin
    if (reg_out && reg_checked < REG_CHECK_CYCLES) begin
      if (reg_checked == 0) $display("[%0.1f ns] register window over, checking register outputs", $realtime);
      if ($isunknown(reg_ack)) fail($sformatf("reg_ack is %b", reg_ack));
      if ($isunknown(scan_out[31])) fail($sformatf("scan_out[31] is %b", scan_out[31]));
      reg_checked++;
    end
  end

  // Finish

  initial begin
    fork
      wait (core_checked == CORE_CHECK_CYCLES && fabric_checked == FABRIC_CHECK_CYCLES
            && reg_checked == REG_CHECK_CYCLES);
      #(TIME_LIMIT) fail("watchdog: the checks did not finish");
    join_any
    $display("[%0.1f ns] checked %0d core, %0d fabric and %0d register cycles", $realtime,
             core_checked, fabric_checked, reg_checked);
    if (failures == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d failed checks", failures);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
