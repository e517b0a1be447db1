// Lane output buffer
module ps_out_buffer #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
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

  logic [DEPTH*8*31-1:0] stored;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] count;
  logic commit;
  logic tag_enable;
  logic tag_clk;

  // Assets arrive in the order 4 to 7, then 0 to 3, so asset 3 completes the beat
  assign commit = write && write_asset == LAST_ASSET;

  // Fill the beat in place. Prices are never negative, so sign bits are not stored.
  // Each word has its own clock gate, which opens only on the edge that writes it. The words are separate registers
  // and not an array, since an array written under 24 clocks reads as a memory that no cell library holds.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    for (genvar asset = 0; asset < 8; asset++) begin : g_asset
      logic word_enable;
      logic word_clk;
      logic [30:0] word;

      assign word_enable = write && write_pointer == 2'(entry) && write_asset == 3'(asset);

      ps_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_enable),
        .test_enable (test_enable),
        .gclk        (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= write_price;
      end

      assign stored[31*(8*entry+asset) +: 31] = word;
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
  // The tags also return to their start on reset and while the run is off, so their gate opens then too.
  assign tag_enable = ob_pop | ~run | ~rst_n;

  ps_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (test_enable),
    .gclk        (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (!rst_n) begin
      ob_path <= 16'(LANE);
      ob_step <= '0;
    end else if (!run) begin
      ob_path <= 16'(LANE);
      ob_step <= '0;
    end else begin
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
        2'd0: ob_data[32*a +: 32] = {1'b0, stored[31*a +: 31]};
        2'd1: ob_data[32*a +: 32] = {1'b0, stored[31*(8+a) +: 31]};
        default: ob_data[32*a +: 32] = {1'b0, stored[31*(16+a) +: 31]};
      endcase
    end
  end

endmodule
