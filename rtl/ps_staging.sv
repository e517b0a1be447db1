// Staging buffer
module ps_staging (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         run,
  input  logic         stall,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,
  input  logic         read,
  input  logic         read_last,
  output logic [63:0]  rdata,
  output logic         need_stall
);

  logic         holder_full;
  logic [127:0] holder;
  logic [7:0]   write_count;
  logic         read_pending;
  logic         read_final;
  logic [7:0]   read_count;
  logic         reads_done;
  logic         read_now;
  logic         write_now;
  logic         buffer_full;
  logic         take;
  logic         holder_clk;

  // Give the port to a read, else to a write into a word already read
  assign read_now = read_pending & ~stall;
  assign buffer_full = write_count[6:0] == read_count[6:0] && write_count[7] != read_count[7];
  assign write_now = holder_full & ~read_now & ~buffer_full;

  // Take a beat and write it as two words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holder_full <= 1'b0;
      write_count <= '0;
    end else if (!run) begin
      holder_full <= 1'b0;
      write_count <= '0;
    end else begin
      if (write_now) begin
        write_count <= write_count + 8'd1;
      end
      if (!holder_full) begin
        holder_full <= in_valid;
      end else if (write_now && write_count[0]) begin
        holder_full <= 1'b0;
      end
    end
  end

  // Clock the holder only on the edge that takes a beat
  assign take = ~holder_full & in_valid;

  ps_clock_gate u_holder_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gclk        (holder_clk)
  );

  always_ff @(posedge holder_clk) begin
    holder <= in_data;
  end

  assign in_ready = ~holder_full;

  // Count the reads on the stalled clock
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_final <= 1'b0;
      read_count <= '0;
      reads_done <= 1'b0;
    end else if (!run) begin
      read_pending <= 1'b0;
      read_final <= 1'b0;
      read_count <= '0;
      reads_done <= 1'b0;
    end else begin
      read_pending <= read;
      read_final <= read & read_last;
      if (read_pending) begin
        read_count <= read_count + 8'd1;
      end
      if (read_pending && read_final) begin
        reads_done <= 1'b1;
      end
    end
  end

  // Stall while the next word is not written
  // The stall closes the gates three edges after this flag, and one read at most falls in any
  // four front-end cycles, so a word written before the flag is computed always arrives in time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_stall <= 1'b0;
    end else begin
      need_stall <= run && !reads_done && write_count == read_count;
    end
  end

  ps_sram_128x64 u_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .hold        (1'b0),
    .ce          (read_now | write_now),
    .we          (~read_now),
    .addr        (read_now ? read_count[6:0] : write_count[6:0]),
    .wdata       (write_count[0] ? holder[127:64] : holder[63:0]),
    .rdata       (rdata)
  );

endmodule
