// Lane merge and prices output
module ps_output #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   run,
  input  logic [15:0]            group_count,
  input  logic [LANES-1:0]       lane_ob_valid,
  input  logic [LANES*256-1:0]   lane_ob_data,
  input  logic [LANES*16-1:0]    lane_ob_path,
  input  logic [LANES*6-1:0]     lane_ob_step,
  output logic [LANES-1:0]       lane_ob_pop,
  output logic                   prices_valid,
  input  logic                   prices_ready,
  output logic [255:0]           prices_data,
  output logic [15:0]            prices_path,
  output logic [5:0]             prices_step,
  output logic                   run_done
);

  localparam int LANE_W  = $clog2(LANES);
  localparam int BEAT_W  = 256 + 16 + 6;
  localparam int COUNT_W = 25;

  logic [LANE_W-1:0]    lane_sel;
  logic                 push;
  logic [BEAT_W-1:0]    merge_beat;
  logic                 out_valid;
  logic [BEAT_W-1:0]    out_beat;
  logic                 skid_valid;
  logic [BEAT_W-1:0]    skid_beat;
  logic                 advance;
  logic                 out_clk;
  logic                 skid_load;
  logic                 skid_clk;
  logic [LANES-1:0]     lane_current;
  logic                 beat_left_port;
  logic [COUNT_W-1:0]   beats_total;
  logic [COUNT_W-1:0]   beats_left;

  // Pick the head of the current lane
  always_comb begin
    merge_beat = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_sel == LANE_W'(lane)) begin
        merge_beat = {lane_ob_data[256*lane +: 256], lane_ob_path[16*lane +: 16], lane_ob_step[6*lane +: 6]};
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_current[lane] = (lane_sel == LANE_W'(lane));
    end
  end

  assign push = ~skid_valid & |(lane_ob_valid & lane_current);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ob_pop[lane] = push & lane_current[lane];
    end
  end

  // Step through the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_sel <= '0;
    end else if (push) begin
      if (lane_sel == LANE_W'(LANES - 1)) begin
        lane_sel <= '0;
      end else begin
        lane_sel <= lane_sel + 1'b1;
      end
    end
  end

  // Keep a skid pair at the pins
  assign advance = ~out_valid | prices_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      out_valid  <= skid_valid | push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // Clock the output beat on an advance and the skid beat while it is empty
  ps_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= skid_valid ? skid_beat : merge_beat;
  end

  // The skid entry loads on every edge while it is empty, so its enable does not depend on prices_ready.
  assign skid_load = ~skid_valid;

  ps_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= merge_beat;
  end

  assign prices_valid = out_valid & rst_n;
  assign prices_data  = out_beat[BEAT_W-1 -: 256];
  assign prices_path  = out_beat[21:6];
  assign prices_step  = out_beat[5:0];

  // Count beats that left the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_left_port <= 1'b0;
    end else begin
      beat_left_port <= prices_valid & prices_ready;
    end
  end

  assign beats_total = (COUNT_W'(group_count) * COUNT_W'(LANES)) << 6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= '0;
    end else if (!run) begin
      beats_left <= beats_total;
    end else if (beat_left_port) begin
      beats_left <= beats_left - 1'b1;
    end
  end

  assign run_done = run & beat_left_port & (beats_left == COUNT_W'(1));

endmodule
