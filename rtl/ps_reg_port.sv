// Register port handshake
module ps_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_enable,
  output logic        access_start,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_SENT,
    PORT_CUT,
    PORT_ACK,
    PORT_DROP,
    PORT_ABORT
  } port_state_t;

  port_state_t  port_state;
  port_state_t  port_state_next;
  logic         req_q;
  logic         bus_write;
  logic [11:0]  bus_addr;
  logic [31:0]  bus_wdata;
  logic         req_to_core;
  logic         ack_to_reg;
  logic         ack_seen;
  logic         core_up;
  logic         reg_ack_q;
  logic         req_seen;
  logic         core_busy;
  logic         capture;
  logic         hold_clk;
  logic [31:0]  rdata_hold;

  // Register the pins
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  // The bus to the core freezes once a request is seen, and stays frozen until the transfer has closed on both sides.
  always_ff @(posedge reg_clk) begin
    if (port_state == PORT_IDLE && !req_q) begin
      bus_write <= reg_write;
      bus_addr  <= reg_addr;
      bus_wdata <= reg_wdata;
    end
  end

  // Bring core levels into the register domain
  ps_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_to_reg),
    .q     (ack_seen)
  );

  ps_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_up_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  // Step the register-side handshake
  always_comb begin
    port_state_next = port_state;
    case (port_state)
      PORT_IDLE: begin
        if (req_q && core_up && !ack_seen) begin
          port_state_next = PORT_SENT;
        end
      end
      PORT_SENT: begin
        if (!req_q) begin
          port_state_next = PORT_ABORT;
        end else if (!core_up) begin
          port_state_next = PORT_CUT;
        end else if (ack_seen) begin
          port_state_next = PORT_ACK;
        end
      end
      PORT_CUT: begin
        if (!req_q) begin
          port_state_next = PORT_ABORT;
        end else if (core_up && !ack_seen) begin
          port_state_next = PORT_ACK;
        end
      end
      PORT_ACK: begin
        if (!req_q) begin
          port_state_next = PORT_DROP;
        end
      end
      PORT_DROP, PORT_ABORT: begin
        if (!ack_seen) begin
          port_state_next = PORT_IDLE;
        end
      end
      default: begin
        port_state_next = PORT_IDLE;
      end
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_state  <= PORT_IDLE;
      req_to_core <= 1'b0;
      reg_ack_q   <= 1'b0;
    end else begin
      port_state  <= port_state_next;
      req_to_core <= port_state_next == PORT_SENT;
      reg_ack_q   <= (port_state_next == PORT_ACK) || (port_state_next == PORT_DROP);
    end
  end

  // A transfer cut by a core reset is answered with zero, because the core may have lost it.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (port_state_next == PORT_ACK && port_state == PORT_SENT) begin
      reg_rdata <= rdata_hold;
    end else if (port_state_next == PORT_ACK && port_state == PORT_CUT) begin
      reg_rdata <= '0;
    end
  end

  assign reg_ack = reg_ack_q & reg_rst_n;

  // Bring the request into the core domain
  ps_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_to_core),
    .q     (req_seen)
  );

  // Step the core-side handshake
  assign capture = req_seen & ~core_busy & ~ack_to_reg;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_busy    <= 1'b0;
      ack_to_reg   <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= capture;
      if (capture) begin
        core_busy <= 1'b1;
      end else if (access_done) begin
        core_busy <= 1'b0;
      end
      if (core_busy && access_done) begin
        ack_to_reg <= 1'b1;
      end else if (!req_seen) begin
        ack_to_reg <= 1'b0;
      end
    end
  end

  // Sample the frozen bus once
  always_ff @(posedge core_clk) begin
    if (capture) begin
      access_write <= bus_write;
      access_addr  <= bus_addr;
      access_wdata <= bus_wdata;
    end
  end

  // Hold read data for the register domain. The register has no reset, so a finished transfer keeps its data through a core reset.
  ps_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (core_busy & access_done),
    .test_enable (test_enable),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    rdata_hold <= access_rdata;
  end

endmodule
