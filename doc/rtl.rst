RTL structure
=============

The RTL is SystemVerilog in rtl/, one module per file, named ``ps_*`` below
the top ``path_stepper``. Every SRAM, clock gate and synchronizer is used
through its wrapper. All flops use synchronous resets.

Hierarchy
---------

.. code-block:: text

   path_stepper
     ps_reset_sync        x3     one per clock domain
     ps_reg_port                 reg_clk side of the register port, handshake CDC
     ps_regs                     core-side register block, run control, sticky flags
     ps_tables                   shared weight, factor and drift macros, owner mux
     ps_front_seq                front-end schedule, weight reads, front stall
     ps_back_seq                 back-end schedule, factor and drift reads, back stall
     ps_input                    skid buffer and lane demux (never stalled)
     ps_lane           x LANES
       ps_lane_front             staging, bridge, path banks
       ps_lane_back              correlation, log-exp, output buffer
     ps_output                   lane merge and output skid buffer (never stalled)
     ps_through_bus              two fabric_clk stages
   wrappers: ps_clock_gate, ps_sync, ps_sram_64x256, ps_sram_128x64, ps_sram_64x28

Wrappers
--------

.. code-block:: systemverilog

   module ps_clock_gate (input logic clk, input logic enable,
                         input logic test_enable, output logic gclk);
   // ICGx1_ASAP7_75t_R: ENA = enable, SE = test_enable.

   module ps_sync #(parameter int WIDTH = 1, parameter logic RESET_VALUE = 1'b0)
     (input logic clk, input logic rst_n, input logic [WIDTH-1:0] d,
      output logic [WIDTH-1:0] q);
   // Two flops; rst_n is a synchronous reset of the destination domain.

   module ps_reset_sync (input logic clk, input logic rst_pin_n,
                         output logic rst_n);
   // Two flops with no reset; rst_n is the domain's synchronized reset.

   module ps_sram_64x256 (input logic clk, input logic rst_n,
                          input logic test_enable, input logic hold,
                          input logic ce, input logic we,
                          input logic [5:0] addr, input logic [255:0] wdata,
                          output logic [255:0] rdata);
   // ps_sram_128x64 (addr 7 bits, data 64) and ps_sram_64x28 (6, 28) alike.

A wrapper access is ``ce`` high on a rising edge with ``hold`` low: a write if
``we``, else a read. The macro's clock passes only then. ``rdata`` loads the
read word on the next edge with ``hold`` low and keeps it until the edge after
the next read. While ``hold`` is high nothing in the wrapper changes.

Front end
---------

``ps_front_seq`` (center) and ``ps_lane_front`` (one a lane) are written
together. Their broadcast control word has the width
``ps_front_pkg::FE_CTRL_W``.

.. code-block:: systemverilog

   module ps_front_seq #(parameter int LANES = 4) (
     input  logic clk, rst_n, test_enable,
     input  logic run,                     // level, high for a whole run
     input  logic [15:0] group_count,      // static while run is high
     input  logic [LANES-1:0] lane_need_stall,   // registered in each lane
     output logic front_stall_src,         // the stall register; lanes copy it
     output logic wt_ce,                   // weight read request (qualified)
     output logic [5:0] wt_addr,
     input  logic [55:0] wt_rdata,         // shared output register
     output logic wt_hold,                 // center copy of the stall
     output logic [ps_front_pkg::FE_CTRL_W-1:0] fe_ctrl,
     output logic [1:0] bank_full,         // level: bank holds a finished group
     input  logic [1:0] bank_release,      // pulse, already qualified
     output logic front_done);             // level: every group of the run bridged

   module ps_lane_front #(parameter int LANE = 0) (
     input  logic clk, rst_n, test_enable,
     input  logic run,
     input  logic front_stall_src,
     input  logic [ps_front_pkg::FE_CTRL_W-1:0] fe_ctrl,
     input  logic [55:0] wt_rdata,
     input  logic in_valid,                // beat for this lane
     input  logic [127:0] in_data,
     output logic in_ready,                // holder free (level, ungated)
     output logic need_stall,              // registered
     input  logic back_stall,              // this lane's back-end stall copy
     input  logic corr_rd_en,              // bank read request from the back end
     input  logic corr_rd_bank,
     input  logic [5:0] corr_rd_addr,      // time index minus one
     output logic [191:0] corr_rd_data);   // captured 4 back-end edges after the request

Back end
--------

