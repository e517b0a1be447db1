// Core register block
module ps_regs #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               access_start,
  input  logic               access_write,
  input  logic [11:0]        access_addr,
  input  logic [31:0]        access_wdata,
  output logic               access_done,
  output logic [31:0]        access_rdata,
  output logic               run,
  output logic [15:0]        group_count,
  output logic [255:0]       x0,
  input  logic               run_done,
  input  logic [LANES-1:0]   flag_overflow,
  input  logic [LANES-1:0]   flag_underflow,
  input  logic               flag_bucket,
  output logic [3:0]         table_ce,
  output logic               table_we,
  output logic [6:0]         table_addr,
  output logic [27:0]        wt_wdata,
  output logic [63:0]        fac_wdata,
  output logic [255:0]       dr_wdata,
  input  logic [55:0]        wt_rdata,
  input  logic [63:0]        fac_rdata,
  input  logic [255:0]       dr_rdata
);

  localparam logic [15:0] VERSION = 16'h0001;

  localparam int TABLE_WEIGHT0 = 0;
  localparam int TABLE_WEIGHT1 = 1;
  localparam int TABLE_FACTOR  = 2;
  localparam int TABLE_DRIFT   = 3;

  logic         is_id;
  logic         is_control;
  logic         is_status;
  logic         is_groups;
  logic         is_x0;
  logic         is_weight;
  logic         is_factor;
  logic         is_drift;
  logic         is_table;
  logic         dropped;
  logic         write_done;
  logic         start_request;
  logic         start_accepted;
  logic         start_refused;
  logic         status_write;
  logic [12:8]  sticky;
  logic [12:8]  sticky_set;
  logic [2:0]   table_stage;
  logic         answer_zero;
  logic [31:0]  register_value;
  logic [31:0]  table_value;
  logic [31:0]  factor_buffer;
  logic [223:0] drift_buffer;

  // Decode the address
  assign is_id      = access_addr == 12'h000;
  assign is_control = access_addr == 12'h001;
  assign is_status  = access_addr == 12'h002;
  assign is_groups  = access_addr == 12'h003;
  assign is_x0      = access_addr[11:3] == 9'h002;
  assign is_weight  = access_addr[11:7] == 5'h02;
  assign is_factor  = access_addr[11:8] == 4'h2;
  assign is_drift   = access_addr[11:9] == 3'h2;
  assign is_table   = is_weight | is_factor | is_drift;

  // Drop what a run must not see
  assign dropped      = run & (access_write ? ~is_status : is_table);
  assign write_done   = access_start & access_write & ~dropped;
  assign status_write = write_done & is_status;

  assign start_request  = write_done & is_control & access_wdata[0];
  assign start_accepted = start_request & (group_count != 16'd0);
  assign start_refused  = start_request & (group_count == 16'd0);

  // Start and end runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (start_accepted) begin
      run <= 1'b1;
    end else if (run_done) begin
      run <= 1'b0;
    end
  end

  // Collect sticky flags
  assign sticky_set[8]  = |flag_overflow;
  assign sticky_set[9]  = |flag_underflow;
  assign sticky_set[10] = flag_bucket;
  assign sticky_set[11] = access_start & dropped;
  assign sticky_set[12] = start_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else if (status_write) begin
      sticky <= (sticky & ~access_wdata[12:8]) | sticky_set;
    end else begin
      sticky <= sticky | sticky_set;
    end
  end

  // Store the group count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_count <= '0;
    end else if (write_done && is_groups) begin
      group_count <= access_wdata[15:0];
    end
  end

  // Store initial log prices, one gated word an asset
  for (genvar asset = 0; asset < 8; asset++) begin : g_x0
    logic        x0_clk;
    logic        x0_write;
    logic [31:0] x0_word;

    assign x0_write = write_done & is_x0 & (access_addr[2:0] == 3'(asset));

    ps_clock_gate u_x0_gate (
      .clk         (clk),
      .enable      (x0_write | ~rst_n),
      .test_enable (test_enable),
      .gclk        (x0_clk)
    );

    always_ff @(posedge x0_clk) begin
      if (!rst_n) begin
        x0_word <= '0;
      end else begin
        x0_word <= access_wdata;
      end
    end

    assign x0[32*asset +: 32] = x0_word;
  end

  // Buffer the lower parts of wide rows
  always_ff @(posedge clk) begin
    if (write_done && is_factor && !access_addr[0]) begin
      factor_buffer <= access_wdata;
    end
  end

  for (genvar word = 0; word < 7; word++) begin : g_drift_buffer
    logic        buffer_clk;
    logic [31:0] buffer_word;

    ps_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (write_done & is_drift & (access_addr[2:0] == 3'(word))),
      .test_enable (test_enable),
      .gclk        (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_word <= access_wdata;
    end

    assign drift_buffer[32*word +: 32] = buffer_word;
  end

  assign wt_wdata  = access_wdata[27:0];
  assign fac_wdata = {access_wdata, factor_buffer};
  assign dr_wdata  = {access_wdata, drift_buffer};

  // Issue table accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ce <= '0;
    end else begin
      table_ce <= '0;
      if (access_start && !dropped) begin
        if (is_weight) begin
          table_ce[TABLE_WEIGHT0] <= ~access_addr[0];
          table_ce[TABLE_WEIGHT1] <= access_addr[0];
        end
        if (is_factor) begin
          table_ce[TABLE_FACTOR] <= ~access_write | access_addr[0];
        end
        if (is_drift) begin
          table_ce[TABLE_DRIFT] <= ~access_write | (access_addr[2:0] == 3'd7);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      table_we <= access_write;
      if (is_weight) begin
        table_addr <= {1'b0, access_addr[6:1]};
      end else if (is_factor) begin
        table_addr <= access_addr[7:1];
      end else begin
        table_addr <= {1'b0, access_addr[8:3]};
      end
    end
  end

  // A table read answers three edges after its issue, once the wrapper has loaded its output register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_stage <= '0;
      access_done <= 1'b0;
    end else begin
      table_stage <= {table_stage[1:0], access_start & ~access_write & is_table & ~dropped};
      access_done <= (access_start & ~(~access_write & is_table & ~dropped)) | table_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      answer_zero <= access_write | dropped;
    end
  end

  // Select the read data
  always_comb begin
    register_value = '0;
    if (is_id) begin
      register_value = {VERSION, 8'h00, 8'(LANES)};
    end else if (is_status) begin
      register_value = {19'd0, sticky, 7'd0, run};
    end else if (is_groups) begin
      register_value = {16'd0, group_count};
    end else if (is_x0) begin
      register_value = x0[32*access_addr[2:0] +: 32];
    end
  end

  always_comb begin
    table_value = '0;
    if (is_weight) begin
      table_value = {4'd0, access_addr[0] ? wt_rdata[55:28] : wt_rdata[27:0]};
    end else if (is_factor) begin
      table_value = access_addr[0] ? fac_rdata[63:32] : fac_rdata[31:0];
    end else if (is_drift) begin
      table_value = dr_rdata[32*access_addr[2:0] +: 32];
    end
  end

  assign access_rdata = answer_zero ? 32'd0 : (is_table ? table_value : register_value);

endmodule
