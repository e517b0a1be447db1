// Normals input and lane demux
module ps_input #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               run,
  input  logic [15:0]        group_count,
  input  logic               normals_valid,
  input  logic [127:0]       normals_data,
  output logic               normals_ready,
  input  logic [LANES-1:0]   lane_in_ready,
  output logic [LANES-1:0]   lane_in_valid,
  output logic [127:0]       lane_in_data
);

  localparam int LANE_W  = $clog2(LANES);
  localparam int COUNT_W = 25;

  logic                 ready_q;
  logic                 accept;
  logic                 main_valid;
  logic [127:0]         main_data;
  logic                 skid_valid;
  logic [127:0]         skid_data;
  logic                 main_load;
  logic                 skid_valid_next;
  logic                 pop;
  logic [LANE_W-1:0]    lane_sel;
  logic [COUNT_W-1:0]   beats_total;
  logic [COUNT_W-1:0]   beats_left;
  logic                 more_after;

  // Take a beat on the port
  assign normals_ready = ready_q & rst_n;
  assign accept        = normals_valid & normals_ready;

  // Hand the head to its lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_in_valid[lane] = main_valid & (lane_sel == LANE_W'(lane));
    end
  end

  assign pop       = |(lane_in_valid & lane_in_ready);
  assign main_load = ~main_valid | pop;

  assign lane_in_data = main_data;

  // Keep a skid pair at the pins
  always_comb begin
    if (main_load) begin
      skid_valid_next = 1'b0;
    end else begin
      skid_valid_next = skid_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data <= skid_valid ? skid_data : normals_data;
    end
  end

  // The skid entry is empty whenever ready is high, so it can load the pins on every such edge.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      skid_data <= normals_data;
    end
  end

  // Step through the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_sel <= '0;
    end else if (pop) begin
      if (lane_sel == LANE_W'(LANES - 1)) begin
        lane_sel <= '0;
      end else begin
        lane_sel <= lane_sel + 1'b1;
      end
    end
  end

  // Count the run's beats
  assign beats_total = (COUNT_W'(group_count) * COUNT_W'(LANES)) << 6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= '0;
    end else if (!run) begin
      beats_left <= beats_total;
    end else if (accept) begin
      beats_left <= beats_left - 1'b1;
    end
  end

  assign more_after = (beats_left != '0) & ~(accept & (beats_left == COUNT_W'(1)));

  // Register the ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= run & more_after & ~skid_valid_next;
    end
  end

endmodule