``ps_back_seq`` (center) and ``ps_lane_back`` (one a lane) are written
together. Their broadcast control word has the width
``ps_back_pkg::BE_CTRL_W``.

.. code-block:: systemverilog

   module ps_back_seq #(parameter int LANES = 4) (
     input  logic clk, rst_n, test_enable,
     input  logic run,
     input  logic [15:0] group_count,
     input  logic [LANES-1:0] lane_high,   // registered output-buffer high-water
     output logic back_stall_src,
     output logic fac_ce,
     output logic [6:0] fac_addr,
     input  logic [63:0] fac_rdata,
     output logic dr_ce,
     output logic [5:0] dr_addr,
     input  logic [255:0] dr_rdata,
     output logic table_hold,              // center copy of the stall
     output logic [ps_back_pkg::BE_CTRL_W-1:0] be_ctrl,
     input  logic [1:0] bank_full,
     output logic [1:0] bank_release,
     output logic flag_bucket);            // one-cycle pulse, qualified

   module ps_lane_back #(parameter int LANES = 4, parameter int LANE = 0) (
     input  logic clk, rst_n, test_enable,
     input  logic run,
     input  logic back_stall_src,
     input  logic [ps_back_pkg::BE_CTRL_W-1:0] be_ctrl,
     input  logic [63:0] fac_rdata,
     input  logic [255:0] dr_rdata,
     input  logic [255:0] x0,              // asset a in bits 32a+31:32a, static in a run
     output logic back_stall,              // this lane's stall copy
     output logic corr_rd_en,
     output logic corr_rd_bank,
     output logic [5:0] corr_rd_addr,
     input  logic [191:0] corr_rd_data,
     output logic ob_valid,                // output buffer head
     output logic [255:0] ob_data,
     output logic [15:0] ob_path,
     output logic [5:0] ob_step,
     input  logic ob_pop,                  // ungated; pops the head
     output logic high,                    // registered high-water flag
     output logic flag_overflow,           // one-cycle pulses, qualified
     output logic flag_underflow);

Center
------

``ps_regs`` owns ``run``: it rises on an accepted start and falls when
``ps_output`` reports that the run's last beat has left. ``ps_tables`` gives
the tables to the sequencers while ``run`` is high and to ``ps_regs``
otherwise. ``ps_input`` takes beats only while ``run`` is high and fewer than
``64 LANES group_count`` have been taken.

``ps_reg_port`` raises its request to the core domain only while a transfer
is sent and unanswered. The core reset clears every core-side record of a
transfer, so a request still standing after the core answered, or raised
again after a reset, would have the core perform it a second time. The unit
bench ``tb/unit/reg_port`` (``make reg-port-sim``) sweeps a core reset of the
minimum length across writes and starts, with reg_req dropped at reg_ack and
held for 16 reg_clk cycles after it.

Clock gates
-----------

Every clock gate is a ``ps_clock_gate`` with ``test_enable`` on scan_en.
Registers behind a gate are written without a hold branch, so a gated
register's ``always_ff`` loads on every edge of its gated clock. The gates
on the free core_clk are:

.. list-table::
   :header-rows: 1

   * - Instance
     - Registers
     - Enable
   * - ``ps_out_buffer`` ``g_entry[e].g_asset[a].u_word_gate``
     - ``data[e][a]``, 31 bits
     - ``write && write_pointer == e && write_asset == a``
   * - ``ps_out_buffer`` ``u_tag_gate``
     - ``ob_path``, ``ob_step``
     - ``ob_pop | ~run | ~rst_n``
   * - ``ps_staging`` ``u_holder_gate``
     - ``holder``, 128 bits
     - ``~holder_full & in_valid``
   * - ``ps_output`` ``u_out_gate``
     - ``out_beat``, 278 bits
     - ``advance`` (``~out_valid | prices_ready``)
   * - ``ps_output`` ``u_skid_gate``
     - ``skid_beat``, 278 bits
     - ``~skid_valid``

The tags still decode reset and run inside their gated block, since the gate
opens for both. ``scripts/clock_gating_reasons.txt`` lists the register
groups that stay on the free clock and why, and ``make clock-gating`` checks
the netlist against it. ``make gate-mutants`` breaks each of these enables in
a copy of the RTL and runs the bench and the unit benches of the output
buffer (``tb/unit/out_buffer``) and the merge (``tb/unit/output``) on it.
It also runs one survivor of sign-off's mutant check, a lane's last-point
flag stuck at 1, against the front-end unit bench (``tb/unit/front``),
which feeds each lane last in turn (runs/mutants.rst).
