// Lane output buffer
module ps_out_buffer #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic write,
  input  logic [2:0] write_asset,
  input  logic [30:0] write_price,
  output logic ob_valid,
  output logic [255:0] ob_data,
  output logic [15:0] ob_path,
  output logic [5:0] ob_step,
  input  logic ob_pop,
  output logic high
);

  // The stall closes the gate four edges after the commit that reaches the mark, in time to hold
  // the next commit, so the buffer needs one entry above the mark for the beat being filled.
  localparam int HIGH_WATER = 2;
  localparam int DEPTH = HIGH_WATER + 1;
  localparam logic [2:0] LAST_ASSET = 3'd3;

  logic [30:0] data [DEPTH][8];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] count;
  logic commit;

  // Assets arrive in the order 4 to 7, then 0 to 3, so asset 3 completes the beat
  assign commit = write && write_asset == LAST_ASSET;

  // Fill the beat in place. Prices are never negative, so sign bits are not stored.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && write_pointer == 2'(i)) begin
        data[i][write_asset] <= write_price;
      end
    end
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      high <= 1'b0;
    end else if (!run) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      high <= 1'b0;
    end else begin
      if (commit) begin
        write_pointer <= write_pointer == 2'(DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
      end
      if (ob_pop) begin
        read_pointer <= read_pointer == 2'(DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + 2'(commit) - 2'(ob_pop);
      high <= count >= 2'(HIGH_WATER);
    end
  end

  // Count the steps and paths of the beats that leave
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ob_path <= 16'(LANE);
      ob_step <= '0;
    end else if (!run) begin
      ob_path <= 16'(LANE);
      ob_step <= '0;
    end else if (ob_pop) begin
      ob_step <= ob_step + 6'd1;
      if (ob_step == 6'd63) begin
        ob_path <= ob_path + 16'(LANES);
      end
    end
  end

  // Present the head
  assign ob_valid = count != 2'd0;

  always_comb begin
    for (int a = 0; a < 8; a++) begin
      case (read_pointer)
        2'd0: ob_data[32*a +: 32] = {1'b0, data[0][a]};
        2'd1: ob_data[32*a +: 32] = {1'b0, data[1][a]};
        default: ob_data[32*a +: 32] = {1'b0, data[2][a]};
      endcase
    end
  end

endmodule
